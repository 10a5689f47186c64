ECO 2: the kit update on run 34's database
==========================================

``make eco`` of commit a2b82d3 ran on a copy of run 34's build folder
(runs/final_8.rst), at eight threads beside run 35 and run 34's sign-off. It
took 47 minutes, 26 of them in the first pass. Run 34's base itself missed
sign-off on six scan_in port buffers and one clock pin's slew, both of which
the ECO leaves as they were, so this is a trial of the ECO and not the
release.

Swaps and hold
--------------

::

    [INFO FLW-0981] ECO swap sg13g2_mux2_1 -> sg13g2_mux2_2: 55 instances
    [INFO FLW-0981] ECO swap sg13g2_dlygate4sd3_1 -> sg13g2_buf_2: 412 instances
    [INFO FLW-0985] ECO: the delay gates fed {scan links} 56 {macro inputs} 0 crossings 61 other 725

Since the chains are stitched by clock leaf, few of run 34's delay gates sit
on scan links (56 scan inputs fed, against 571 in run 16); most pad
functional paths between registers on different leaves. With each delay
gate swapped for sg13g2_buf_2 and the wires 8% heavier, hold missed by
0.017 ns in func and 0.128 ns in shift (the ingress FIFO words into
u_ingress.beat_data, timed by one tester clock). The hold repair put in 225
buffers of the remaining kit (sg13g2_buf_*), at 4 scan inputs, 45 crossing
capture registers and 122 other register inputs.

Setup
-----

Setup at the new capacitance started at -0.349 ns, on selector paths from
beam_q to cand_load through weak cells on long wires (an sg13g2_a221oi_1
with 1.245 ns of slew). The first try of the script (commit 6c4550a) read
the slow drivers after the sizing, when the resized nets carry placement
estimates, found none, and stood at -0.145 ns after one pass. Reading them
on the extracted view first (commit a2b82d3) buffered 17 in the first pass::

    [INFO FLW-0971] ECO pass 1, before, func: setup -0.349, hold -0.017, tns -5.25, slew 0, cap 5
    [INFO FLW-0993] ECO pass 1: 27 buffers, on 10 nets with a slew or capacitance miss, 17 slow drivers of failing paths and 0 input pins
    [INFO FLW-0971] ECO pass 2, before, func: setup -0.102, hold 0.039, tns -0.99, slew 0, cap 0
    [INFO FLW-0971] ECO pass 3, before, func: setup -0.075, hold 0.038, tns -0.51, slew 0, cap 0
    [INFO FLW-0971] ECO pass 4, before, func: setup 0.010, hold 0.039, tns 0.00, slew 0, cap 0
    [INFO FLW-0986] ECO: the extracted view passes before pass 4
    [INFO FLW-0984] ECO against the base: 260 added, 0 removed, 473 resized, 0 moved, 733 of 54722 base instances changed (1.34%)

.. table:: Run 34's database before and after the ECO (flow's extracted view, slow)

   ====================  ========  ========
   Figure                Before    After
   ====================  ========  ========
   Setup, func (ns)      -0.349    +0.010
   Hold, func (ns)       -0.017    +0.039
   Hold, shift (ns)      -0.128    +0.048
   Capacitance pins      5         0
   Changed instances     \-        733 (1.34%)
   ====================  ========  ========

The ECO's own checks pass::

    PASS withdrawn: 0 instances of sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd3_1, sg13g2_mux2_1
    PASS changed: 733 of 54722 base instances (1.34%, limit 10%)
    PASS macros: 0 of 7 macros moved or removed

Sign-off
--------

``signoff run signoff/prd_eco.toml`` ran on the ECO database from 12:24 to
13:55, 90 minutes of it in drc, beside two other runs::

    PASS  slack        39 of 39 items passed, 256 s
    PASS  frozen       6 of 6 items passed, 412 s
    PASS  lvs          11 of 11 items passed, 1106 s
    PASS  drc          3 of 3 items passed, 5422 s
    FAIL  electrical   18 of 19 items passed, 254 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[0], scan_in[3], scan_in[4], scan_in[5], scan_in[6] and 1 more
    FAIL  clocks       11 of 13 items passed, 489 s
            fail slew/func/typ_1p20V_25C: 217.84 ps (at most 150), g_lane[1].u_lane.s6_word[14]$_DFF_PN0_/CLK; 1 of 6835 pins over
    figures: ... cell_area_um2=9.4668e+05 ... power_mw=111.11 period_ns=8.333 setup_slack_ns=0.010001 hold_slack_ns=0.023464 ...
    SIGNOFF FAIL prd_eco (not signed off): 24 passed; failed: gatesim, size, equiv, clocks, electrical, record; not applicable: lock, rebuilt, levels, faults

Setup at slow is +0.010 ns on a tone macro's read path, hold +0.054 ns in
func and +0.023 ns in shift at fast. The frozen outline, pins, pin order,
ports, logic and clock tree hold against the swapped base, and placement,
macros, routing, antenna, parasitics, grid, power, ir, lvs and drc pass with
the updated views. port_buffers and the clock pin's slew are run 34's own
misses (runs/final_8.rst), which run 35's base no longer has. size, equiv
and gatesim read the base's synthesized netlist, whose 12 delay gates and
55 sg13g2_mux2_1 the updated Liberty does not model; with the netlist
swapped by eco/swap_netlist.py (commit ddaa0cf) ``--only size`` and
``--only equiv`` pass, and ``--only gatesim`` passes 24 of 24 items. record
has no row for prd_eco yet.

The project's checks on the ECO database (``make checks CHECK_VARIANT=eco``)::

    PASS core_clk_slow: insertion 1.941 ns (limit 2.7), skew 0.543 ns (limit 0.6), registers and macro pins
    PASS core_clk_fast: insertion 1.064 ns (limit 2.7), skew 0.364 ns (limit 0.6), registers and macro pins
    PASS hold_area: 637 hold buffers, 5779 um2 of 946676 um2 of cells (0.61%, limit 8%)
    PASS tm2_wide_space: no line wider than 5.0 um within 5.0 um of another over 50.0 um
    FAIL chain 0 shift: 96 of 201 bits wrong
    FAIL chain 5 shift: 94 of 200 bits wrong

The outline, density and pin checks pass; the chain-order and shift
failures are run 34's (runs/final_8.rst). ``make eco-checks-selftest``
failed every check on both bad cases. ``make views`` built and checked all
13 views from this database in 2 min 48 s (doc/integration.rst).
