==============================================
Patchouli-PRD preamble detector: integration
==============================================

The payload top places ``prd`` as one hard macro of 2,165.28 x 1,564.92 um
(Patchouli-PRD preamble detector: plan, RTL freeze). The block is delivered
from its ECO database, on which the late kit update has been applied, so
the top reads its views with the updated kit. That kit has no delay gates
and no sg13g2_mux2_1, and its wires carry 8% more capacitance
(Patchouli-PRD preamble detector: ECO, Kit update). The base layout is
delivered as well, for reference.

This document describes release 1.2. Its views are written by ``make
views`` from the ECO database of run 52, ``make signoff`` of commit 6c849b5
(runs/handoff_2.rst), and both of its databases are signed off. Every check
of eco/views_check.py passed on them except the two antenna rules of
Antennas, which seven pins break and signoff/pending lists; the check
therefore wrote no manifest, and the top must protect those seven pins
itself. Figures marked "run 45" or "run 46" are release 1.1's, from the
ECO database of run 45 (the kit update with power recovery on run 43's
base, which release 1.1's sign-off, run 46, rebuilt byte for byte;
runs/power_3.rst). Release 1.2 changes the port cells, the reset trees and
the clock tree's balancing branches, so its insertion delays,
clock-to-output times and antenna figures differ from release 1.1's where
the sections below give both. Figures marked "run 23" were measured on
views of run 23's base database, an earlier layout of the same outline and
pins, with the updated Liberty and extraction rules.

Views
=====

``make views`` writes the views into build/views. Each timing view is
written in an openroad session of its own with a single corner and mode
loaded.
eco/views_check.py then reads every view back against the database and
writes build/views/manifest.json, which lists each file with its corner or
mode and its kit. The manifest is written only when every check passes.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner or mode
     - Kit
   * - prd_base.gds
     - layout of the base database
     -
     - installed
   * - prd_eco.gds
     - layout of the ECO database
     -
     - updated
   * - prd.lef
     - abstract with signal and supply pins, the antenna figures of the
       signal pins, and obstructions
     -
     - updated
   * - prd.v
     - netlist without fill cells
     -
     - updated
   * - prd_pg.v
     - the same netlist with VDD and VSS on every cell, for LVS at the top
     -
     - updated
   * - prd_slow.lib, prd_typ.lib, prd_fast.lib
     - timing model (cell ``prd``, library ``prd_CORNER``)
     - slow, typical, fast; mode ``func``
     - updated
   * - prd_shift_slow.lib, prd_shift_typ.lib, prd_shift_fast.lib
     - timing model (cell ``prd``, library ``prd_shift_CORNER``)
     - slow, typical, fast; mode ``shift``
     - updated
   * - prd_slow.spef, prd_typ.spef, prd_fast.spef
     - parasitics of every routed signal net
     - slow, typical, fast
     - updated
   * - prd_func.sdc, prd_shift.sdc
     - constraints of each mode on this netlist
     - ``func``, ``shift``
     - updated

The SRAM macros are the kit's own views in both layouts, since the update
leaves them unchanged.

.. list-table:: Corners of the timing model and parasitics
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
     - Capacitance of the nominal extraction
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - x 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - x 1.00
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - x 0.88

The layout is extracted once with the updated OpenRCX rules, which are
nominal, and the slow and fast views scale every capacitance as sign-off
does. On run 23 the typical extraction holds 56,576 nets and 584.4 pF,
exactly 1.08 times the base run's own extraction. On run 45 it holds 54,679
nets and 610.4 pF (683.6 pF slow, 537.1 pF fast), and ``m_axis_tvalid``
leaves 2.337 ns (slow), 1.454 ns (typical) and 0.952 ns (fast) after
core_clk (release 1.0, ECO 3: 54,453 nets, 600.0 pF; 1.913, 1.246 and
0.872 ns).

Pins
====

Signal pins sit on the die edge, 0.20 x 0.72 um on Metal2 (south) and
0.72 x 0.20 um on Metal3 (west and east). The ECO keeps every pin and its
order (Patchouli-PRD preamble detector: ECO, Sign-off), so the positions
below, measured on run 23, hold for the release.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Side
     - Position along the edge (um)
     - Clock
     - Budget
   * - Ingress
     - ``s_axis_tdata[63:0]``, ``s_axis_tuser[1:0]``, ``s_axis_tvalid``,
       ``s_axis_tlast`` in, ``s_axis_tready`` out
     - west
     - y 769.86 to 982.38
     - fe_clk
     - input 14.0 ns, ``s_axis_tready`` output 14.0 ns
   * - Report
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast`` out,
       ``m_axis_tready`` in
     - east
     - y 651.42 to 1,173.06
     - core_clk
     - output 4.2 ns, ``m_axis_tready`` input 3.3 ns
   * - Clocks
     - ``core_clk``, ``fe_clk``
     - south
     - x 1,114.08 and 194.40
     -
     -
   * - Resets
     - ``core_rst_n``, ``fe_rst_n``
     - south
     - x 860.64 and 859.68
     - asynchronous
     - 8.0 ns bound
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - x 854.88 to 1,092.96
     - shift
     - 10.0 ns in and out, ``shift`` mode only
   * - Supply
     - ``VDD``, ``VSS``
     - TopMetal2, over the whole block
     -
     -
     -

The budgets are those of the interface description (Patchouli-PRD
interface, Ports). They count from the mean clock arrival at the block's
registers, with minimum delays of 0.

The abstract obstructs Metal1 to TopMetal1 over the whole block. On
TopMetal2 it obstructs nothing beyond the supply pins, because the block
has no other shape there.

Antennas
========

Every signal pin of prd.lef carries the antenna figures of its net inside
the block, in the LEF 5.8 statements of the kit's single antenna model
(OXIDE1):

.. list-table::
   :header-rows: 1

   * - Statement
     - Pins
     - Figure (um2)
   * - ``ANTENNAGATEAREA``, after ``ANTENNAMODEL OXIDE1``
     - inputs
     - sum of the gate areas of the cell inputs on the pin's net
   * - ``ANTENNADIFFAREA ... LAYER``
     - outputs, and inputs whose net holds an antenna diode
     - diffusion that the net joins to the pin with that layer and the
       layers below it made, one entry for each routing layer from Metal1
       to TopMetal2
   * - ``ANTENNAPARTIALMETALAREA ... LAYER``
     - all, for each routing layer that the net uses
     - metal of the net on that layer
   * - ``ANTENNAPARTIALCUTAREA ... LAYER``
     - all, for each via layer that the net uses
     - cut area of the net's vias on that layer

The figures are computed by eco/views_antenna.py from the routed nets of
the ECO database and the cell views that it holds (the kit's standard-cell
and SRAM LEF). The kit update removes cells but changes no antenna figure.
The metal area on a layer is the area of the union of the pin shape, the
wire segments and the via enclosures on that layer, so overlaps count
once. The cut area is the sum of the via cuts on each via layer. The gate
area names no layer, so it applies on every layer.

The diffusion area is given by layer because a port net can reach its
driver or its diode through a layer above the pin. The entry on a layer is
found by joining the shapes of the net that exist once that layer is made:
the pin shape, the wire segments and via enclosures, and the cell pins
placed with their instances. Shapes on one layer are joined where they
touch, and a via joins its two layers only from its upper layer on. The
lowest layer whose entry reaches 0.16 um2, where the kit's diode credit
starts, is the join layer of the pin. An output on Metal3 whose wire
climbs to Metal5 before it comes down to its driver therefore reads 0
through Metal4 and the driver's diffusion from Metal5 up. The script stops
with an error when the whole net leaves a cell pin apart from the pin or
joins less diffusion on TopMetal2 than its cells hold.

Rules
-----

The views check (eco/views_check.py) holds prd.lef to two rules, with the
cumulative ratio (200) and the diode threshold (0.16 um2) read from the
kit's technology LEF:

.. list-table::
   :header-rows: 1

   * - Rule
     - Pins
     - Condition
   * - 1
     - inputs without 0.16 um2 of diffusion joined at or below the pin's
       layer
     - metal summed over all layers at most 50 times the gate area, a
       quarter of the cumulative ratio
   * - 2
     - outputs
     - driver diffusion joined at or below the pin's layer

The pin's layer is the layer of its port shapes in prd.lef, Metal2 on the
south edge and Metal3 on the west and east edges. The check fails on the
first pins that break either rule and lists every one of them with its
figures, and it prints the input with the least room and the outputs
counted by pin layer and join layer. Inputs that reach no gate in the
block (``s_axis_tdata[63:60]``) carry ``ANTENNAGATEAREA 0`` and are not
held to rule 1, because no gate of the block is exposed on them. Their
metal (7.0 um2 at most on run 52) is added to the top's gates by the
top's own check.

The block is built to meet both rules with its port cells at the pins: a
diode beside every input and each output's driver at the core edge in
front of its pin (Patchouli-PRD preamble detector: plan, Port cells).

Protection at the top
---------------------

The top must run its antenna check and repair with prd.lef, and with both
rules met it needs no protection of the block's pins beyond that check.
A top gate joined to an output meets the driver's diffusion on the layer
where it reaches the pin, so it has the diode credit of the kit on every
layer that the top makes. For a pin with one driver the entry is the same
on every layer from the pin's up, so a check that reads only the largest
diffusion figure of a pin, whatever its layer, is not misled. An input
without a diode brings at most 50 times its gate area of metal, which
leaves three quarters of the ratio for the top's wire on that gate. An
input with a diode at its own layer brings the diode's credit to every
gate on the net.

.. list-table:: Antenna figures of release 1.2's abstract (run 52's ECO database)
   :header-rows: 1

   * - Figure
     - Pin
     - Value
   * - Inputs with diffusion at their own layer
     - 78 of the 79 inputs that reach a gate
     - 2.0154 um2 (one sg13g2_antennanp) or more
   * - Input without it (rule 1 broken)
     - ``fe_clk``
     - ratio 660 (619.83 um2 on a 0.9386 um2 gate), limit 50
   * - Largest gate area on an input
     - ``core_clk``
     - 1.04 um2
   * - Largest metal area
     - ``fe_clk``
     - 619.83 um2
   * - Outputs joined at their pin's layer
     - 69 of 75
     - 3 of 8 on Metal2, 66 of 67 on Metal3
   * - Outputs joined above it (rule 2 broken)
     - ``scan_out[2]``, ``[3]``, ``[4]``, ``[5]``, ``[7]``,
       ``s_axis_tready``
     - joined at Metal3 or Metal4
   * - Smallest diffusion area on an output
     - ``m_axis_tdata[62:57]``
     - 0.2992 um2 (sg13g2_tielo)
   * - Largest ratio of cut to gate area
     - ``s_axis_tuser[1]``
     - 0.85 on Via2, against 20

The seven pins that break a rule are listed in signoff/pending. Until they
are met, a top must protect them as for release 1.1: a diode beside the
top's gate on each of the six outputs wherever its own metal below the
join layer exceeds the plain ratio, and a diode beside ``fe_clk``. The
unread inputs ``s_axis_tdata[63:60]`` bring at most 7.0 um2 of metal.

The flow beyond release 1.2 keeps the port cells at their spots and routes
such pin nets again in corridors, in the base and in the ECO (Patchouli-PRD
preamble detector: plan, Port cells). The views of run 56's ECO database
met both rules: every output joins its driver at its pin's layer, and the
two inputs whose diode joins above it, ``scan_in[5]`` and ``scan_in[6]``,
stay within rule 1 (least room 32.10 on ``scan_in[5]``). Run 56's ECO is
not signed off, so these views are not a release (runs/handoff_3.rst).

Cut areas are held to no rule of the abstract. The top's check holds
them to the kit's ratio of 20 on each via layer, and the table gives the
largest ratio that the block brings.

Release 1.1's abstract gave the diffusion without a layer. Computed by
layer from its ECO database, 47 of its inputs break rule 1 (``core_clk``
at a ratio of 402, ``fe_rst_n`` at 1,206 with its diodes joined only on
Metal5) and 44 of its outputs break rule 2 (8 on Metal2 and 36 on Metal3,
joined on Metal4 or Metal5). A top built against release 1.1 must protect
those pins itself.

Clocks
======

``core_clk`` runs at 8.333 ns (120 MHz) and ``fe_clk`` at 32.552 ns
(30.72 MHz), asynchronous to each other. In the ``shift`` mode one tester
clock of 40 ns (25 MHz) drives both ports (Patchouli-PRD preamble detector:
plan, Clocks, resets and modes). The only functional crossing is inside the
block.

The block's core_clk tree is limited to 2.7 ns of insertion delay and
0.6 ns of skew over its registers and macros at the slow corner (Patchouli-PRD preamble
detector: plan, Floorplan and clocking). The report outputs come straight
from registers, and ``m_axis_tready`` feeds only register enables, so the
report path runs from the block's report registers to the MAC processor's
registers on core_clk. Because the budgets count from the block's mean clock
arrival, the top must build the MAC processor's branch from the shared root
so that its registers see core_clk at that arrival. Any difference comes out
of the 4.2 ns output budget or the 3.3 ns ready budget.

The skew target is judged by the block's clock-tree check over the clock
pins of the core_clk registers and macros, where data is launched and
captured. It takes the late arrival at each pin, with the 5% late derate, at
the slow corner with max RC. The check reads the flow's extraction, which is
at typical RC, with its capacitance scaled by 1.12 as sign-off does for that
corner. A clock gate is a node of the tree, and its enable timing is covered
by sign-off's gating checks, so the gates' clock pins are not counted in the
target.

.. list-table:: Clock figures at the slow corner with max RC (ns; release 1.1: run 46, release 1.2: run 52)
   :header-rows: 1

   * - Figure
     - Clock pins
     - Arrivals
     - 1.1 base
     - 1.1 ECO
     - 1.2 base
     - 1.2 ECO
   * - Insertion delay target (at most 2.7)
     - core_clk registers and macros (6,322)
     - latest late arrival
     - 2.115
     - 2.178
     - 2.201
     - 2.275
   * - Skew target (at most 0.6)
     - core_clk registers and macros (6,322)
     - spread of late arrivals
     - 0.567
     - 0.577
     - 0.578
     - 0.599
   * - Every-sink figure of the check
     - core_clk registers, macros and clock gates (7,097)
     - earliest early to latest late arrival
     - 0.957
     - 0.983
     - 1.031
     - 1.068
   * - fe_clk spread, not a target
     - fe_clk registers (523)
     - spread of late arrivals
     - 0.816
     - 0.852
     - 0.808
     - 0.843
   * - Sign-off's ``clock_skew_ns``
     - registers of core_clk and fe_clk together (6,835)
     - spread of arrivals without derate
     - 1.007
     - 1.049
     - 1.084
     - 1.128

Sign-off's figure spans both trees. On release 1.1 its earliest pin is an
fe_clk FIFO register (``u_ingress.g_entry[6].word[0]`` on the base and
``u_ingress.g_entry[2].word[6]`` on the ECO, at 1.008 and 1.025 ns), and
its latest is the core_clk tone read-data register
``u_tone_buffer.read_data[108]`` (2.015 and 2.075 ns). It therefore gives
the offset between the two trees, which are asynchronous in ``func``, and
not the skew of either. Over the core_clk registers alone the same arrivals
spread 0.459 and 0.473 ns. In ``shift`` one tester clock drives both ports,
and the paths between the two trees are timed by sign-off's setup and hold
checks in that mode. On release 1.0's databases the same definition gives
sign-off's 0.773 and 0.802 ns, while the skew target read 0.455 and
0.461 ns. On release 1.2's databases (run 52) the check's report mode
(``CHECK_REPORT=skew``) gives sign-off's 1.084 and 1.128 ns on the same
set, from the fe_clk FIFO register ``u_ingress.g_entry[2].word[61]`` (1.012
and 1.039 ns) to the core_clk register ``g_lane[1].u_lane.s7_q_cross[12]``
(2.096 and 2.167 ns), which hangs on a useful-skew branch; over the core_clk
registers alone those arrivals spread 0.527 and 0.554 ns.

Run 46's own checks read the typical extraction at both corners and gave
0.548 and 0.556 ns of skew, with insertion delays of 2.036 and 2.093 ns.
The figures in the table come from the check as it now stands, on the same
databases, and equal those on sign-off's extracted parasitics. At the fast
corner with min RC the target's pins spread 0.227 and 0.229 ns.

Each clock-gate copy sits one buffer above its cluster, so the gates' clock
pins arrive at 1.280 to 1.590 ns on the base and 1.321 to 1.644 ns on the
ECO. That is up to 0.36 ns ahead of the earliest register (1.634 and
1.682 ns), and it is the main reason why the every-sink figure exceeds the
target's.

The timing model gives the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` on both clock pins, which the top's clock tree
builder reads to balance its sinks against the block. Its clock-to-output
arcs and input checks count from the clock pins, so they already hold the
block's insertion delay.

.. list-table:: Timing model of run 52 (ns, outputs at 20 fF; eco/model_table.py)
   :header-rows: 1

   * - Figure
     - slow
     - typ
     - fast
   * - core_clk insertion delay, earliest to latest sink
     - 1.42 to 2.05
     - 0.91 to 1.29
     - 0.61 to 0.89
   * - fe_clk insertion delay, earliest to latest sink
     - 0.83 to 1.69
     - 0.54 to 1.09
     - 0.37 to 0.75
   * - Report outputs, clock-to-output from core_clk
     - 2.10 to 3.62
     - 1.34 to 2.21
     - 0.90 to 1.39
   * - ``m_axis_tready`` setup and hold against core_clk
     - 2.06, 1.06
     - 1.11, 0.63
     - 0.63, 0.39
   * - ``s_axis_tready``, clock-to-output from fe_clk
     - 3.21 to 3.26
     - 2.00 to 2.03
     - 1.32 to 1.34
   * - Ingress inputs, worst setup and hold against fe_clk
     - 3.24, 0.50
     - 1.85, 0.33
     - 1.09, 0.23

Resets
======

``core_rst_n`` and ``fe_rst_n`` are active low. They assert asynchronously
and are released through synchronizers inside the block, so the top needs no
synchronizer of its own. The minimum assertion is 2 core_clk periods
(16.7 ns) for ``core_rst_n`` and 1 fe_clk period (32.6 ns) for ``fe_rst_n``,
and each keeps its own minimum when both are asserted together
(Patchouli-PRD preamble detector: plan, Minimum reset lengths). What each
reset does at the ports is given in Patchouli-PRD interface, Resets at the
ports. In ``test_mode`` the synchronizers are bypassed and the reset ports
drive the registers directly.

The model gives each reset port a setup check against the clocks that it
releases and no hold check, since both constraint files cut hold from the
reset ports.

Inside the block each synchronized reset reaches its registers through a
buffer tree of its own (Patchouli-PRD preamble detector: plan, Reset
trees). In the functional mode the core reset is released at every core_clk
register within one period, so all rising-edge registers leave reset on the
same edge, and the falling-edge registers at the macro inputs half a period
later. In ``test_mode`` each reset port drives its trees through the
synchronizer's bypass, and the registers see the port's edge within the
8.0 ns bound that both constraint files put on the reset ports.

.. list-table:: Reset release on the base database (release 1.1: run 46; release 1.2: run 52)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ``rst_n`` released at the core_clk registers after the core_clk edge
       at the port (``func``, slow)
     - 4.72 to 7.70 ns
     - 4.44 to 6.24 ns
   * - Recovery slack of that release
     - 1.71 ns
     - 3.23 ns
   * - ``core_rst_n`` to the last core_clk register (``shift``, slow)
     - 5.51 ns
     - 4.86 ns
   * - ``fe_rst_n`` to the last fe_clk register (``shift``, slow)
     - 1.13 ns
     - 1.69 ns

On the ECO database of release 1.2 the same figures are 4.58 to 6.49 ns,
3.05 ns, 5.10 ns and 1.75 ns.

Supply
======

``VDD`` and ``VSS`` are pins on TopMetal2, the block's top layer. Each has
30 horizontal straps 4 um wide at a pitch of 50.4 um, from x = 10.24 to
2,155.04 um, with the VSS straps 25.2 um below the VDD straps (the lowest
VDD strap at y = 66.04 um, the lowest VSS strap at y = 40.84 um). Each also
has two segments 5 um wide of the block's ring in the die margin. The top
joins them on TopMetal2, by straps that overlap the pin straps or by wires
from its own grid to the strap ends. TopMetal2 lines wider than 5 um must
keep 5 um from any line that they run beside for more than 50 um, the
block's straps included (the kit's TM2.bR).

The specification's limit for static IR drop is 3% per rail. Sign-off
measures the block's own drop with the block fed at its TopMetal2 pins, so
the drop of the top's grid to those pins adds to it, and the chip's budget
must cover both. Run 46's sign-off of the ECO database read 0.074%
(0.885 mV) at 96.8 mW of workload power (release 1.0: 0.063% at 108.1 mW;
run 23: 0.077% at 130.6 mW).

Scan
====

The block has full scan in eight chains of sg13g2_sdfrbpq_1. Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold core_clk
registers and chain 7 holds the fe_clk registers (Patchouli-PRD preamble detector:
plan, Scan and test). The block holds 6,835 scan flops (run 45). The tester shifts at
25 MHz with ``test_mode`` held at 1 and ``scan_en`` high, and drives one
shift clock into both clock ports. ``scan_en`` also stops the SRAM enables
and holds the clock gates open.

The ``shift`` models (prd_shift_slow.lib, prd_shift_typ.lib and
prd_shift_fast.lib) time the tester's side of the chains at the 40 ns shift
clock. Each ``scan_in[i]`` has setup and hold checks to the first register
of chain ``i``, and each ``scan_out[i]`` has a clock-to-output arc from the
last register of its chain. ``scan_en`` has setup and hold checks to every
scan-enable pin, the SRAM enable gating and the clock gates' test enables.
Chains 0 to 6 are timed against ``core_clk``, chain 7 against ``fe_clk``,
and ``scan_en`` against both. The first registers of chains 0, 4, 5 and 6
capture on the falling edge, so their ``scan_in`` checks are against the
falling edge of ``core_clk``.

``test_mode`` has no arc in either model, because both modes hold it by
case analysis. It is a static pin, which the top must hold at 1 for the
whole of a test and at 0 outside it.

OpenSTA gives every arc of a clock to each port that the clock enters at,
so a model written with the single shift clock of constraints/shift.sdc
would time every chain from both clock pins. The model sessions therefore
define the tester clock once on each clock port, with the same 40 ns
waveform, and each clock pin carries the insertion delay and arcs of its
own registers. The top must drive both pins from the one tester clock, as
prd_shift.sdc does.

.. list-table:: Shift-mode timing model of run 52 (ns, outputs at 20 fF; eco/model_table.py)
   :header-rows: 1

   * - Figure
     - slow
     - typ
     - fast
   * - ``scan_in``, worst setup and hold
     - -0.28, 1.21
     - -0.22, 0.81
     - -0.16, 0.57
   * - ``scan_en``, worst setup and hold
     - 7.09, -0.25
     - 3.99, -0.04
     - 2.23, 0.03
   * - ``scan_out``, clock-to-output
     - 2.12 to 3.61
     - 1.31 to 2.22
     - 0.86 to 1.44

Timing model
============

The ``func`` models are written from constraints/func.sdc and the ``shift``
models from constraints/shift.sdc, each without its set_driving_cell and
set_load commands. A driving cell on a clock port is counted into every arc
(66 ps more core_clk insertion at typical on run 23), and the 20 fF load
added 23 to 43 ps to the delays of the output arcs, which the top's own
load would then count a second time. The output tables are indexed by the
load that the top presents.

In the ``func`` models ``test_mode``, ``scan_en`` and ``scan_in`` have no
arcs, since that mode holds them by case analysis. The ``shift`` models
time ``scan_en``, ``scan_in`` and ``scan_out`` (see Scan).

The models leave out:

- On-chip variation. A model written without the 5% derates is identical,
  so the top applies its own derates and clock uncertainty.
- Crosstalk. The parasitics hold coupling capacitance, but the model was
  timed without its effect on delay.
- Paths inside the block. Those were signed off with the block and appear
  only as the constraints in prd_func.sdc and prd_shift.sdc. Each
  clock-to-output arc holds the latest arrival over the port's paths, so the
  fast model is the one to use for hold at the top, and flat timing with
  prd.v and the SPEF is the check for hold on the report and ingress paths.

The constraint files are written by OpenSTA after each mode's constraints
have been read on the database with the extracted parasitics of the slow
and fast corners. Every pin pattern is resolved to this netlist, and each
port delay names the register nearest the mean clock arrival as its
reference pin, so the files read without the sign-off helper that the
source constraints use. They keep the port drivers and loads of the
block's own sign-off, which the top replaces with its own. The reasons for
the exceptions are given in constraints/func.sdc and constraints/shift.sdc.

Checks of the views
===================

eco/views_check.py compares the views with figures that the abstract's
sessions read from the database:

.. list-table::
   :header-rows: 1

   * - View
     - Passes when
   * - layout
     - each GDS is byte for byte the flow's own
   * - abstract
     - the size is the die's, every port has a pin with its direction and
       use, VDD and VSS have shapes on TopMetal2 alone, and the obstructions
       cover the core on Metal1 to TopMetal1 and on no other layer
   * - antenna figures
     - every input pin has ANTENNAGATEAREA under the OXIDE1 model, every
       output pin and every pin whose net holds a diode has
       ANTENNADIFFAREA, every pin has ANTENNAPARTIALMETALAREA on each
       routing layer and ANTENNAPARTIALCUTAREA on each via layer that its
       net uses, and each figure is the database's within the rounding to
       four decimals
   * - timing model, ``func``
     - the nominal voltage is the corner's, every report output has a
       clock-to-output arc from core_clk, every ingress input has setup and
       hold checks against fe_clk (the ports that signoff/prd.toml lists as
       constant or unread aside), and the ``m_axis_tvalid`` clock-to-output
       rises strictly from fast to typical to slow
   * - timing model, ``shift``
     - the nominal voltage is the corner's, every ``scan_in`` has setup and
       hold checks and every ``scan_out`` a clock-to-output arc against the
       clock pin of its chain and no other, ``scan_en`` has setup and hold
       checks against both clock pins, and the ``scan_out[0]``
       clock-to-output rises strictly from fast to typical to slow
   * - parasitics
     - each corner holds every routed signal net, with 1.12 and 0.88 times
       the typical capacitance at slow and fast
   * - netlists
     - module ``prd`` has the database's ports, with VDD and VSS in prd_pg.v
   * - constraints
     - each mode creates its own clocks and sources no other file

A check whose input is missing or can't be read fails. ``make
views-selftest`` runs the check on the small bad views in
tests/cases/views_bad, and once more without the figures of the database.
The bad views lack the VSS pin, obstruct TopMetal2, leave the antenna
figures off ``s_axis_tvalid``, give ``m_axis_tvalid`` a wrong diffusion
area, give the fast ``func`` model the slow clock-to-output, time
``scan_out[0]`` from both clock pins in the typical ``shift`` model, drop
the hold check of ``scan_in[0]`` from the fast ``shift`` model and drop a
net from the fast SPEF. The self-test passes only when every planted fault
is reported and no manifest is written.
