# Release 1.3 of tcf, judged at commit 4622020 (tag v1.3), where make builds its layout
include = ["signoff/tcf.limits.toml", "signoff/tcf_block.toml"]

# The DRC deck's front-end part runs on one core for about three hours on this
# layout, past the default time-outs.
patience = 6

# Release 1.3: release 1.2's routed layout with ECO 3, the run start of release
# 2.0 (make eco3). Design and bench are the copy that make eco3-src builds from
# release 1.2's copy, the run-start patch and eco/eco3, and files.synth is that
# copy synthesized again.
design = "build/eco3/src/design.json"

[files]
synth = "build/eco3/synth/tcf_top.v"
def = "build/eco3/tcf_top.def"
gds = "build/eco3/tcf_top.gds"

# The ECO's gates, eight scan flops, a clock leaf and two buffers go into free
# sites beside the run control, and the nets that changed are routed again on
# the signal layers. Every cell of release 1.2 keeps its place and the supply
# grid's layers above the signal layers are untouched. The clock tree gains the
# leaf eco3_clock_leaf with seven new flops (wait_cycles), hung on
# clkbuf_10_42__f_clock_spine, whose fanout goes from 7 to 8, and the new flop
# middle_before on clkbuf_leaf_769_clock_spine, whose fanout goes from 5 to 6
# (the stage's change list, build/eco3/changes.rpt). No cell is removed. The
# two buffers that take a new load are not changes of the clock-tree comparison
# (its first run named them as exceptions that match no change), so they are
# not listed.
[frozen]
start = "build/eco2/tcf_top.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["eco3_clock_leaf", "u_run_control.wait_cycles*", "u_run_control.middle_before*"]
reason = "functional ECO on release 1.2's routed layout: eight new scan flops of the run control with a new clock leaf on the parent of its leaves, one of them on an existing leaf, new cells in filler sites, changed nets rerouted"

# The ECO as the run record states it: 38 cells added, none removed, none moved.
[[goal]]
figure = "cells_added"
max = 38

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The T-7 case, sign-off's peak run with tracklet_ready low for 500 cycles in
# mid-run, as for release 1.2: every tracklet of the model, no seed dropped,
# and 498 held cycles.
[[goal]]
figure = "bench_tracklets_missed"
max = 0

[[goal]]
figure = "bench_seeds_dropped"
max = 0

[[goal]]
figure = "bench_tracklet_overflow"
min = 498
max = 498

# Release 1.2: 0.7507% at the workload's own current. The ECO adds some forty
# cells beside the run control and leaves the grid as it was, so the drop keeps
# release 1.2's goal.
[[goal]]
figure = "ir_drop_pct"
max = 0.758

# Peak workload, fed at the six TopMetal2 taps of each rail at the west and
# east edges. scripts/power_sources.py holds these points to the layout.
[power]
mode = "func"
workload = "+test=peak_eco3"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [["TopMetal2", 5.0, 233.375], ["TopMetal2", 5.0, 564.755], ["TopMetal2", 5.0, 896.135], ["TopMetal2", 4062.52, 233.375], ["TopMetal2", 4062.52, 564.755], ["TopMetal2", 4062.52, 896.135]]
sources.VSS = [["TopMetal2", 5.0, 67.685], ["TopMetal2", 5.0, 399.065], ["TopMetal2", 5.0, 730.445], ["TopMetal2", 4062.52, 67.685], ["TopMetal2", 4062.52, 399.065], ["TopMetal2", 4062.52, 730.445]]

# The run start at P = 20, which the sign-off bench's twelve runs do not hold:
# skews of 0, 1, the bound of 12 cycles, 13 and 12; a run start in each of the
# 28 cycles of a bin at skews 5 and 12; the arming time-out; a long bin, a lost
# sample and a lost flag in the bin of arming; mbist_start across a write of
# run = 1 (make sim-eco3-errors runs the same five).
[[extra_bench]]
top = "tcf_tb"
files = ["build/eco3/src/tb/tcf_tb.sv"]
plusargs = ["+test=skew_eco3", "+test=late_start_eco3", "+test=arm_timeout_eco3", "+test=arming_errors_eco3", "+test=bist_run_eco3"]

# Release 1.2's runs past the stall limit on release 1.3's peak case, and the
# stall bench's scenarios, as in release 1.2's configuration.
[[extra_bench]]
top = "tcf_tb"
files = ["build/eco3/src/tb/tcf_tb.sv"]
plusargs = ["+test=peak_eco3 +tracklet_stall=769 +tracklets_missed=1 +tracklets_wrong=1 +first_missed=520", "+test=peak_eco3 +tracklet_stall=772 +seeds_dropped=9 +tracklets_missed=225 +tracklets_wrong=54 +first_missed=520"]

[[extra_bench]]
top = "tcf_stall_tb"
files = ["build/eco3/src/tb/tcf_stall_tb.sv"]
plusargs = ["+test=stall_stop", "+test=stall_core_reset", "+test=stall_axi_reset", "+test=stall_discard", "+test=stall_saturate"]

# The ECO changes base layers, so the kit's extra rules run again.
[decks]
extra_rules = true
