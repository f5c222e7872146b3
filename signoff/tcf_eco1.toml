include = ["signoff/tcf.limits.toml", "signoff/tcf_block.toml"]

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

# The slits take 6 um of each 53 um strap, so TopMetal2 carries the current in
# 47 um and its resistance rises by 53/47. Release 1.0 dropped 0.614% at the
# workload's own current, so the drop may reach 0.614 x 53/47 = 0.692% at most,
# if all of it were in TopMetal2.
[[goal]]
figure = "ir_drop_pct"
max = 0.70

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
