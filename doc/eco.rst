=======================================
Patchouli-PRD preamble detector: ECO
=======================================

Kit update
==========

The late kit update withdraws the delay gates (every ``sg13g2_dlygate*``
cell, in the installed kit sg13g2_dlygate4sd1_1, sd2_1 and sd3_1) and
sg13g2_mux2_1, and raises the wire capacitance of every routing layer
(Metal1 to Metal5, TopMetal1 and TopMetal2) by 8%. Resistance and the SRAM
macros are unchanged. The installed kit is never edited.
``make kit-update`` runs scripts/kit_update.py, which writes updated copies of
the views into build/kit_update/ together with manifest.json, the list of
output paths that the ECO flow and the ECO sign-off configuration read, and
report.txt, which names the cells removed from each view and gives sample
values before and after for each scaled file.

.. list-table:: Updated views
   :header-rows: 1

   * - View
     - Source
     - Change
   * - Liberty, corners slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
     - platform lib/ and kit libs.ref
     - cell groups of the withdrawn cells removed, every other byte kept
   * - cell LEF
     - platform lef/ and kit libs.ref
     - MACRO blocks of the withdrawn cells removed
   * - technology LEF
     - platform lef/ and kit libs.ref
     - CAPACITANCE CPERSQDIST and EDGECAPACITANCE of the routing layers
       times 1.08
   * - GDS
     - platform gds/ and kit libs.ref
     - withdrawn cells removed, every other cell compared shape by shape
       with the source
   * - CDL, SPICE and Verilog models
     - platform cdl/ and verilog/, kit libs.ref cdl/, spice/ and verilog/
     - subcircuits and modules of the withdrawn cells removed
   * - OpenRCX rules (flow)
     - platform rcx_patterns.rules
     - coupling and fringe columns of every capacitance table times 1.08,
       distances and resistance tables kept
   * - OpenRCX rules (sign-off)
     - kit libs.tech/librelane/openrcx
     - as the flow's rules
   * - layer parasitics
     - platform setRC.tcl and flow/layer_rc.tcl
     - every ``-capacitance`` of set_layer_rc and set_wire_rc times 1.08,
       resistance kept

Both rule files keep the name IHP_rcx_patterns.rules, because sign-off
scales its one IHP rule set to its maximum and minimum RC corners (1.12 and
0.88) only under that name. The updated rules therefore give 1.12 x 1.08 of
the base capacitance at the slow corner. The layer parasitics stop at Metal5,
because signals are routed on Metal2 to Metal5 only.

The script fails, and writes nothing, when a view is missing, when a withdrawn
cell is not found in a view, when an extraction file lacks a routing layer or
one of the tables that OpenRCX writes for it, or when a line that it must
scale can't be parsed. Every written view is read back and compared with its
source. ``make kit-update-selftest`` runs the script on the small bad kit in
tests/cases/kit_update_bad and passes only when each of its six planted
faults is reported and no other.

The ECO sign-off configuration names the updated views in one
``[[corner]]`` entry per corner (``lib`` and ``rcx``) and in ``[platform]``
(``lef``, technology LEF first, ``gds`` and ``netlist``).

ECO flow
========

The ECO applies the kit update to the base's final database
(``build/flow/results/ihp-sg13g2/prd/base/6_final.odb``) and writes its own
results as the flow's variant ``eco`` (``build/flow/results/ihp-sg13g2/prd/eco/``).
``make eco`` runs eco/eco.tcl through the flow's make (target ``run``), with
the base database and the kit update's manifest.json in ``ECO_BASE_ODB`` and
``ECO_MANIFEST``. The RTL, the constraints and the flow scripts of the base
are not changed, so ``make`` still rebuilds the base database that the ECO
starts from.

Each pass runs in an openroad session of its own and writes its database as
``5_eco_N.odb``, which the next pass reads. A second incremental global route
in one session ended in a segmentation fault on run 16's database. There are
``ECO_PASSES`` passes (four by default), and one more session measures the
result and fills it.

The first pass starts from the base:

#. The fill cells are removed, and the layout is extracted with the updated
   OpenRCX rules of the flow. This first view is extracted ahead of the swap,
   because a swapped cell's pins lie elsewhere in its new layout and its old
   wires end off them until they are routed again. Nets and pin names are the
   same on both sides of the swap.
#. Every instance of a withdrawn cell is swapped in place: the delay gates for
   sg13g2_buf_2, and sg13g2_mux2_1 for sg13g2_mux2_2, which has the same pins
   and is one site wider. sg13g2_buf_1 is on the flow's don't-use list, and
   sg13g2_buf_2 fits in a delay gate's site. The script stops if a withdrawn
   cell has no replacement. The swapped database is written as
   ``5_eco_swap.odb`` for sign-off's ``[frozen]`` table.

Every pass then takes these steps:

#. The updated Liberty of the slow and fast corners is read, with the SRAM
   views that flow/config.mk names. The withdrawn cells join the flow's
   don't-use list, and the script stops if any cell in the design has no
   timing model. Estimates of the nets that the pass changes use the updated
   layer parasitics (capacitance times 1.08).
#. The extracted view is read in the shift and func modes, as the route
   repair reads it (flow/route_view.tcl). If setup, hold, slew and
   capacitance pass in both, with slew and capacitance at least 1% under
   their limits, the pass writes the database unchanged, unless it is the
   first such pass and not the last one: that pass recovers power instead
   (below).
#. The drivers with more than 0.5 ns of output slew on the worst path to
   each failing endpoint are read on the extracted view. Once cells are
   resized, their nets carry placement estimates, which read shorter than
   the routed wires.
#. Setup is repaired to 0.05 ns in func by sizing and pin swaps alone. They
   leave the wires as they are, so the extracted view still holds after
   them.
#. Slew, capacitance and the rest of setup are repaired by buffers, as the
   flow's ECO stage repairs them (Patchouli-PRD plan, ECO after routing). An
   sg13g2_buf_4 is put at the driver of every net whose slew or capacitance
   is within 1% of its limit in either mode and of every slow driver found
   before the sizing, and
   beside every input pin with such a miss of its own on a net whose driver
   has none.
#. Hold is repaired to 0.05 ns in func and then in shift, with the cells that
   remain (buffers and sizing).
#. Cells that the pass left as they were are locked while detailed placement
   legalizes the new, resized and swapped cells, and are placed again after
   it. Macros are fixed and never move.
#. The nets of every new, moved or resized cell are routed again, together
   with every net that carries a non-default rule (Patchouli-PRD plan,
   Rerouting), and antenna violations are repaired with up to three further
   detailed routes.

Power recovery takes the drivers that the base's repairs sized for their
paths back down where the extracted view of the updated kit shows margin:

#. Every combinational cell whose worst path in func at the slow corner has
   at least 1.0 ns of setup slack goes to the next smaller drive of its
   function that the flow may use (not sg13g2_buf_1, not a withdrawn cell).
   Flops, latches, clock gates, tie cells, don't-touch cells (the reset
   tree buffers and the port diodes among them) and every driver of a clock
   net or of a don't-touch net keep their size.
#. The view is timed again from the start, and a downsized cell goes back to
   its size if a path through it has less than 0.6 ns of setup slack or if
   the net that it drives comes within 20% of a slew or capacitance limit
   (the flow's own margin), for up to four rounds.
#. The pass legalizes and routes the changed nets again as a repair pass
   does, and lists the downsized cells in ``5_eco_power.txt``; the passes
   after it judge and repair the result like any other.

Each round times the view from the start because OpenSTA's incremental
timing went wrong after many resizes on run 44's database: with the 2,132
cells sized down it read -3.48 ns of setup where timing from the start read
-0.473 ns, and with 111 of them back -3.485 ns where timing from the start
read +0.034 ns.
The reason is sign-off's instance table of run 44: the combinational cells
of drive 2 and more that have a smaller size drew 3.11 mW of the ECO's
97.30 mW (1.47 mW inside the cells), and on that database with sign-off's
parasitics the step left 2,021 of 2,132 candidates downsized with setup
and hold as before (+0.034 ns, +0.073 ns in func, +0.011 ns in shift).

The margin of 1% is there because OpenSTA counts no violation where a pin
is over its limit by less than its tolerance: on run 16's database a tone
macro's A_DOUT[1] read 64.4 fF against 64 fF both in the flow's view and in
sign-off, which failed it. On the same database, repair_design and
repair_timing with buffering took setup from -1.058 to -0.488 ns and left 51
slew and 15 capacitance pins after routing, because the buffered long nets
came back with new detours round the macros. Hold is repaired after the
buffers, since they move the arrival times that it pads. The swapped delay
gates are not counted on to hold their old delay: every pass times hold again
on the extracted view of the updated kit.

The last pass first routes again the port nets whose diode or driver
joins the pin only above the pin's layer (flow/pin_joins.py lists them), in
corridors that block the layers above the pin between the pin and its cells
(flow/pin_corridors.tcl; Patchouli-PRD preamble detector: integration,
Antennas), two rounds, since the hand-off views come from this database and
the router starts fresh in each pass. Its view and repair then take in the
nets that the corridors pushed aside. The base's fill stage does the same on
the base (flow/route_corridors.tcl). In run 56 the corridors ran in the
measuring session after the last repair, and a pushed net left one register
driving 305 fF against its 300 fF limit (runs/handoff_3.rst). The last
session measures the layout, logs the figures against
the base, places the fill cells and writes ``6_1_fill.odb``, with the base's
final SDC as ``6_1_fill.sdc``. ``make eco`` then runs the flow's own
``do-6_report`` and ``do-gds`` steps of variant ``eco``, with the views of the
kit update given on the make command line:

.. list-table:: Views of the ECO's final steps
   :header-rows: 1

   * - Variable
     - Value
   * - TECH_LEF, SC_LEF
     - updated technology and cell LEF of the platform
   * - SLOW_LIB_FILES, FAST_LIB_FILES, LIB_FILES
     - updated cell Liberty, followed by the SRAM views of flow/config.mk
   * - GDS_FILES
     - updated cell GDS, followed by the SRAM layouts of flow/config.mk
   * - LAYER_PARASITICS_FILE
     - updated flow/layer_rc.tcl
   * - RCX_RULES
     - updated OpenRCX rules of the platform
   * - NUM_CORES
     - ``ECO_CORES``, eight by default, as the base flow

The GDS merge therefore finds no withdrawn cell in its libraries, and no
instance can use one.

The logs (``build/flow/logs/ihp-sg13g2/prd/eco/5_eco_N.log``, one a session)
record the figures of the ECO:

.. list-table:: Figures in the ECO's logs
   :header-rows: 1

   * - Message
     - Content
   * - FLW-0981
     - instances swapped, for each withdrawn cell (first pass)
   * - FLW-0985
     - endpoints that the delay gates fed: scan links (scan data pins), macro
       inputs, crossings (capture registers of the ingress FIFO) and other
       registers (first pass)
   * - FLW-0971
     - setup, hold, total negative slack, slew and capacitance pins of each
       mode at the start of each session
   * - FLW-0993
     - buffers of each pass, by the reason for each (the sizing is in the
       repair's own table above it)
   * - FLW-0984
     - instances added, removed, resized and moved against the base, after
       each legalization and at the end
   * - FLW-0970
     - nets routed again in each pass
   * - FLW-0988
     - each figure of FLW-0971 before the first pass and after the last
   * - FLW-0989
     - hold buffers added, by the endpoints that they feed

Checks
======

``make eco-checks`` runs eco/checks.tcl on the ECO's final database against
the base's final database and the manifest. Fill cells are left out of both.

.. list-table:: Checks of the ECO
   :header-rows: 1

   * - Check
     - Passes when
   * - withdrawn
     - no instance uses a cell that the manifest lists as withdrawn
   * - changed
     - the instances added, removed, resized or moved, each counted once, are
       under 10% of the base's instances
   * - macros
     - every macro of the base is in the ECO database with the same cell,
       location and orientation

A check whose input is missing or can't be read fails with the words "can't
run". ``make eco-checks-selftest`` runs the checks on two bad cases in
tests/cases/eco_bad. The first plants a withdrawn delay gate, an accumulator
macro moved by 10 um and a move of one instance in eight into the ECO
database in memory. The second names a base database that does not exist and
a manifest that ends in the middle. The self-test passes only when every
check fails on both.

Sign-off
========

signoff/prd_eco.toml includes the specification's limits and holds the same
modes, macros, inserted scan, allowed structures and crossings as
signoff/prd.toml. Its ``[[corner]]`` entries name the updated Liberty and the
updated OpenRCX rules of the kit at each corner, and ``[platform]`` names the
updated LEF, GDS and CDL. Sign-off reads the synthesized netlist of the base
with the same swaps as the database (``build/flow/results/ihp-sg13g2/prd/eco/1_2_yosys.v``,
written by eco/swap_netlist.py), because the ECO changes no function and the
updated Liberty has no model of the delay gates and sg13g2_mux2_1 cells that
synthesis used (12 and 55 in run 34's netlist).

The ``[frozen]`` table keeps the outline, the pin shapes and their order, the
ports, the logic and the clock tree. Placement and the netlist are left out,
because the ECO adds buffers and resizes and moves cells. It compares the ECO
database with the swapped base (``5_eco_swap.odb``) rather than with the base
itself. Sign-off reads both netlists with the updated Liberty, which has no
model of a withdrawn cell, and against the base every delay gate and
sg13g2_mux2_1 then reads as a changed cell (3,620 logic changes on run 16's
database). The swap itself is covered by equiv, which proves the final
netlist against the synthesized one, and by the ECO's own checks.

The build folder and the kit update's folder are the variables ``flow`` and
``kit``, so a trial on another build folder runs as
``signoff run signoff/prd_eco.toml -D flow=FOLDER --out OUT``.
