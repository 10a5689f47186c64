Runs 13 and 14: layer capacitance fitted to the extraction
==========================================================

Runs 12 and earlier repaired setup, slew and capacitance on the flow's
estimates and then found about 1 ns of setup and over a hundred slew misses
on the extracted view, which took whole detailed-routing passes to repair.
The cause is the platform's layer values. Fitted by least squares to run 10's
routed DEF and its extraction (``scripts/fit_layer_rc.py``), the capacitance
per micron is:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (fF/um)
     - Fit (fF/um)
   * - Metal2
     - 0.169
     - 0.139
   * - Metal3
     - 0.183
     - 0.166
   * - Metal4
     - 0.166
     - 0.164
   * - Metal5
     - 0.086
     - 0.175

Nets over 500 um run 45% of their length on Metal5, so they read 1.31 times
their platform estimate at the median and 1.90 at the 95th percentile, while
the sum over all nets stays close (the figure of run 9 that cleared the layer
values compared totals). With the fit the same long nets read 1.03 at the
median. ``flow/layer_rc.tcl`` now gives every stage from placement on the
fitted capacitance, scaled to sign-off's corners (1.12 at slow, 0.88 at fast);
resistance stays the platform's.

``scripts/compare_rc.tcl`` then timed run 10's placement three ways at the
slow corner: extracted, and on a new global route with each set of layer
values::

    extracted slack < 0.5 ns (185 endpoints), platform minus extracted: mean +0.613, median +0.586, most optimistic +1.480 ns
    extracted slack < 0.5 ns (185 endpoints), fitted minus extracted: mean -0.017, median +0.060, most optimistic +0.521 ns
    worst slack: extracted -0.487, platform -0.221, fitted -0.693 ns

Slew misses on the same global route: 6 with the platform's values, 155
with the fit, 131 extracted.

Run 13: clock-gate clusters of 120 um
-------------------------------------

Run 10's clock-pin slew miss was a sink 330 um from the rest of its gate's
cluster. Run 13 (commit a77547b) limited each gate's cluster to 120 um on
either side. That split the 54 gates into 1,234 leaf copies (744 before), the
tree took 404 buffers instead of 218, legalization after the tree raised the
wire length by 12% (3% before), and setup after the tree fell from +0.25 to
-0.45 ns. Global routing then overflowed in the selector band and was still
iterating after 20 minutes, so the run was stopped. 250 um splits only the
widest tenth of run 12's clusters (821 leaf gates in run 14).

Run 14
------

Run 14 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
8bfe3de.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12
     - Run 14
   * - After the tree, setup (placement parasitics)
     - +0.247 ns
     - +0.251 ns
   * - After global-route repair, setup
     - +0.023 ns
     - -0.069 ns
   * - repair_design at global route
     - 394 buffers on 130 nets
     - 650 buffers on 247 nets
   * - repair_timing at global route
     - 26 buffers, 82 resized
     - 41 buffers, 265 resized

The first detailed routing ended with no violation after about 36 minutes.
The route repair's extracted view, scaled to sign-off's corners, then read::

    [INFO FLW-0971] route repair, round 1, shift: setup 0.386, hold -0.090, tns 0.00, slew 35, cap 38
    [INFO FLW-0971] route repair, round 1, func: setup -0.487, hold 0.076, tns -10.24, slew 35, cap 38
    [INFO FLW-0970] route repair, round 1: 1548 nets routed again
    [INFO FLW-0971] route repair, round 2, shift: setup 0.418, hold 0.011, tns 0.00, slew 19, cap 10
    [INFO FLW-0971] route repair, round 2, func: setup -0.353, hold 0.077, tns -8.44, slew 19, cap 10
    [INFO FLW-0970] route repair, round 2: 216 nets routed again

.. list-table::
   :header-rows: 1

   * - Extracted view, round 1
     - Run 12
     - Run 14
   * - Setup (func, slow)
     - -1.136 ns
     - -0.487 ns
   * - TNS
     - -66.50 ns
     - -10.24 ns
   * - Slew / capacitance pins over
     - 205 / 61
     - 35 / 38
   * - Shift-mode hold
     - -0.224 ns
     - -0.090 ns

Round 3's view read -0.670 ns, worse than round 2's, so the repaired nets'
new routes undid what the repairs gained. Its repair then stopped the
routing step::

    [INFO FLW-0971] route repair, round 3, func: setup -0.670, hold 0.077, tns -9.24, slew 19, cap 10
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    Error: detail_route.tcl, 73 ORD-2018

``make signoff`` had run 147 minutes from the clean clone when it stopped
there, and the routed database of rounds 1 and 2 was lost with the step.
Commit 99fddb6 therefore writes the routed database after each round, lets a
failed repair command end only that round's repairs, and runs one round.
Run 14 was then taken on from its own global route (``5_1_grt.odb``, the
flow's steps from ``do-5_2_route`` on, called as the project Makefile calls
them).

With one round the routing step took 93 minutes (first detailed routing and
its antenna repair about 45, the round about 35, the last extraction and
checkpoint the rest), and the flow's view at its end read::

    [INFO FLW-0971] route repair, after 1 rounds, shift: setup 0.418, hold 0.011, tns 0.00, slew 19, cap 10
    [INFO FLW-0971] route repair, after 1 rounds, func: setup -0.353, hold 0.077, tns -8.44, slew 19, cap 10

Sign-off
--------

``signoff run signoff/prd.toml -j 12 --record`` on run 14's final layout::

    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.35336 ns (at least 0), u_selector.beam_q[0]$_DFF_PN0_/Q to u_selector.cand_load[8]$_DFF_PN0_/D; 34 of 15169 endpoints miss, by 8.041 ns in all
    OPEN  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 19 pins over; worst _135653_/A2 2.945 ns (at most 2.507), ANTENNA_19/A 2.945 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_tone_buffer.read_data[214]$_DFF_PN0_/Q 323.2 fF (at most 300), u_tone_buffer.u_bank_1_odd.u_macro/A_DOUT[15] 79.14 fF (at most 64)
    FAIL  clocks       13 of 14 items passed
            fail pending/*: nothing fails under the pending row prd:clocks: remove the row
    PASS  crossings    9 of 9 items passed

Sign-off's setup figure equals the flow's extracted view to the picosecond,
where run 12's flow was 1.1 ns optimistic before detailed routing. The
recovery miss of run 10 and both shift-mode hold misses are gone, as is the
clock-pin slew miss (the clocks group fails only on its stale pending row,
now removed). The worst path starts at a beam register clocked at 1.98 ns
and ends at a cand_load register clocked at 1.58 ns, so it loses 0.40 ns to
skew between two selector clusters.

The verdict and the slowest groups' lines::

    PASS  lvs          11 of 11 items passed, 644 s
    PASS  equiv        6 of 6 items passed, 989 s
    PASS  ir           2 of 2 items passed, 1154 s
    PASS  gatesim      24 of 24 items passed, 1316 s
    OPEN  mutants      1 of 2 items passed, 1326 s
    PASS  drc          3 of 3 items passed, 4675 s
    SIGNOFF FAIL prd (not signed off): 24 passed; failed: clocks, record; open: mutants, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults


The run failed on two pending rows under which nothing failed any more
(clocks and record); both rows are now removed, which leaves slack,
electrical and mutants open. runs/signoff.csv holds the run's figures.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 14
   * - check_clock_tree.tcl, slow
     - PASS, insertion 2.088 ns, skew 0.528 ns over registers and macros
   * - check_clock_tree.tcl, fast
     - PASS, insertion 1.030 ns, skew 0.316 ns
   * - check_hold_buffers.tcl
     - PASS, 828 hold buffers, 1.33% of cell area; no delay gate or hold
       buffer on any of 2,040 macro input nets
   * - check_tm2.py
     - PASS
   * - scan_shift.py on 6_final.v
     - PASS, 8 chains, 6,835 flops
   * - fourstate.sh
     - PASS
   * - check_floorplan.tcl on 3_place.odb
     - PASS
   * - check_floorplan.tcl on 6_final.odb
     - FAIL, selector band at 73.8% cell density (70% allowed; 56.3% at
       placement); outline, aspect, pins, macros and chains pass

On the flow's extraction of run 14 (scaled to slow), every failing register
endpoint (cand_load[0..23], three u_report.next_entry bits, two tone
read_data bits) launches paths with at least 3.6 ns of setup slack, so
delaying those registers' clocks by 0.4 ns would close setup without a new
setup miss; their hold would need checking.

Not done
--------

The route repair's three-round run lost its routed database, so no sign-off
ran on round 2's layout. Useful skew for the selector clusters, a placement
region for the selector band, and the slew and capacitance misses that
reappear after the repaired nets are routed again, are not tried.
