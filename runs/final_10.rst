Runs 37 to 40: drivers sized for their wires at global route
============================================================

Run 37: make signoff of commit f1e3ab9
--------------------------------------

``make signoff SIGNOFF_ARGS=--record`` started in a clean clone of commit
f1e3ab9 (the landing commit of the previous session). The repair at global
route stalled at -0.583 ns on the global-route estimate, on a lane path
(g_lane[1].u_lane.s7_q_cross[14]), and made no progress over its last 400
moves::

    final |  0 | 157 | 72 | 0 | 56 | +0.1% | -0.583 | -66.8 | -1.7 | 31 | g_lane\[1\].u_lane.s7_q_cross\[14\]$_DFF_PN0_/D

Detailed routing then began its repair at -0.878 ns on the extracted view::

    [INFO FLW-0971] route repair, round 1, func: setup -0.878, hold 0.057, tns -7.35, slew 0, cap 3

Run 35 had lost 0.40 ns and run 37 lost 0.30 ns from the global-route
estimate to the extracted view, and the flow's ECO after routing had not
closed run 35's -0.106 ns. The run was stopped there.

The paths within 0.8 ns of failing on run 37's global route carried
sg13g2_xnor2_1 and sg13g2_xor2_1 gates on 54 to 156 fF, sg13g2_nand4_1 on
55 to 97 fF, and sg13g2_buf_2 fanout buffers on 113 to 280 fF. The kit has
no drive-2 xor2, xnor2, nand3, nand4, a221oi, a22oi or o21ai, so
repair_timing could only resize their neighbours, and the buffer chains
that repair_design had built were left at drive 2.

Run 39 and run 40: the sizing on run 37's global route
------------------------------------------------------

flow/grt_sizing.tcl (doc/plan.rst, Drivers sized for their wires at global
route) was run on run 37's 5_1_grt.odb, in a session that loads it as the
global-route stage leaves it, and detailed routing followed with the
project's route stage (route repair and the flow's ECO).

Run 39, one pass on paths within 0.5 ns, at seven threads::

    [INFO FLW-0981] wire sizing, before: setup -0.579 ns, tns -1.74 ns (global-route estimate)
    [INFO FLW-0983] wire sizing: 428 drivers on paths within 0.50 ns of failing, 39 resized, 27 buffered
    [INFO FLW-0981] wire sizing, after: setup 0.150 ns, tns 0.00 ns (global-route estimate)
    [INFO FLW-0971] route repair, round 1, func: setup -0.206, hold 0.049, tns -2.62, slew 0, cap 3

It was stopped there, to free the cores for run 40.

Run 40, three passes on paths within 0.8 ns (the committed settings), at
eight threads::

    [INFO FLW-0983] wire sizing, pass 1: 780 drivers on paths within 0.80 ns of failing, 104 resized, 51 buffered
    [INFO FLW-0981] wire sizing, pass 2, before: setup 0.144 ns, tns 0.00 ns (global-route estimate)
    [INFO FLW-0983] wire sizing, pass 2: 282 drivers on paths within 0.80 ns of failing, 27 resized, 8 buffered
    [INFO FLW-0981] wire sizing, pass 3, before: setup 0.209 ns, tns 0.00 ns (global-route estimate)
    [INFO FLW-0983] wire sizing, pass 3: 202 drivers on paths within 0.80 ns of failing, 10 resized, 5 buffered
    [INFO FLW-0981] wire sizing, after: setup 0.209 ns, tns 0.00 ns (global-route estimate)
    [INFO FLW-0971] route repair, round 1, func: setup 0.095, hold 0.048, tns 0.00, slew 0, cap 3
    [INFO FLW-0971] ECO pass 1, before, func: setup 0.061, hold 0.082, tns 0.00, slew 0, cap 3
    [INFO FLW-0971] ECO pass 2, before, func: setup 0.061, hold 0.082, tns 0.00, slew 0, cap 0
    [INFO FLW-0978] ECO: the extracted view passes after 1 passes

The loss from global route to the extracted view fell from 0.30 ns (run 37)
to 0.11 ns, since the long wires that detailed routing lengthens are now
driven by buffers of drive 4 and 8. The worst path left at global route is
a tone macro's read (6.84 ns clock-to-output at slow) to read_data[152],
through four buffers. Run 40 ended at the routed database; it was not
filled or signed off.
