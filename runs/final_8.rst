Run 34: make signoff of commit 6c4550a
======================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit 6c4550a,
the first full run of the clock tree that stops at the clock gates (runs 29
to 33, runs/grt_2.rst). It reached GDS in 1 h 24 min from an empty build
folder, and sign-off took 1 h 31 min more, 89 min of it in drc, with two
other runs sharing the cores. The ECO that ``make signoff`` starts next was
stopped, because its script had changed since (runs/eco_2.rst).

Flow
----

The route repair and the flow's two ECO passes took setup on the extracted
view from -0.144 to +0.024 ns::

    [INFO FLW-0971] route repair, round 1, func: setup -0.144, hold 0.063, tns -1.80, slew 0, cap 2
    [INFO FLW-0971] ECO pass 1, before, func: setup -0.132, hold 0.063, tns -1.57, slew 0, cap 2
    [INFO FLW-0971] ECO pass 2, before, func: setup -0.085, hold 0.063, tns -0.73, slew 0, cap 0
    [INFO FLW-0971] ECO after 2 passes, func: setup 0.024, hold 0.063, tns 0.00, slew 0, cap 0

Sign-off
--------

::

    PASS  slack        39 of 39 items passed, 296 s
    FAIL  electrical   18 of 19 items passed, 275 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[0], scan_in[3], scan_in[4], scan_in[5], scan_in[6] and 1 more
    OPEN  clocks       11 of 13 items passed, 390 s
            fail slew/func/typ_1p20V_25C: 203.27 ps (at most 150), g_lane[1].u_lane.s6_word[14]$_DFF_PN0_/CLK; 1 of 6835 pins over
    PASS  drc          3 of 3 items passed, 5338 s
    figures: ... cell_area_um2=9.4702e+05 wire_length_um=3.3626e+06 power_mw=110.32 period_ns=8.333 setup_slack_ns=0.023801 hold_slack_ns=0.060788 ...
    SIGNOFF FAIL prd (not signed off): 26 passed; failed: electrical; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other group passed: lvs, power, grid, ir, macros, equiv, gatesim,
mutants, rtl, routing, antenna, parasitics, crossings, sdc, constrained and
exceptions. The lock reads as not applicable in a clone outside the
project's folder.

Project checks
--------------

::

    PASS core_clk_slow: insertion 1.874 ns (limit 2.7), skew 0.513 ns (limit 0.6), registers and macro pins
    PASS core_clk_fast: insertion 1.019 ns (limit 2.7), skew 0.338 ns (limit 0.6), registers and macro pins
    PASS density: selector 63.9% (242730 um2 of cells in 380025 um2 of rows, 723 x 547 um), limit 70%
    FAIL chain: 0: 901 flops on core_clk, a falling-edge flop follows a rising-edge one
    FAIL chain: 5: 902 flops on core_clk, a falling-edge flop follows a rising-edge one
    PASS hold_area: 412 hold buffers, 6728 um2 of 947015 um2 of cells (0.71%, limit 8%)
    PASS tm2_wide_space: no line wider than 5.0 um within 5.0 um of another over 50.0 um
    FAIL chain 0 shift: 96 of 201 bits wrong
    FAIL chain 5 shift: 94 of 200 bits wrong
    FOURSTATE PASS

Three causes, each found in the scripts of the flow after the tree:

- port_buffers: flow/scan_reorder.tcl stitched each chain again from the
  scan_in port's own net, so its input buffer was left without a load.
  The first flop now takes the net of the old first flop's scan input
  (commit a45a7fd).
- Clock-pin slew: the gate copy of s6_word[14] stood 174 um away, across
  lane 1's accumulator, and the wire went round the macro. Gate clusters are
  now split until no macro lies within their registers' box (commit
  a45a7fd).
- Chain order: a falling-edge flop whose clock inverter sits ahead of its
  balancing buffers was taken as rising-edge, so the reordering put it after
  rising-edge flops, where it takes the new bit in the same shift cycle.
  scan_falling now traces through the balancing buffers (commit ddaa0cf; on
  run 23's placement after the tree, not yet through a full run).

.. table:: Run 23 and run 34 at sign-off (slow corner unless named)

   ==========================  ============  ============
   Figure                      Run 23        Run 34
   ==========================  ============  ============
   Setup (ns)                  +0.017        +0.024
   Hold, fast (ns)             +0.060        +0.061
   Skew, slow (ns)             0.719         0.513
   Insertion delay, slow (ns)  2.372         1.874
   Selector band density       73.4%         63.9%
   Cell area (um2)             1,036,068     947,015
   Power (mW)                  130.6         110.3
   Hold buffers                894           412
   ==========================  ============  ============

runs/final.png is run 34's final layout (``make final-image``).
