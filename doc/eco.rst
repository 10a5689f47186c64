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
