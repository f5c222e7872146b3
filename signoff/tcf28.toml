include = ["signoff/tcf28.limits.toml", "signoff/tcf_block.toml"]

# The DRC deck's front-end part runs on one core for hours on a layout of this
# size, past the default time-outs.
patience = 6

# tcf28 at release 2.2: release 1.2's sources with the wrapper tcf28_top and
# the fix, a patched copy that make tcf28-src builds in build/tcf28/src
# (tcf28.mk)
design = "build/tcf28/src/design.json"

[files]
synth = "build/tcf28/synth/tcf28_top.v"
def = "build/tcf28/final/tcf28_top.def"
gds = "build/tcf28/final/tcf28_top.gds"

# The block's share of the 2% drop is tcf's, 0.94% at 1.25 times the peak
# workload's power (integration notes, Static drop), so that the top keeps the same
# remainder. Static drop scales with current, so at the workload's own power
# that is 0.94 / 1.25.
[[goal]]
figure = "ir_drop_pct"
max = 0.752

# Peak workload at 28 pads per lane, fed at the six TopMetal2 taps of each rail
# at the west and east edges. scripts/power_sources.py holds these points to
# the layout.
[power]
mode = "func"
workload = "+test=peak_p28"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [["TopMetal2", 5.0, 236.835], ["TopMetal2", 5.0, 603.495], ["TopMetal2", 5.0, 970.155], ["TopMetal2", 4485.4, 236.835], ["TopMetal2", 4485.4, 603.495], ["TopMetal2", 4485.4, 970.155]]
sources.VSS = [["TopMetal2", 5.0, 53.505], ["TopMetal2", 5.0, 420.165], ["TopMetal2", 5.0, 786.825], ["TopMetal2", 4485.4, 53.505], ["TopMetal2", 4485.4, 420.165], ["TopMetal2", 4485.4, 786.825]]

# The first pass draws ECO 1's slits in the TopMetal2 straps, so the kit's
# extra rules run on every layout of tcf28.
[decks]
extra_rules = true

# The stall runs at the limit at P = 28: 664 cycles lose nothing, 665 and 666 lose
# one tracklet each, which a slot replaces by a valid chain that the model does not
# hold (make sim-tcf28-stalls).
[[extra_bench]]
top = "tcf_tb"
files = ["build/tcf28/src/tb/tcf_tb.sv"]
plusargs = ["+test=peak_p28 +tracklet_stall=664", "+test=peak_p28 +tracklet_stall=665 +tracklets_missed=1 +tracklets_wrong=1 +first_missed=672", "+test=peak_p28 +tracklet_stall=666 +tracklets_missed=1 +tracklets_wrong=1 +first_missed=672"]

# Run start, skew bound and bin errors at P = 28 (make sim-tcf28-errors): lanes up to 11
# cycles apart start at the same bin and 12 apart do not, a lost sample and a lost
# bin_start flag, each followed by a restart that recovers, a run start in every cycle of
# a bin at skews 5 and 11, and the time-out where the lanes share no middle.
[[extra_bench]]
top = "tcf_tb"
files = ["build/tcf28/src/tb/tcf_tb.sv"]
plusargs = ["+test=skew_p28", "+test=bin_errors_p28", "+test=late_start_p28", "+test=arm_timeout_p28"]

# Bin ages in the tracklet builder and the stop in a silent front end (review rows
# A-1 to A-4): sparse rows, each of rows 1 to 3 alone, a long cluster_ready stall, a long tracklet_ready
# stall and a stop written in a silence (make sim-builder runs the same five).
[[extra_bench]]
top = "tcf_builder_tb"
files = ["tb/builder/tcf_builder_tb.sv"]
plusargs = ["+test=sparse", "+test=sparse_rows", "+test=cluster_stall", "+test=tracklet_stall", "+test=silent_stop"]
