# laypnr builds the latency set on a clock pin (the SRAMs' lead) as skew of the tree.
lappend tree_options -latency_as_skew
