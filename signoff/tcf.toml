include = ["signoff/tcf.limits.toml", "signoff/tcf_block.toml"]

# The DRC deck's front-end part runs on one core for about three hours on this
# layout, past the default time-outs.
patience = 6

# Release 1.5: the routed layout of the flow from tcf's patched copy of the
# sources, release 1.3's with the fix (make eco3-src, tcf.mk). Design and bench
# are the copy's.
design = "build/eco3/src/design.json"

[files]
synth = "build/synth/tcf_top.v"
def = "build/final/tcf_top.def"
gds = "build/final/tcf_top.gds"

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

# Releases 1.2 and 1.3 dropped 0.7507% at the workload's own current. The new
# layout keeps their goal until it has been measured.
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

# Runs past the stall limit on the peak case, one tracklet lost at 769 cycles
# and the search falling behind at 772, and the stall bench's scenarios (make
# sim-eco2 runs them too).
[[extra_bench]]
top = "tcf_tb"
files = ["build/eco3/src/tb/tcf_tb.sv"]
plusargs = ["+test=peak_eco3 +tracklet_stall=769 +tracklets_missed=1 +tracklets_wrong=1 +first_missed=520", "+test=peak_eco3 +tracklet_stall=772 +seeds_dropped=9 +tracklets_missed=225 +tracklets_wrong=54 +first_missed=520"]

[[extra_bench]]
top = "tcf_stall_tb"
files = ["build/eco3/src/tb/tcf_stall_tb.sv"]
plusargs = ["+test=stall_stop", "+test=stall_core_reset", "+test=stall_axi_reset", "+test=stall_discard", "+test=stall_saturate"]

# Bin ages in the tracklet builder and the stop in a silent front end (review rows
# A-1 to A-4): sparse rows, each of rows 1 to 3 alone, a long cluster_ready stall, a long tracklet_ready
# stall and a stop written in a silence (make sim-builder runs the same five).
[[extra_bench]]
top = "tcf_builder_tb"
files = ["tb/builder/tcf_builder_tb.sv"]
defines = ["TCF_TOP"]
plusargs = ["+test=sparse", "+test=sparse_rows", "+test=cluster_stall", "+test=tracklet_stall", "+test=silent_stop"]

# The TopMetal2 straps are bars with slits between them, which the kit's extra
# rules check.
[decks]
extra_rules = true
