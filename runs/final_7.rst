Run 23: sized drivers, balanced skew and the ECO in the routing session
========================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit c139473,
from an empty build folder, at eight threads with other runs sharing the
cores. Against run 16 it adds the changes of runs 18 to 22
(runs/grt_1.rst): repair buffers of drive 2 or more with slew and
capacitance kept 20% under their limits, the tree builder's clock rules
taken off all but the 49 trunk nets, skew balancing to the latest register
less 0.45 ns ahead of useful skew, and the ECO stage after the route repair
in the detailed routing session.

Stages
------

From an empty build folder to GDS took 1 h 33 min: synthesis 43 s, the tree
5 min 28 s, global routing 5 min 32 s and detailed routing with its repair
and ECO 75 min 39 s (run 16: 113 min). The sign-off run (eight processes)
took 76 min and the project's own checks 5 min, 2 h 54 min in all.
Balancing moved 83 registers on 27 leaf nets (27 buffers); useful skew then
chose 119 registers on 56 leaf nets (155 buffers).

.. list-table:: Setup at slow on the flow's views
   :header-rows: 1

   * - Stage
     - Run 16
     - Run 23
   * - Route repair, extracted view of round 1
     - -0.498 ns, 52 slew, 37 cap
     - -0.353 ns, TNS -0.69 ns, 1 slew, 4 cap
   * - After the route repair
     - -0.713 ns, TNS -5.32 ns, 36 slew, 16 cap
     - -0.130 ns, TNS -1.86 ns, 14 slew, 6 cap
   * - After the ECO stage
     - (off)
     - +0.017 ns, 0 slew, 0 cap, hold +0.060 ns

One ECO pass sufficed: 14 buffers (6 nets with a slew or capacitance miss,
5 slow drivers on failing paths, 3 beside input pins) and 166 nets routed
again, with no router violation and no open net::

    [INFO FLW-0974] ECO pass 1: 14 buffers, on 6 nets with a slew or capacitance miss, 5 slow drivers of failing paths and 3 input pins
    [INFO FLW-0971] ECO pass 2, before, func: setup 0.017, hold 0.060, tns 0.00, slew 0, cap 0
    [INFO FLW-0978] ECO: the extracted view passes after 1 passes

Sign-off
--------

Setup at slow is met by 17 ps (u_report.next_entry[7]), hold by 60 ps at
fast (g_lane[1] b_din_q[0]/SCD), and slew, capacitance and fanout pass in
both modes. The slack and electrical groups fail only because their pending
rows no longer cover a miss::

    FAIL  electrical   19 of 20 items passed, 269 s
            fail pending/*: nothing fails under the pending row prd:electrical: remove the row
    FAIL  slack        39 of 40 items passed, 271 s
            fail pending/*: nothing fails under the pending row prd:slack: remove the row
    OPEN  clocks       11 of 13 items passed, 445 s
            fail slew/func/typ_1p20V_25C: 156.56 ps (at most 150), u_report.window_count[0]$_DFFE_PN0P_/CLK; 1 of 6835 pins over
    OPEN  mutants      1 of 2 items passed, 2368 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

The one clock pin over its slew limit hangs on a level-5 tree net
(clkbuf_5_22_0_core_clk_regs) that spans 513 x 253 um. The mutants figure
is the bench of commit c139473; the bench with the SRAM timing checks
(commit 04e45e7) catches 26 of 30.

Every other group passed: design, size, structure, bench, antenna,
crossings, placement, coverage, parasitics, corners, exceptions, sdc,
constrained, grid, lvs, routing, power (130.6 mW), equiv, macros, ir, drc,
gatesim and rtl. The verdict::

    SIGNOFF FAIL prd (not signed off): 24 passed; failed: slack, electrical; open: mutants, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Project checks
--------------

Scan shift (8 chains, 6,835 flops, every compared bit right), four-state,
hold buffers (894, 1.41% of cell area; no delay gate or hold buffer on any of
2,040 macro-input nets), TopMetal2 spacing and the floorplan at placement
pass. Two fail on the final layout::

    FAIL core_clk_slow: insertion 2.372 ns (limit 2.7), skew 0.719 ns (limit 0.6), registers and macro pins
    FAIL density: selector 73.4% (278928 um2 of cells in 380025 um2 of rows, 723 x 547 um), limit 70%

The tree was balanced on placement parasitics, where its registers ran from
1.97 to 2.52 ns at slow after repair. On the extraction they run from 1.685
to 2.372 ns and the macro clock pins from 1.653 to 2.033 ns: routing moved
the sinks by different amounts, and the earliest sink is now a macro pin,
which balancing leaves alone. The latest is a lane 1 register that useful
skew delayed (s7_q_cross[12]). Skew at fast is 0.420 ns. The selector band
held 56.7% of its rows at placement and 73.4% after the tree, repair and the
ECO.

The kit update's margin
-----------------------

The final database timed on its extraction with capacitance scaled as
sign-off scales it, and again with 8% more (scaled by 1.2096 at slow and
0.9504 at fast), one corner a session (scripts/stage_report.tcl):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Extraction as signed off
     - Capacitance x1.08
   * - slow, func: setup
     - +0.017 ns
     - -0.349 ns, TNS -4.91 ns
   * - slow, func: hold
     - +0.213 ns
     - +0.208 ns
   * - fast, func: hold
     - +0.060 ns
     - +0.049 ns
   * - fast, shift: hold
     - +0.060 ns
     - +0.049 ns

The ECO therefore starts 0.35 ns short of setup at slow. It must replace 894
sg13g2_dlygate4sd3_1 and 55 sg13g2_mux2_1 instances, 949 of 56,495 (1.7%). Of the delay gates, 533 sit on scan links, 193 before flop D pins and
the rest on logic, and every scan link with one joins flops on different
leaf nets (the capture clock later by 50 ps at the median). The final layout
holds 56,495 instances and 1,036,068 um2 of cells (60.8% with the macros).
