# Release 1.1 of tcf, judged at commit 4622020 (tag v1.3), where make builds its layout
include = ["signoff/tcf.limits.toml", "signoff/tcf_block.toml"]
design = "design.json"

# The DRC deck's front-end part runs on one core for about three hours on this
# layout, past the default time-outs.
patience = 6

# Release 1.1: release 1.0's routed layout with ECO 1, the slits in the
# TopMetal2 straps (make eco1)
[files]
synth = "build/synth/tcf_top.v"
def = "build/eco1/tcf_top.def"
gds = "build/eco1/tcf_top.gds"

# Only TopMetal2 may change. The TopVia2 arrays keep their places, because the
# straps stay closed over each of them. The start is release 1.0's routed DEF,
# since sign-off's reader takes no database of the router's newer schema.
[frozen]
start = "build/route/tcf_top.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2"]
reason = "metal-only ECO on the TopMetal2 supply straps of release 1.0"

# Release 1.0 dropped 0.614% at the workload's own current (0.77% at 1.25
# times). The slits lengthen the path into every TopVia2 array, and a first
# drawing with 12 um of metal over each array dropped 0.92%. The block keeps at
# most half of the specification's 2% at 1.25 times, so that the top has at
# least 1% left: 0.80% at the workload's own current.
[[goal]]
figure = "ir_drop_pct"
max = 0.80

# Peak workload, fed at the six TopMetal2 taps of each rail at the west and
# east edges. scripts/power_sources.py holds these points to the layout.
[power]
mode = "func"
workload = "test=peak"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [["TopMetal2", 5.0, 233.375], ["TopMetal2", 5.0, 564.755], ["TopMetal2", 5.0, 896.135], ["TopMetal2", 4062.52, 233.375], ["TopMetal2", 4062.52, 564.755], ["TopMetal2", 4062.52, 896.135]]
sources.VSS = [["TopMetal2", 5.0, 67.685], ["TopMetal2", 5.0, 399.065], ["TopMetal2", 5.0, 730.445], ["TopMetal2", 4062.52, 67.685], ["TopMetal2", 4062.52, 399.065], ["TopMetal2", 4062.52, 730.445]]

# The slits exist for the kit's extra rules, so this release runs them.
[decks]
extra_rules = true
