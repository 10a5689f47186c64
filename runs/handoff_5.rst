Runs 60 to 62: the core_clk tree balanced on the routed view
===========================================================

Run 59 (handoff_4.rst) passed both sign-offs but missed the skew target
at slow on both databases, and check_port_cells. This record traces the
skew miss, and describes the balance added to the route repair and the
runs that tried it. The RTL, the testbench, the constraints, the outline
and the pins are run 59's.

Run 59's skew, traced
---------------------

Every core_clk register and macro clock pin of run 59's routed base was
listed with its late arrival at slow and the chain of cells from its pin to
the port, in three views of the same tree: the final database on its
extracted SPEF (as the own check reads it), the final database on placement
parasitics, and 4_cts.odb and 5_1_grt.odb on placement parasitics. A probe
script outside the tree (not committed) did the listing.

- On placement parasitics the tree stage's database and the final one
  read the same: registers and macro pins 1.767 to 2.145 ns. The tree was
  not changed after the tree stage.
- Extracted, the same sinks read 1.479 to 2.157 ns (0.678 ns). The mean
  came 0.23 ns earlier than estimated, but per sink the change ran from
  0.05 ns later to 0.40 ns earlier. By the eight level-3 branches of the
  gated tree and of the ungated registers' tree the mean change ran from
  0.17 to 0.31 ns, and the spread inside a branch grew, from 0.24 to
  0.48 ns in the worst.
- Earliest: the eight registers behind ``u_diff_former``'s gate copy
  split5 (1.479 ns), whose gate hangs on a level-5 buffer with no leaf
  buffer; then the two macros of tone bank 0 (1.495 ns) and the five
  registers on balancing branches (1.52 ns).
- Latest: the three registers behind lane 2's copy split112 (2.157 ns),
  whose gate is one of four that leaf buffer ``clkbuf_leaf_67_core_clk``
  (sg13g2_buf_4) drives over about 200 um; the falling-edge registers of
  the same copy (2.03 to 2.05 ns); the four behind ``g_beam[1].g_rank[3]``
  copy split7 (2.094 ns) on the same leaf buffer; lane 1's accumulator
  macro (2.059 ns).
- The ECO moved every sink later by 0.03 to 0.10 ns, the most on the
  latest branches, which took the spread to 0.721 ns.

The balance
-----------

flow/skew_balance.tcl runs in the route repair's first round, on the
first extracted view (doc/plan.rst, Skew balancing and useful skew). It
sizes up the drivers of the latest groups and puts buffers ahead of the
highest tree cells whose sinks all come early, and the nets it touches are
routed again with the round's repairs.

Run 60
------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 79c3a60, started
at 01:05 and stopped by hand at 02:32, once the base's GDS was written and
its own clock-tree check had been read. In the route repair's first round
the extracted view read 1.507 to 2.188 ns; the balance sized three buffers
up and inserted seven (1.642 to 2.088 ns before routing again). The flow's
ECO passes then met setup (+0.267 ns) and hold in both modes on their
second view.

Own checks on run 60's base (6_final.odb and its SPEF), run by hand::

    core_clk slow: registers 1.651 to 2.043 ns, macro 1.720 to 2.078 ns
    PASS core_clk_slow: insertion 2.078 ns (limit 2.7), skew 0.428 ns (limit 0.6)
    PASS core_clk_slow_skew_margin: 0.172 ns to spare (at least 0.025)
    FAIL core_clk_slow_useful: latest useful-skew register 2.043 ns, latest plain-tree register 2.023 ns
    PASS core_clk_fast: insertion 0.885 ns (limit 2.7), skew 0.188 ns (limit 0.6)
    FAIL core_clk_fast_useful: latest useful-skew register 0.885 ns, latest plain-tree register 0.882 ns
    PASS port_cells: every port cell of 3_place holds its spot in 4_1_cts, 5_1_grt, 5_2_route, 5_route, 6_final
    PASS hold_area: 355 hold buffers, 5826 um2 of 911362 um2 of cells (0.64%, limit 8%)

and every reset-tree check at slow and fast in both modes. The useful-skew
trim had judged the branches before the balance, whose sizing brought the
plain tree's latest register from 2.188 to about 2.02 ns. The port-cell
check passes with 8dc676d: the fill stage's antenna repair set five port
cells FIRM again (FLW-1033).

Run 61
------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of b998458, where
the useful-skew branches were judged again after the balance. The balance
did as in run 60, the trim after it took out six branches (16 registers),
and the route session ended while routing the round's 1,052 nets again::

    [INFO FLW-0970] route repair, round 1: 1052 nets routed again
    Signal 11 received

The trim destroys the branch buffers and their nets with odb calls, in the
incremental global route where the balance had just inserted and resized
cells. The fault was not traced further. In 0764e82 the trim runs before
the balance again, the balance bounds its own moves by the useful-skew
registers, and it no longer takes out a buffer it inserted.

Run 62
------

Not a record run: run 61's build folder, with its clone moved to 0764e82,
and ``make gds`` ran the flow again from the global route (the stage whose
inputs changed). In the route repair's first round the extracted view read
1.507 to 2.188 ns; the useful-skew trim found no branch later than
2.168 ns (74 registers on 33 branches, latest 1.968 ns). The balance
sized three buffers up and inserted 24 (1.642 to 2.092 ns before routing
again); 1,126 nets were routed again, with no crash. The flow's ECO pass
then met setup (+0.127 ns) and hold in both modes (+0.060 ns) on its
second view.

``signoff run signoff/prd.toml --only logic,layout,timing,goals`` on the
base passed every section it ran but ``goals``, which failed because the
bench figure comes from a section that was not run (setup +0.105 ns, hold
+0.068 ns, 95.835 mW). ``make eco``, then the own checks with their
self-tests on both databases, passed; the clock-tree and port-cell lines::

    base  PASS core_clk_slow: insertion 2.059 ns (limit 2.7), skew 0.428 ns (limit 0.6)
    base  PASS core_clk_slow_useful: latest useful-skew register 2.004 ns, latest plain-tree register 2.037 ns
    base  PASS core_clk_fast: insertion 0.898 ns (limit 2.7), skew 0.205 ns (limit 0.6)
    base  PASS core_clk_fast_useful: latest useful-skew register 0.832 ns, latest plain-tree register 0.898 ns
    base  PASS port_cells: every port cell of 3_place holds its spot in 4_1_cts, 5_1_grt, 5_2_route, 5_route, 6_final
    base  PASS hold_area: 357 hold buffers, 5859 um2 of 911598 um2 of cells (0.64%, limit 8%)
    eco   PASS core_clk_slow: insertion 2.171 ns (limit 2.7), skew 0.481 ns (limit 0.6)
    eco   PASS core_clk_slow_useful: latest useful-skew register 2.062 ns, latest plain-tree register 2.171 ns
    eco   PASS core_clk_fast: insertion 0.964 ns (limit 2.7), skew 0.252 ns (limit 0.6)
    eco   PASS core_clk_fast_useful: latest useful-skew register 0.854 ns, latest plain-tree register 0.964 ns
    eco   PASS port_cells: every port cell of 3_place holds its spot in 5_eco_1, 5_eco_2, 5_eco_3, 5_eco_4, 5_eco_swap, 6_final
    eco   PASS changed: 2582 of 54182 base instances (4.77%, limit 10%)

The ECO's skew is 0.053 ns wider than the base's: eco/eco.tcl does not
balance the tree, and its resizing and the new kit's cells move the sinks
later unevenly.

Run 63
------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 0764e82 with an
empty build folder, 14:31 to 20:16. The flow repeated run 62's route
repair line for line (1.507 to 2.188 ns, three sizes, 24 buffers, 1.642 to
2.092 ns). Both sign-offs gave SIGNOFF PASS (base 29 checks, ECO 30), and
every own check with its self-test passed on both databases, as did the
four-state, ingress reset-release and scan-shift simulations and the views
check (16 views, manifest written)::

    base  setup +0.105 ns, hold at fast +0.068 ns (func and shift), 95.835 mW, IR 0.060%
    eco   setup +0.067 ns, hold at fast +0.054 / +0.046 ns, 96.080 mW, IR 0.060%
    base  PASS core_clk_slow: insertion 2.059 ns (limit 2.7), skew 0.428 ns (limit 0.6)
    base  PASS core_clk_slow_useful: latest useful-skew register 2.004 ns, latest plain-tree register 2.037 ns
    base  PASS port_cells: every port cell of 3_place holds its spot in 4_1_cts, 5_1_grt, 5_2_route, 5_route, 6_final
    eco   PASS core_clk_slow: insertion 2.171 ns (limit 2.7), skew 0.481 ns (limit 0.6)
    eco   PASS core_clk_slow_useful: latest useful-skew register 2.062 ns, latest plain-tree register 2.171 ns
    eco   PASS port_cells: every port cell of 3_place holds its spot in 5_eco_1, 5_eco_2, 5_eco_3, 5_eco_4, 5_eco_swap, 6_final
    eco   PASS changed: 2582 of 54182 base instances (4.77%, limit 10%)

The testbench passed 16 of 16 runs with 99.10% line and 97.42% branch
coverage, and 26 of 30 general and 17 of 20 control mutants were caught.
The layout picture was not redrawn from this run.
