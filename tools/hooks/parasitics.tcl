# laypnr's estimates follow the extraction rules once it has them, so repairs
# aim at the wires that extraction will find.
set_extraction_rules_file $::platform/rcx_patterns.rules
