ECO 3: the kit update on run 38's database
==========================================

``make eco`` of commit bad1d60 ran on a copy of run 38's build folder
(runs/final_10.rst), whose base database is identical to run 41's (the same
flow files, eight threads; their 4_cts.odb and the global-route sizing logs
are byte for byte the same). The kit update and the ECO's four passes took
15 minutes, the final report and GDS 10 more.

Swaps and hold
--------------

::

    [INFO FLW-0981] ECO swap sg13g2_mux2_1 -> sg13g2_mux2_2: 55 instances
    [INFO FLW-0981] ECO swap sg13g2_dlygate4sd3_1 -> sg13g2_buf_2: 294 instances
    [INFO FLW-0985] ECO: the delay gates fed {scan links} 40 {macro inputs} 0 crossings 38 other 621

Run 38's base holds 294 delay gates (run 34: 412), 40 of them on scan
links. With each swapped for sg13g2_buf_2 and the wires 8% heavier, hold
missed by 0.019 ns in both modes; the hold repair put in 14 buffers of the
remaining kit, at 3 scan inputs, 3 crossing capture registers and 8 other
register inputs::

    [INFO FLW-0989] ECO: 14 hold buffers added, at {scan links} 3 {macro inputs} 0 crossings 3 other 8

Setup and the electrical limits
-------------------------------

Setup at the new capacitance started at -0.126 ns (ECO 2 on run 34's base:
-0.349 ns), since the base's long wires are now driven by buffers chosen at
global route (doc/plan.rst, Drivers sized for their wires at global route).
One pass met everything on the flow's extracted view, and passes 2 to 4
found nothing to do::

    [INFO FLW-0971] ECO pass 1, before, func: setup -0.126, hold -0.019, tns -1.29, slew 0, cap 3
    [INFO FLW-0993] ECO pass 1: 13 buffers, on 7 nets with a slew or capacitance miss, 6 slow drivers of failing paths and 0 input pins
    [INFO FLW-0970] ECO pass 1: 843 nets routed again
    [INFO FLW-0971] ECO pass 2, before, func: setup 0.058, hold 0.044, tns 0.00, slew 0, cap 0
    [INFO FLW-0988] ECO shift hold: -0.019 before, 0.036 after
    [INFO FLW-0984] ECO against the base: 27 added, 0 removed, 351 resized, 0 moved, 378 of 54321 base instances changed (0.70%)

Own checks
----------

Run by hand on the ECO database with the scripts that ``make eco-checks``
and ``make checks CHECK_VARIANT=eco`` call::

    PASS withdrawn: 0 instances of sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd3_1, sg13g2_mux2_1
    PASS changed: 378 of 54321 base instances (0.70%, limit 10%)
    PASS macros: 0 of 7 macros moved or removed
    PASS core_clk_slow: insertion 1.770 ns (limit 2.7), skew 0.463 ns (limit 0.6), registers and macro pins
    PASS core_clk_fast: insertion 0.887 ns (limit 2.7), skew 0.248 ns (limit 0.6), registers and macro pins
    PASS hold_area: 308 hold buffers, 2794 um2 of 937207 um2 of cells (0.30%, limit 8%)
    SCAN SHIFT PASS: 8 chains, 6835 flops

Sign-off
--------

``signoff run signoff/prd_eco.toml -j 8 --record`` in the copy, at commit
03c5d53 (the pending file empty), took 78 minutes, most of it in drc::

    PASS  frozen       6 of 6 items passed, 399 s
    PASS  electrical   19 of 19 items passed, 206 s
    PASS  slack        39 of 39 items passed, 208 s
    PASS  clocks       13 of 13 items passed, 488 s
    PASS  lvs          11 of 11 items passed, 664 s
    PASS  power        4 of 4 items passed, 1063 s
    PASS  ir           2 of 2 items passed, 1816 s
    PASS  equiv        6 of 6 items passed, 1854 s
    PASS  gatesim      24 of 24 items passed, 2015 s
    PASS  mutants      2 of 2 items passed, 2386 s
    PASS  drc          3 of 3 items passed, 4665 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=9.3721e+05 wire_length_um=3.3431e+06 power_mw=108.13 period_ns=8.333 setup_slack_ns=0.058424 hold_slack_ns=0.035809 ...
    SIGNOFF PASS prd_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Every other group passed too. Setup is +0.058 ns at slow, hold +0.036 ns
at fast in the shift mode and +0.044 ns in func, clock-pin slew 124.5 ps at
worst, IR drop 0.063% (0.75 mV) at 108.1 mW. frozen compares with the
swapped base as before (doc/eco.rst). A first sign-off of this database
without --record had passed every group up to macros when it was stopped
for a release run, which refused to start before the figures were recorded
("CI and releases compare figures with the record; write it in a run of
your own"); this run recorded them.

Then ``signoff run signoff/prd_eco.toml -j 8 --release``::

    PASS  drc          3 of 3 items passed, 936 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS prd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

with every group passing, the record included, and report.json giving
``"release": true``. lock reads "not applicable" in a copy outside the
project folder; ``signoff lock`` passes in the project folder.

Views
-----

``make views`` in the copy built and checked the 13 views from ECO 3's
database in about 3 minutes::

    lef: 2165.28 x 1564.92 um, 160 pins (2 supply), obstructions on 6 layers
    lib: m_axis_tvalid from core_clk slow 1.913 ns, typ 1.246 ns, fast 0.872 ns
    spef: slow 54453 nets 672.0 pF, typ 54453 nets 600.0 pF, fast 54453 nets 528.0 pF
    views: every check passed, 13 views listed in build/views/manifest.json

eco/model_table.py wrote the timing-model table of doc/integration.rst
from these views.
