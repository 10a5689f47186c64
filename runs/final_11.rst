Run 41: make signoff of commit 03c5d53
======================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
03c5d53 at eight threads, beside ECO 3 and its sign-offs (runs/eco_3.rst).
Synthesis started at 17:15 and the base reached GDS at 18:30; its
sign-off followed. Run 38, ``make signoff`` of bad1d60 (the same flow
files; it was stopped in its sign-off because the committed pending rows of
the base no longer had anything under them), built the same base:
6_final.odb, 6_final.def and 6_final.v of runs 38 and 41 are byte for byte
the same.

Flow
----

The sizing at global route (doc/plan.rst, Drivers sized for their wires at
global route), the route repair and one pass of the flow's ECO::

    [INFO FLW-0981] wire sizing, pass 1, before: setup -0.579 ns, tns -1.74 ns (global-route estimate)
    [INFO FLW-0983] wire sizing, pass 1: 780 drivers on paths within 0.80 ns of failing, 104 resized, 51 buffered
    [INFO FLW-0983] wire sizing, pass 2: 333 drivers on paths within 0.80 ns of failing, 39 resized, 9 buffered
    [INFO FLW-0983] wire sizing, pass 3: 204 drivers on paths within 0.80 ns of failing, 9 resized, 7 buffered
    [INFO FLW-0981] wire sizing, after: setup 0.209 ns, tns 0.00 ns (global-route estimate)
    [INFO FLW-0971] route repair, round 1, func: setup -0.027, hold 0.049, tns -0.08, slew 0, cap 3
    [INFO FLW-0971] ECO pass 1, before, func: setup 0.174, hold 0.083, tns 0.00, slew 0, cap 3
    [INFO FLW-0974] ECO pass 1: 3 buffers, on 3 nets with a slew or capacitance miss, 0 slow drivers of failing paths and 0 input pins
    [INFO FLW-0978] ECO: the extracted view passes after 1 passes

Sign-off of the base
--------------------

``signoff run signoff/prd.toml -j 8 --record`` took about 93 minutes, set by
drc (5,554 s), which ran beside the other groups::

    PASS  electrical   19 of 19 items passed, 228 s
    PASS  slack        39 of 39 items passed, 228 s
    PASS  clocks       13 of 13 items passed, 350 s
    PASS  lvs          11 of 11 items passed, 735 s
    PASS  power        4 of 4 items passed, 1285 s
    PASS  equiv        6 of 6 items passed, 1288 s
    PASS  ir           2 of 2 items passed, 1758 s
    PASS  gatesim      24 of 24 items passed, 1892 s
    PASS  mutants      2 of 2 items passed, 2209 s
    PASS  drc          3 of 3 items passed, 5554 s
    figures: ... cell_area_um2=9.3891e+05 wire_length_um=3.3421e+06 power_mw=107.38 period_ns=8.333 setup_slack_ns=0.17362 hold_slack_ns=0.050748 timed_endpoints=50873 ...
    SIGNOFF PASS prd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other group passed as well (design, size, structure, antenna,
placement, crossings, bench, parasitics, corners, exceptions, sdc,
constrained, coverage, grid, routing, macros, rtl, goals). lock reads "not
applicable" because the clone lies outside the project folder;
``signoff lock`` passes in the project folder. Hold is +0.051 ns at fast in
the shift mode and +0.083 ns in func; IR drop 0.061% (0.73 mV) at 107.4 mW;
mutants 26 of 30 (86.7%) and 17 of 20 (85%); clock-pin slew 117.1 ps at
worst; 54,314 placed cells, 938,910 um2, 57.7% utilization.

Own checks of the base
----------------------

``make -k check-floorplan checks fourstate``, as ``make signoff`` runs it
after the sign-off::

    PASS utilization: 52.93% at the floorplan, target 53% +- 0.5
    PASS density: selector 64.0% (243346 um2 of cells in 380025 um2 of rows, 723 x 547 um), limit 70%
    PASS chain: 0: 901 flops on core_clk
    PASS chain: 5: 902 flops on core_clk
    PASS chain_cover: 6835 of 6835 scan flops in 8 chains
    PASS core_clk_slow: insertion 1.733 ns (limit 2.7), skew 0.458 ns (limit 0.6), registers and macro pins
    PASS core_clk_fast: insertion 0.867 ns (limit 2.7), skew 0.244 ns (limit 0.6), registers and macro pins
    PASS hold_area: 294 hold buffers, 4801 um2 of 938910 um2 of cells (0.51%, limit 8%)
    PASS tm2_wide_space: no line wider than 5.0 um within 5.0 um of another over 50.0 um
    SCAN SHIFT PASS: 8 chains, 6835 flops
    FOURSTATE PASS

Every other line of the floorplan and outline checks passed as well
(outline, aspect ratio, macros, facing, pin edges, keep-out, blockages, the
other six bands, pins by side, scan enables, chains 1 to 4, 6 and 7,
routing layers). The same checks on run 38's database, run by hand before,
gave the same figures. runs/final.png is run 38's base, whose DEF is run
41's byte for byte.

ECO, its sign-off and the views
-------------------------------

``make eco`` then built the ECO on this base (runs/eco_3.rst: ECO 3 is the
same run on run 38's identical base), and its 6_final.odb, 6_final.def and
6_final.v are ECO 3's byte for byte::

    [INFO FLW-0988] ECO func setup: -0.126 before, 0.058 after
    [INFO FLW-0984] ECO against the base: 27 added, 0 removed, 351 resized, 0 moved, 378 of 54321 base instances changed (0.70%)

``signoff run signoff/prd_eco.toml -j 8 --record``, about 75 minutes::

    PASS  frozen       6 of 6 items passed, 180 s
    PASS  electrical   19 of 19 items passed, 316 s
    PASS  slack        39 of 39 items passed, 319 s
    PASS  lvs          11 of 11 items passed, 675 s
    PASS  clocks       13 of 13 items passed, 711 s
    PASS  power        4 of 4 items passed, 1603 s
    PASS  ir           2 of 2 items passed, 1799 s
    PASS  gatesim      24 of 24 items passed, 1874 s
    PASS  equiv        6 of 6 items passed, 1878 s
    PASS  mutants      2 of 2 items passed, 2216 s
    PASS  drc          3 of 3 items passed, 4398 s
    figures: ... cell_area_um2=9.3721e+05 wire_length_um=3.3431e+06 power_mw=108.13 period_ns=8.333 setup_slack_ns=0.058424 hold_slack_ns=0.035809 ...
    SIGNOFF PASS prd_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

with every other group passing too. The ECO's own checks, their self-test
(which fails both bad cases on every check), and the checks of the ECO's
layout::

    PASS withdrawn: 0 instances of sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd3_1, sg13g2_mux2_1
    PASS changed: 378 of 54321 base instances (0.70%, limit 10%)
    PASS macros: 0 of 7 macros moved or removed
    PASS core_clk_slow: insertion 1.770 ns (limit 2.7), skew 0.463 ns (limit 0.6), registers and macro pins
    PASS core_clk_fast: insertion 0.887 ns (limit 2.7), skew 0.248 ns (limit 0.6), registers and macro pins
    PASS hold_area: 308 hold buffers, 2794 um2 of 937207 um2 of cells (0.30%, limit 8%)
    PASS tm2_wide_space: no line wider than 5.0 um within 5.0 um of another over 50.0 um
    SCAN SHIFT PASS: 8 chains, 6835 flops

and the views::

    lib: m_axis_tvalid from core_clk slow 1.913 ns, typ 1.246 ns, fast 0.872 ns
    spef: slow 54453 nets 672.0 pF, typ 54453 nets 600.0 pF, fast 54453 nets 528.0 pF
    views: every check passed, 13 views listed in build/views/manifest.json

``make signoff`` ended without an error at 21:38, 4 h 23 min after it
started, sharing the cores with ECO 3, its sign-offs and views for about
two and a half hours. runs/signoff.csv is the file that it wrote.
``signoff run signoff/prd_eco.toml --release`` ran on ECO 3's copy of the
same database (runs/eco_3.rst) and gave SIGNOFF PASS.
