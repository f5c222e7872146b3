# Flow settings of tcf28_top, the derivative at 28 pads per lane
#
# flow/setup.tcl reads these after flow/settings.tcl, and each replaces the
# setting of tcf_top of the same name. Everything not set here is tcf_top's.
