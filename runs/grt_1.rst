Runs 18 to 22 and 24 to 27: causes of run 16's misses, judged at global route
==============================================================================

Run 16 missed setup at slow by 0.713 ns after routing, with 36 slew and 16
capacitance pins over their limits, and its clock tree read 0.703 ns of skew
at slow against the 0.6 ns target. Runs 18 to 22 each tried one cause and
were stopped at global route. Runs 18 to 20 started from run 16's placement
or floorplan, runs 21 and 22 from synthesis. All ran at four threads beside
other work, so their figures repeat at four threads only. Timing is the slow
corner on global-route parasitics (scripts/stage_report.tcl), and insertion
delay and skew are scripts/check_clock_tree.tcl's on placement parasitics.
Run 16 read on the same basis gives +0.398 ns of setup and 0.567 ns of skew
at this stage.

Where the lanes lie
-------------------

runs/lanes_16.png (``make lane-image`` on run 16's placement) draws each
unit in its own colour. Lanes 0 (red) and 2 (blue) lie beside their
accumulator macros. Lane 1 (green) does not: its read-word registers
(s6_word) sit at its macro's pins on the south edge, but the placer pulled
its squarers and score stages (s7, s8) north across the macro towards the
selector (orange). The worst path of run 16 (s6_word to s7_i_high) runs
round the macro.

Run 18: useful skew bounded by the skew target
----------------------------------------------

Useful skew may no longer move a register later than the earliest sink plus
0.4 ns. It chose 147 registers on 59 leaf nets (run 16: 174 on 71) and
global route read +0.327 ns, skew 0.547 ns.

Run 19: leaf clusters bounded to 100 um
---------------------------------------

CTS_CLUSTER_DIAMETER = 100 on top of run 18, against the clock-pin slew of
run 16's one far sink. Insertion grew to 2.424 ns and skew to 0.581 ns, so
the bound was dropped.

Run 20: lane fences
-------------------

Each lane's accumulator half (s6 to the score) was put in an exclusive
region in the channel that its macro's pins face, lanes 0 and 1 in C3 (51%
full) and lane 2 in C4 (44%), for global placement only. The placer stopped
in its first placement::

    [INFO GPL-0017] Fixed instances area:       1069392.845 um^2
    [INFO GPL-0019] Utilization:                   -17.357 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

It counts the fixed area of the whole core into each region, so with macros
every region reads a negative utilization. Fences were dropped; the lanes
are left to the placer.

Run 21: drivers sized for routed loads
--------------------------------------

Repair before routing keeps slew and capacitance 20% under their limits
(CAP_MARGIN, SLEW_MARGIN) and sg13g2_buf_1 is not used (DONT_USE_CELLS),
from synthesis on. The first attempt stopped in global routing::

    [ERROR GRT-0183] Net clknet_0_u_report.fetch_clk_split5: heap underflow during 3D maze routing.

on a clock net that carried one of the tree builder's double-spacing rules.
With those rules taken off every clock net but the trunk's (1,622 nets; 49
trunk nets keep double width and spacing) it routed. Drive-1 buffers fell
from 5,401 to 5 and drive-2 rose from 278 to 5,581; cell area grew by 1.6%.
Setup read +0.308 ns, but skew 0.623 ns: the new tree ran from 1.84 to
2.47 ns with 98% of the registers between 1.96 and 2.35 ns, so a few early
leaves set it.

Run 22: skew balancing
----------------------

Every register earlier than the latest less 0.5 ns got a later branch before
useful skew (9 registers, 3 leaf nets). Skew fell to 0.579 ns and setup rose
to +0.384 ns. Leaves 20 to 80 ps short of the floor were left alone, so the
committed flow balances to the latest less 0.45 ns and moves any register
short of it by 20 ps or more.

.. list-table:: At global route, slow corner
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Insertion
     - Skew
     - Cells
     - Cell area
     - Delay gates
   * - 16
     - +0.398 ns
     - -0.068 ns
     - 2.382 ns
     - 0.567 ns
     - 56,128
     - 1,016,382 um2
     - 703
   * - 18
     - +0.327 ns
     - -0.053 ns
     - 2.362 ns
     - 0.547 ns
     - 56,060
     - 1,016,387 um2
     - 674
   * - 19
     - +0.352 ns
     - -0.068 ns
     - 2.424 ns
     - 0.581 ns
     - 55,979
     - 1,014,638 um2
     - 664
   * - 21
     - +0.308 ns
     - +0.019 ns
     - 2.467 ns
     - 0.623 ns
     - 56,137
     - 1,032,259 um2
     - 680
   * - 22
     - +0.384 ns
     - -0.005 ns
     - 2.449 ns
     - 0.579 ns
     - 56,183
     - 1,031,987 um2
     - 714

Setup at global route does not separate these runs: the loads that the
sizing change aims at appear only after detailed routing. Global routing had
no overflow in any run. The hold figures are the slow corner's, before the
fast corner's repair is judged.

Runs 24 to 26: scan order and the skew bound
--------------------------------------------

Run 23 (runs/final_7.rst) is the flow of runs 22 with a 0.45 ns balancing
floor, from a clean checkout. At its global route the skew read 0.603 ns:
the useful-skew branches, built to at most 2.39 ns, came out at 2.45 to
2.52 ns once repair and legalization had moved their buffers. Runs 24 to 26
start from run 23's placement, at four threads.

In run 16 every scan link with hold cells (566) joined flops on different
leaf nets, the capture clock later than the launch clock by 54 ps at the
median (fast corner); no link within one leaf net had one. Run 24 stitches
the chains again once the tree is built (flow/scan_reorder.tcl): links
across leaf nets fell from 5,422 to 2,479, delay gates at global route from
705 to 273, and hold endpoints before the tree's repair from 993 to 597.
Scan wiring adds 5.5% of wire length (4,229 to 4,463 mm) and 1.7 points of
routing usage, without overflow.

Run 25 keeps useful skew 0.15 ns below the latest register (the floor plus
0.3 ns), and run 26 balances the falling-edge registers too, whose insertion
counts from the falling edge. Skew fell to 0.571 and 0.515 ns; setup gave up
the part that useful skew had bought.

.. list-table:: At global route, slow corner, from run 23's placement
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Insertion
     - Skew
     - Cells
     - Delay gates
     - Wire length
   * - 23 (eight threads)
     - +0.394 ns
     - +0.053 ns
     - 2.517 ns
     - 0.603 ns
     - 56,249
     - 705
     - 4,229 mm
   * - 24
     - +0.408 ns
     - +0.012 ns
     - 2.495 ns
     - 0.582 ns
     - 55,928
     - 273
     - 4,463 mm
   * - 25
     - +0.327 ns
     - +0.030 ns
     - 2.477 ns
     - 0.571 ns
     - 55,881
     - 278
     - 4,456 mm
   * - 26
     - +0.295 ns
     - +0.032 ns
     - 2.485 ns
     - 0.515 ns
     - 55,854
     - 271
     - 4,459 mm

Run 26 was then routed in detail at four threads. Its route repair read
-0.547 ns on its first extracted view and -1.396 ns after the repair (run 23:
-0.353 and -0.130 ns). The worst path (u_report.fetch[3] to next_entry[7])
runs through a fanout buffer that the route repair inserted as sg13g2_buf_1,
at fanout 8 and 341 fF with 2.145 ns of slew: the detailed routing step does
not apply the flow's don't-use list, so the repairs there used drive-1
buffers again (run 23's final layout holds 12; fanout8916 is not in run
26's global-route database). Its first ECO pass then read -0.333 ns (TNS
-6.12 ns) with no slew or capacitance miss; the run had not finished its
second pass when this record was written. flow/route_view.tcl now applies the list. Runs
24 and 25 were not routed in detail. The committed flow is run 26's, with
the falling-edge registers also recognised behind a balancing buffer (run 26
logged six of them in the useful-skew range, which changed nothing, since
none was within its ceiling).

Run 27: far clock sinks
-----------------------

Run 23's one clock pin over the slew limit at typical (156.56 ps at
u_report.window_count[0]/CLK) hung on a level-5 tree net spanning 513 x
253 um. Run 27 (run 26 plus flow/post_cts.tcl's far-sink step) gives every
register more than 150 um from its clock driver a sg13g2_buf_8 beside it:
39 registers, 37 buffers. On placement parasitics with the typical Liberty
that pin's slew went from 278 ps to under 96 ps, the worst of any clock pin.
At global route: setup +0.352 ns, hold +0.076 ns, insertion 2.469 ns, skew
0.499 ns at slow, 276 delay gates.
