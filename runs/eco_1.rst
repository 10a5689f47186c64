ECO 1: the kit update on run 16's database
==========================================

The kit-update ECO (eco/eco.tcl, ``make eco``) was developed and tried on a
copy of run 16's final database in a build folder of its own, since the
base of the final sign-off is not built yet. The updated views were the ones
that ``make kit-update`` wrote. Run 16's database still carries the tree
builder's non-default rules on 1,676 clock nets, and each pass runs in a
fresh session, so each pass routed those nets again (3,991 to 4,008 nets in
the first pass, about 1,700 in the later ones) and took 25 to 80 minutes at
four threads. A base that keeps the rule on the trunk alone has 48 such nets.

Swaps and hold
--------------

Run 16 holds one kind of delay gate and the withdrawn multiplexer::

    [INFO FLW-0981] ECO swap sg13g2_mux2_1 -> sg13g2_mux2_2: 55 instances
    [INFO FLW-0981] ECO swap sg13g2_dlygate4sd3_1 -> sg13g2_buf_2: 886 instances
    [INFO FLW-0985] ECO: the delay gates fed {scan links} 571 {macro inputs} 0 crossings 63 other 613

The delay gates sat on scan links (scan data pins) and on the capture side of
the ingress FIFO, and none at a macro input, because every macro input is
launched from a falling-edge register. The base's hold repair had padded
them to 0.1 ns, so with each delay gate swapped for sg13g2_buf_2 at the
updated capacitance hold missed at only 7 endpoints in func and 8 in shift
on the extracted view, worst -0.141 ns at the scan input of
u_ingress.g_rd_sync[3].u_sync.stage[0]. With the 0.05 ns margin the hold
repair found 28 endpoints in func (scan links) and 45 in shift (the FIFO
words into u_ingress.beat_data, which one tester clock times against each
other).

Passes
------

Three passes ran, each in a session of its own at four threads, and a
fourth session measured the result and placed the fill::

    [INFO FLW-0971] ECO pass 1, before, func: setup -1.058, hold -0.141, tns -19.18, slew 58, cap 28
    [INFO FLW-0993] ECO pass 1: 96 buffers, on 52 nets with a slew or capacitance miss, 39 slow drivers of failing paths and 5 input pins
    [INFO FLW-0971] ECO pass 2, before, func: setup -0.419, hold 0.044, tns -7.09, slew 0, cap 4
    [INFO FLW-0971] ECO pass 3, before, func: setup -0.282, hold 0.053, tns -3.30, slew 0, cap 0
    [INFO FLW-0971] ECO after 3 passes, func: setup -0.259, hold 0.051, tns -2.66, slew 0, cap 0
    [INFO FLW-0989] ECO: 158 hold buffers added, at {scan links} 2 {macro inputs} 0 crossings 16 {other registers} 136
    [INFO FLW-0984] ECO against the base: 305 added, 0 removed, 941 resized, 0 moved, 1246 of 56427 base instances changed (2.21%)

.. table:: Run 16's database before and after the ECO (flow's extracted view, slow)

   ==============  ========  ========
   Figure          Before    After
   ==============  ========  ========
   Setup (ns)      -1.058    -0.259
   Hold (ns)       -0.141    +0.051
   Slew pins       58        0
   Cap pins        28        0
   Changed         \-        2.21%
   ==============  ========  ========

Run 16's base itself missed setup by 0.713 ns, so the ECO on it could not
meet setup, and the passes stopped gaining once only long register-to-register
steps were left. The trial is a test of the scripts, not of the final base.

Sign-off of the trial
---------------------

``signoff run signoff/prd_eco.toml`` with ``[frozen]`` then pointing at the
base's own database failed logic with 3,620 changes, all of them read
through the withdrawn cells, which the updated Liberty does not model. The
start was therefore changed to the database that the first pass writes
after the swap alone (Patchouli-PRD ECO, Sign-off). The same run also
failed setup (-0.259 ns), capacitance at one tone macro output (A_DOUT[1]
64.35 fF against 64 fF, which OpenSTA's own check passes within its
tolerance; eco.tcl now treats pins within 1% of a limit as misses), and
clock-pin slew at typical (164.76 ps at g_lane[1].u_lane.s7_q_low[10]/CLK).
Routing, antenna, parasitics, macros and placement passed. The DRC, LVS,
equivalence and IR checks were not run on the trial.
