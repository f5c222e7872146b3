include = ["signoff/tcf.limits.toml", "signoff/tcf_block.toml"]
design = "design.json"

# Release 1.0: the routed layout of the flow
[files]
synth = "build/synth/tcf_top.v"
def = "build/final/tcf_top.def"
gds = "build/final/tcf_top.gds"

# Peak workload, fed at the six TopMetal2 taps of each rail at the west and
# east edges. scripts/power_sources.py holds these points to the layout.
[power]
mode = "func"
workload = "test=peak"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [["TopMetal2", 5.0, 233.375], ["TopMetal2", 5.0, 564.755], ["TopMetal2", 5.0, 896.135], ["TopMetal2", 4062.52, 233.375], ["TopMetal2", 4062.52, 564.755], ["TopMetal2", 4062.52, 896.135]]
sources.VSS = [["TopMetal2", 5.0, 67.685], ["TopMetal2", 5.0, 399.065], ["TopMetal2", 5.0, 730.445], ["TopMetal2", 4062.52, 67.685], ["TopMetal2", 4062.52, 399.065], ["TopMetal2", 4062.52, 730.445]]

# Over 10,000 cells the release leaves out the extra rules too.
[decks]
extra_rules = false
