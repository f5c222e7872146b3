# Parasitics of the routed block at each corner, as SPEF

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(HANDOFF_THREADS)
set out $::env(HANDOFF_DIR)/spef

read_def $::env(HANDOFF_DEF)

# Corner factors on resistance and capacitance
# The kit has one extraction model. Sign-off scales only the capacitance of
# its nominal extraction, by these factors, and keeps nominal resistance. The
# views scale both, so that the slow corner has its maximum RC and the fast
# one its minimum.
set rc_scale(slow) 1.12
set rc_scale(typical) 1.0
set rc_scale(fast) 0.88

extract_parasitics -ext_model_file $platform/rcx_patterns.rules

file mkdir $out
foreach corner {typical slow fast} {
    adjust_rc -res_factor $rc_scale($corner) -cc_factor $rc_scale($corner) -gndc_factor $rc_scale($corner)
    write_spef $out/${top}_$corner.spef
}
