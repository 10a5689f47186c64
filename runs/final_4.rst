Run 12: the frozen RTL from a clean checkout (not finished)
===========================================================

Run 12 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
0f23670: the frozen RTL (falling-edge reset flop cleared by ``stage[1] |
test_mode``), a 0.3 ns setup margin for the repairs after the tree and after
global routing, the route repair in rounds with shift-mode hold, scan inputs
timed in the flow, the fixed outline. It started at 09:09 and had not left
detailed routing when this record was written; no sign-off and none of the
project's own checks have run on it. Its figures are the flow's.

Before detailed routing
-----------------------

A report of ``4_cts`` with placement parasitics (func, slow) puts the new
reset flop out of the worst list: the worst recovery endpoint is a selector
register at +1.23 ns, and the worst setup endpoint u_selector.cand_load[22]
at +0.25 ns. The flow's figures::

    4_cts (after the tree, placement parasitics)   worst slack max 0.247, min 0.099, tns 0.00
    5_1_grt (after its repair, global-route RC)    setup WNS +0.023 ns, 20 endpoints under the margin
    global route                                   no overflow, 4,182,688 um

Run 11 read -0.287 ns at the same point without the margin.

Route repair on the extracted view
----------------------------------

The first detailed routing took 29 minutes (1,731 s) and ended with no violation.
``flow/route_repair.tcl`` then extracts, scales capacitance to sign-off's
corners (1.12 slow, 0.88 fast), repairs and routes the changed nets again::

    [INFO FLW-0971] route repair, round 1, shift: setup 0.386, hold -0.224, tns 0.00, slew 205, cap 61
    [INFO FLW-0971] route repair, round 1, func: setup -1.136, hold 0.028, tns -66.50, slew 205, cap 61
    [INFO FLW-0970] route repair, round 1: 2219 nets routed again
    [INFO FLW-0971] route repair, round 2, shift: setup 0.593, hold 0.047, tns 0.00, slew 142, cap 36
    [INFO FLW-0971] route repair, round 2, func: setup -0.884, hold 0.049, tns -26.19, slew 142, cap 36
    [INFO FLW-0970] route repair, round 2: 293 nets routed again

So the frozen RTL and the shift-mode hold repair close hold in both modes on
the flow's view, while setup, slew and capacitance improve per round but stay
open. Each round costs a whole detailed routing pass (20 to 35 minutes with its
antenna repair), so three rounds take longer than the first routing. In round
2's routing a detailed-routing iteration ran on one thread for over 15
minutes with 71 violations left.

What the figures point to
-------------------------

- The gap between the flow's estimate and the extracted view (about 1 ns of
  setup, and slews that only appear after detailed routing) is the main open
  problem. Runs 10 and 11 showed that the capacitance of long nets, not
  detours alone, is under-estimated; calibrating the flow's layer RC against
  the extraction, rather than a flat margin, is the next step.
- Repairs on the extracted view add buffers whose new nets are judged on
  estimates again, so slew misses return after routing; fewer, earlier and
  larger repairs (or a pessimistic layer RC) would avoid most rounds.
