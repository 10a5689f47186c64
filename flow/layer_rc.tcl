# Layer parasitics for the flow's estimates, fitted to the extraction
# The platform's layer values came from small designs; on this block's routed
# layout (run 10) they put Metal5 at half the capacitance that the extraction
# gives (0.086 against 0.175 fF/um), and nets over 500 um, which run 45% of
# their length on Metal5, read 1.31 times their estimate at the median (1.90
# at the 95th percentile). The capacitance per layer below is the least-squares
# fit of scripts/fit_layer_rc.py to run 10's DEF and its extracted SPEF (fit
# 0.73 to 1.24 of the extraction over the same nets, median 1.03), scaled as
# the route repair scales the extraction to sign-off's corners: 1.12 at slow,
# 0.88 at fast. Resistance and vias stay the platform's.
#
# Values of the fit, pF/um: Metal2 1.3926e-4, Metal3 1.6636e-4,
# Metal4 1.6438e-4, Metal5 1.7451e-4.

# The flow defines both corners. A script that loads one corner a session sets
# ::prd_rc_corner to slow or fast first and gets that corner's values.
set prd_rc_scale {slow 1.12 fast 0.88}
if { [info exists ::prd_rc_corner] } {
  set prd_rc_views [list {} [dict get $prd_rc_scale $::prd_rc_corner]]
} else {
  set prd_rc_views {}
  dict for {corner scale} $prd_rc_scale {
    lappend prd_rc_views [list -corner $corner] $scale
  }
}
foreach {corner_args scale} $prd_rc_views {
  # Metal1 stays the platform's near-zero value (pins and short jogs)
  set_layer_rc {*}$corner_args -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc {*}$corner_args -layer Metal2 -resistance 2.53519E-03 -capacitance [expr { 1.3926e-4 * $scale }]
  set_layer_rc {*}$corner_args -layer Metal3 -resistance 1.54329E-03 -capacitance [expr { 1.6636e-4 * $scale }]
  set_layer_rc {*}$corner_args -layer Metal4 -resistance 6.31424E-04 -capacitance [expr { 1.6438e-4 * $scale }]
  set_layer_rc {*}$corner_args -layer Metal5 -resistance 6.84051E-04 -capacitance [expr { 1.7451e-4 * $scale }]
  # before global routing: the length-weighted fit of nets over 500 um
  set_wire_rc {*}$corner_args -signal -resistance 2.07259E-03 -capacitance [expr { 1.68e-4 * $scale }]
  set_wire_rc {*}$corner_args -clock -resistance 2.48603E-03 -capacitance [expr { 1.44812E-04 * $scale }]
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc {*}$corner_args -via $via -resistance 2.0E-3
  }
  set_layer_rc {*}$corner_args -via TopVia1 -resistance 0.4E-3
  set_layer_rc {*}$corner_args -via TopVia2 -resistance 0.22E-3
}
