Releases
========

Each release is buildable from its commit. Its figures come from the run
named beside it, whose record is in this folder (runs.csv lists every run).

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 58

   * - Release
     - Commit
     - Runs
     - Content
   * - 1.0
     - 03c5d53
     - run 41, ECO 3
     - The full-size design signed off on the base and on the kit-update
       ECO (final_11.rst, eco_3.rst).
   * - 1.0.1
     - 0a2b068
     - run 42
     - Release 1.0's databases, with the antenna figures of every signal
       pin in the abstract, Liberty models of the ``shift`` mode and the
       explanation of sign-off's skew figure (handoff_1.rst).
   * - 1.1
     - b5f9809 (flow of cf98411)
     - run 46 (runs 43 to 45)
     - Power recovery: clock buffers sized for their loads and the ECO's
       sizing down of cells with margin (power_1.rst, power_3.rst).
   * - 1.2
     - fc95a10 (flow of 6c849b5)
     - run 52
     - Port cells at the pins, designed reset trees, sized balancing
       branches, the abstract's antenna rules in the views check
       (handoff_2.rst).

Release 1.3, not declared
-------------------------

Run 56, ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
9748320, signed off the base and met both antenna rules of the abstract and
the skew target with 109 ps or more to spare, but its ECO failed sign-off's
electrical check on one pin (handoff_3.rst). Run 59, the same make of
8186461 with the RTL's ingress and assertion mends, passed both sign-offs
(the ECO after one fix of its legalization) but missed the skew target on
both databases and left one port cell PLACED (handoff_4.rst). Run 63, the
same make of 0764e82 with the tree balanced in the route repair, passed
both sign-offs and every own check on both databases (handoff_5.rst).
Release 1.3 waits for ``signoff run signoff/prd_eco.toml --release`` on
run 63's ECO database.

Release 1.2
-----------

Release 1.2 puts a port cell at every pin, with an antenna diode at every
input (flow/port_cells.tcl), builds the synchronized resets as designed
trees (flow/reset_tree.tcl), sizes the balancing branches of the clock tree,
holds the abstract to two antenna rules in the views check, adds the
reset-tree check, and reads each corner's RC in the clock-tree check.

Run 52, ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
6c849b5, gave SIGNOFF PASS for signoff/prd.toml and signoff/prd_eco.toml
with release 1.1's power goals met (96.141 mW against 96.6 on the base,
96.386 mW against 97.3 on the ECO). Every other own check of both databases
passed, and the views were built. The views check failed on the two antenna
rules of the abstract alone. ``fe_clk`` used 660 times its gate area of
metal without a diode at its pin's layer (limit 50), and six outputs joined
their driver above the pin's layer (``s_axis_tready``, ``scan_out[2]``,
``[3]``, ``[4]``, ``[5]``, ``[7]``). Those rules stayed in signoff/pending
after four attempts each, and the top was asked to protect those seven
pins. ``signoff run signoff/prd_eco.toml --release`` gave SIGNOFF PASS at
fc95a10 on run 52's ECO database (31 checks; the kit's extra DRC rules were
left out for a release of over 10,000 cells, and both sign-offs of run 52
ran them and passed). Run 53, the same make with the pin corridors in the
ECO's measuring session, was stopped during its sign-offs; its figures are
the flow's (handoff_2.rst).

Release 1.1
-----------

Release 1.1 is the power recovery. Run 46, ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of commit cf98411, gave SIGNOFF
PASS for both configurations, passed every own check of both and built the
views. ``signoff run signoff/prd_eco.toml --release`` gave SIGNOFF PASS at
b5f9809 on run 45's ECO database, byte for byte run 46's. Sign-off's
power_mw, the workload at 120 MHz at the typical corner:

.. list-table::
   :header-rows: 1

   * - Database
     - Release 1.0 (run 41)
     - Release 1.1 (run 46)
     - Change
     - Goal
   * - Base
     - 107.378 mW
     - 96.546 mW
     - -10.1%
     - 96.6 mW
   * - ECO (updated kit)
     - 108.13 mW
     - 96.772 mW
     - -10.5%
     - 97.3 mW

Two changes of the flow gave it, with the RTL, constraints, floorplan and
outline of release 1.0. The clock buffers are sized for their loads after
the tree (flow/clock_sizing.tcl), which took the clock buffers' power from
23.3 to 13.1 mW (runs 43 and 44, power_1.rst). The ECO sizes down, once its
extracted view passes, the 2,022 combinational cells with at least 1.0 ns
of setup slack that keep 0.6 ns and the flow's 20% electrical margin at the
smaller size, for 0.53 mW (run 45, power_3.rst). Setup slack fell from
+0.174 to +0.068 ns on the base and from +0.058 to +0.025 ns on the ECO, and
the skew over registers and macro pins rose from 0.458 to 0.548 ns (base)
and from 0.463 to 0.556 ns (ECO). RTL clock gates on registers that hold
their value (about 2.9 mW more) were tried and not merged, because mutants
fell from 26 to 22 of 30 with the testbench locked (power_2.rst).

Release 1.0
-----------

Run 41, ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
03c5d53, gave SIGNOFF PASS for both configurations, and ``signoff run
signoff/prd_eco.toml --release`` gave SIGNOFF PASS on ECO 3's database,
byte for byte run 41's. The base's setup, open from run 35 to run 41, was
closed at its cause in commit bad1d60 by sizing the drivers on paths within
0.8 ns of failing for their loads before routing (final_10.rst).
Release 1.0.1 keeps release 1.0's databases (run 42, handoff_1.rst).

Figures of earlier releases
---------------------------

The README at commit 6a238f1 gives the targets table of releases 1.1 and
1.2, and the README at 4317b95 that of release 1.0.
