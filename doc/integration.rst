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

Figures marked "ECO 3" were measured on views written by ``make views``
from the ECO database of ECO 3, the kit update on run 38's base, whose base
database is identical to run 41's (runs/eco_3.rst); every check of
eco/views_check.py passed on them. Figures marked "run 23" were measured on
views of run 23's base database, an earlier layout of the same outline and
pins, with the updated Liberty and extraction rules.

Views
=====

``make views`` writes the views into build/views. Each timing view is
written in an openroad session of its own with a single corner loaded.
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
     - abstract with signal and supply pins and obstructions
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
exactly 1.08 times the base run's own extraction. On ECO 3 it holds 54,453
nets and 600.0 pF (672.0 pF slow, 528.0 pF fast), and ``m_axis_tvalid``
leaves 1.913 ns (slow), 1.246 ns (typical) and 0.872 ns (fast) after
core_clk.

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
has no other shape there. The abstract carries no antenna data, so nets
that cross the block's edge must be protected at the top (for instance by
an sg13g2_antennanp beside each block input and beside each gate that a
block output drives).

Clocks
======

``core_clk`` runs at 8.333 ns (120 MHz) and ``fe_clk`` at 32.552 ns
(30.72 MHz), asynchronous to each other. In the ``shift`` mode one tester
clock of 40 ns (25 MHz) drives both ports (Patchouli-PRD preamble detector:
plan, Clocks, resets and modes). The only functional crossing is inside the
block.

The block's core_clk tree is limited to 2.7 ns of insertion delay and
0.6 ns of skew over every sink at the slow corner (Patchouli-PRD preamble
detector: plan, Floorplan and clocking). The report outputs come straight
from registers, and ``m_axis_tready`` feeds only register enables, so the
report path runs from the block's report registers to the MAC processor's
registers on core_clk. Because the budgets count from the block's mean clock
arrival, the top must build the MAC processor's branch from the shared root
so that its registers see core_clk at that arrival. Any difference comes out
of the 4.2 ns output budget or the 3.3 ns ready budget.

The timing model gives the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` on both clock pins, which the top's clock tree
builder reads to balance its sinks against the block. Its clock-to-output
arcs and input checks count from the clock pins, so they already hold the
block's insertion delay.

.. list-table:: Timing model of ECO 3 (ns, outputs at 20 fF; eco/model_table.py)
   :header-rows: 1

   * - Figure
     - slow
     - typ
     - fast
   * - core_clk insertion delay, earliest to latest sink
     - 1.16 to 1.66
     - 0.78 to 1.12
     - 0.55 to 0.81
   * - fe_clk insertion delay, earliest to latest sink
     - 0.76 to 1.33
     - 0.51 to 0.91
     - 0.36 to 0.64
   * - Report outputs, clock-to-output from core_clk
     - 1.75 to 3.51
     - 1.15 to 2.16
     - 0.81 to 1.38
   * - ``m_axis_tready`` setup and hold against core_clk
     - 2.14, 0.76
     - 1.15, 0.49
     - 0.64, 0.35
   * - ``s_axis_tready``, clock-to-output from fe_clk
     - 2.71 to 2.76
     - 1.73 to 1.75
     - 1.17 to 1.19
   * - Ingress inputs, worst setup and hold against fe_clk
     - 2.90, 0.39
     - 1.64, 0.27
     - 0.96, 0.21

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
must cover both. Run 23's sign-off read 0.077% (0.92 mV) at 130.6 mW of
workload power.

Scan
====

The block has full scan in eight chains of sg13g2_sdfrbp_1. Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold core_clk
registers and chain 7 holds the fe_clk registers (Patchouli-PRD preamble detector:
plan, Scan and test). The block holds 6,835 scan flops (ECO 3). The tester shifts at
25 MHz with ``test_mode`` held at 1 and ``scan_en`` high, and drives one
shift clock into both clock ports. ``scan_en`` also stops the SRAM enables
and holds the clock gates open.

Timing model
============

The model is written for the ``func`` mode, from constraints/func.sdc without
its set_driving_cell and set_load commands. A driving cell on a clock port
is counted into every arc (66 ps more core_clk insertion at typical on
run 23), and the 20 fF load added 23 to 43 ps to the delays of the output
arcs, which the top's own load would then count a second time. The output
tables are indexed by the load that the top presents.

The model leaves out:

- The ``shift`` mode. ``test_mode``, ``scan_en`` and ``scan_in`` have no
  arcs, since ``func`` holds them by case analysis, so shift timing at the
  top uses the budgets of prd_shift.sdc.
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
session reads from the database:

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
   * - timing model
     - the nominal voltage is the corner's, every report output has a
       clock-to-output arc from core_clk, every ingress input has setup and
       hold checks against fe_clk (the ports that signoff/prd.toml lists as
       constant or unread aside), and the ``m_axis_tvalid`` clock-to-output
       rises strictly from fast to typical to slow
   * - parasitics
     - each corner holds every routed signal net, with 1.12 and 0.88 times
       the typical capacitance at slow and fast
   * - netlists
     - module ``prd`` has the database's ports, with VDD and VSS in prd_pg.v
   * - constraints
     - each mode creates its own clocks and sources no other file

A check whose input is missing or can't be read fails. ``make
views-selftest`` runs the check on the small bad views in
tests/cases/views_bad, which lack the VSS pin, obstruct TopMetal2, give the
fast model the slow clock-to-output and drop a net from the fast SPEF, and
once more without the figures of the database. It passes only when every
planted fault is reported and no manifest is written.
