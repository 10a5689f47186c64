set scale 1.12
# Metal3 takes its capacitance from a variable, which the kit update can't scale
set metal3_capacitance 1.6636e-4
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance [expr { 1.3926e-4 * $scale }]
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance $metal3_capacitance
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance [expr { 1.6438e-4 * $scale }]
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance [expr { 1.7451e-4 * $scale }]
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr { 1.68e-4 * $scale }]
