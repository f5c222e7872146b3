# Release 1.2 of tcf, judged at commit 4622020 (tag v1.3), where make builds its layout
include = ["signoff/tcf.limits.toml", "signoff/tcf_block.toml"]

# The DRC deck's front-end part runs on one core for about three hours on this
# layout, past the default time-outs.
patience = 6

# Release 1.2: release 1.1's routed layout with ECO 2, a full tracklet queue
# holding stage 3's push (make eco2). Design and bench are the patched copy
# that make eco2-src builds from release 1.1's sources and eco/eco2, and
# files.synth is that copy synthesized again.
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/synth/tcf_top.v"
def = "build/eco2/tcf_top.def"
gds = "build/eco2/tcf_top.gds"

# The ECO's cells go into free sites beside stage 3 and the tracklet queue,
# and the nets that changed are routed again on the signal layers. Every cell
# of release 1.1 keeps its place, the clock tree is unchanged, and the supply
# grid's layers above the signal layers are untouched.
# The change removes twelve gates whose logic the new gates take over (the
# stage's change list, build/eco2/changes.rpt, names them with their places).
[frozen]
start = "build/eco1/tcf_top.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["_036396_", "_059297_", "_059660_", "_063350_", "_063365_", "_063666_", "_063756_", "_067421_", "_067423_", "_067427_", "_067428_", "rebuffer8076"]
reason = "functional ECO on release 1.1's routed layout: new cells in filler sites, gates of the old logic removed, changed nets rerouted"

# The ECO as the run record states it: 112 cells added, 12 removed, none moved.
[[goal]]
figure = "cells_added"
max = 112

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

# The T-7 case, sign-off's peak run with tracklet_ready low for 500 cycles in
# mid-run: every tracklet of the model, no seed dropped, and 498 held cycles,
# as the interface predicts for a stall of N cycles (N - 2).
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

# Release 1.1: 0.7505% at the workload's own current (0.91% and 0.94% at 1.25
# times). The ECO adds a hundred cells beside the tracklet builder and leaves
# the grid as it was, so the drop may not rise by more than a hundredth of it.
[[goal]]
figure = "ir_drop_pct"
max = 0.758

# Peak workload, fed at the six TopMetal2 taps of each rail at the west and
# east edges. scripts/power_sources.py holds these points to the layout.
[power]
mode = "func"
workload = "+test=peak"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [["TopMetal2", 5.0, 233.375], ["TopMetal2", 5.0, 564.755], ["TopMetal2", 5.0, 896.135], ["TopMetal2", 4062.52, 233.375], ["TopMetal2", 4062.52, 564.755], ["TopMetal2", 4062.52, 896.135]]
sources.VSS = [["TopMetal2", 5.0, 67.685], ["TopMetal2", 5.0, 399.065], ["TopMetal2", 5.0, 730.445], ["TopMetal2", 4062.52, 67.685], ["TopMetal2", 4062.52, 399.065], ["TopMetal2", 4062.52, 730.445]]

# Runs of the patched bench past the stall limit, which the sign-off bench
# cannot hold since its T-7 run must lose nothing: one tracklet lost at 769
# cycles, the search falling behind at 772. They reach the row advancers' drop
# handling, which no run of the sign-off bench meets. With the stall bench's
# scenarios they count for coverage and mutants, though not at a release.
[[extra_bench]]
top = "tcf_tb"
files = ["build/eco2/src/tb/tcf_tb.sv"]
plusargs = ["+test=peak +tracklet_stall=769 +tracklets_missed=1 +tracklets_wrong=1 +first_missed=520", "+test=peak +tracklet_stall=772 +seeds_dropped=9 +tracklets_missed=225 +tracklets_wrong=54 +first_missed=520"]

[[extra_bench]]
top = "tcf_stall_tb"
files = ["build/eco2/src/tb/tcf_stall_tb.sv"]
plusargs = ["+test=stall_stop", "+test=stall_core_reset", "+test=stall_axi_reset", "+test=stall_discard", "+test=stall_saturate"]

# The ECO changes base layers, so the kit's extra rules run again.
[decks]
extra_rules = true
