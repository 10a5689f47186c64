Runs 47 to 49: port cells, reset trees and the skew figures
===========================================================

Release 1.1 (run 46) left three things of the hand-off to the top or
unexplained: inputs and outputs that a top gate would see without diffusion
at the pin's layer, resets distributed by repair_design as chains, and a
sign-off skew figure that the project's clock-tree check did not reproduce.
The RTL, the testbench, the constraints, the outline and the pins are
release 1.1's.

Release 1.1 measured
--------------------

The new checks were first run on run 46's databases.

The abstract, with the diffusion now given layer by layer
(eco/views_antenna.py), fails both antenna rules of the views check
(doc/integration.rst, Antennas)::

    FAIL antenna rule 1: 47 inputs without a diode at their pin's layer exceed a quarter of the cumulative ratio 200 (50) or lack figures, first core_clk 402.05, core_rst_n 1177.78, fe_clk 604.07
    FAIL antenna rule 2: 44 outputs join their driver's diffusion only above the pin's layer or not at all, first m_axis_tdata[10] (pin Metal3, joined at Metal4), m_axis_tdata[12] (pin Metal3, joined at Metal5), m_axis_tdata[13] (pin Metal3, joined at Metal5)

On the ECO database 13 of the 18 inputs that hold a diode of the routing's
antenna repair get no credit, because the diode joins only above the pin's
layer (``fe_rst_n`` at a ratio of 1,206, ``core_rst_n`` at 1,178). The port
buffers were placed with their logic, up to 580 um from their pins.

scripts/check_resets.tcl on the same databases, with sign-off's extracted
parasitics (slow corner, ``func``; removal at fast), fails only its
designed-tree rule, as expected:

.. list-table::
   :header-rows: 1

   * - Net
     - Buffers, depth
     - Slew
     - Release after the synchronizer's clock pin
     - Recovery (slow)
     - Removal (fast)
   * - ``rst_n``, base
     - 1,075, 11
     - 1.13 ns
     - 2.90 to 5.88 ns
     - 1.71 ns
     - 0.84 ns
   * - ``rst_n``, ECO
     - 1,075, 11
     - 1.20 ns
     - 2.90 to 6.18 ns
     - 1.40 ns
     - 0.83 ns
   * - ``rst_fall_n``, base and ECO
     - 41, 9
     - 1.13 and 1.23 ns
     - up to 4.83 and 5.41 ns
     - 2.87 and 2.29 ns
     - 0.53 ns
   * - ``fe_reset_n``, base and ECO
     - 2, 1
     - 0.19 ns
     - 0.88 to 0.90 ns
     - 31.1 ns
     - 0.33 ns

Sign-off's ``clock_skew_ns`` (1.007 ns base, 1.049 ns ECO) is the spread of
clock arrivals without derate over the clock pins of every register of both
clocks together, at the slow corner with max RC. The own script's new report
mode (``CHECK_REPORT=skew``) gives 1.007 and 1.049 ns on that set, and 0.773
and 0.802 ns on release 1.0's databases, sign-off's figures of release 1.0.
Its earliest pin is an fe_clk FIFO register and its latest the core_clk
register ``u_tone_buffer.read_data[108]``, so it measures the offset between
two asynchronous trees. The skew target covers the core_clk tree, whose
registers alone spread 0.459 and 0.473 ns on the same arrivals, so the target
stays closed. The check had another fault: it read the flow's typical
extraction at both corners. Read with the corner's capacitance factor, as
sign-off reads it, release 1.1's figures at slow are 2.115 and 0.567 ns
(base) and 2.178 and 0.577 ns (ECO) of insertion and skew, against 2.036 and
0.548, 2.093 and 0.556 ns as recorded for run 46.

Runs 47 and 48
--------------

Run 47 (expA) took run 46's placement from detailed placement with the first
port cells (buffers and diodes movable) and the sized skew branches to global
route and into detailed routing, which was stopped after its first repair
round. The skew branches came out as 99 buffers (92 sg13g2_buf_2) instead of
163 sg13g2_buf_8, and global route ended at +0.267 ns of setup (estimate)
against run 46's +0.185 ns, with no overflow. The abstract of its first
routed round still broke the rules on 10 pins::

    rule 1: core_clk 387.6 (its diode moved onto a leaf net by the tree builder), fe_clk 622.3 (its diode 254 um away, above the tone macro), s_axis_tdata[0] 60.3, s_axis_tuser[0] 58.6
    rule 2: m_axis_tdata[62] (Metal3 pin, joined at Metal4), scan_out[2], [3], [4], [6], [7] (Metal2 pins, joined at Metal3 or Metal4)

The tree builder takes every load of a clock net for a sink, so the clock
ports' diodes are now taken off while the tree is built. The diodes became
FIRM, with a hole cut in the macro keep-out where the nearest row lies under
one (``fe_clk`` and ``s_axis_tdata[63:60]``), and on the south edge the
diode of an input or the driver of an output lies under the pin's Metal2
track, with crowded cells stacked one row inwards instead of along the edge.
Port buffers stay movable: made FIRM and dont_touch, a resized buffer
overlapped its neighbour (DPL-0005) and repair_design could not buffer the
long net into an output buffer (RSZ-3006).

Run 48 (expB) added the reset trees. Its first attempt stopped in global
route's antenna repair, which could not add a diode to a dont_touch reset
net (ODB-0373), so the tree buffers rather than their nets are dont_touch::

    [INFO FLW-1012] reset tree u_core_reset_sync.g_fall.fall: 217 sinks, 40 buffers, depth 6
    [INFO FLW-1012] reset tree u_core_reset_sync.stage[1]: 6092 sinks, 901 buffers, depth 6
    [INFO FLW-1012] reset tree u_ingress.u_fe_reset_sync.stage[1]: 15 sinks, 4 buffers, depth 3
    [INFO FLW-1013] reset trees: 1118 buffers removed, 945 added (sg13g2_buf_2 873 sg13g2_buf_4 60 sg13g2_buf_16 3 sg13g2_buf_8 9)
    [INFO FLW-0981] wire sizing, after: setup 0.253 ns, tns 0.00 ns (global-route estimate)

Run 49
------

Run 49 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
c397d2b, started with an empty build folder. The base reached GDS in 68
minutes. Its route repair stopped once in repair_design, on a reset tree net
of eight tree buffers that the antenna repair had given a diode, since a net
of dont_touch buffers may not be split, and its ECO stage took the rest::

    [INFO FLW-0981] wire sizing, after: setup 0.202 ns, tns 0.00 ns (global-route estimate)
    [ERROR RSZ-3006] Failed to insert buffer before loads for net reset_tree_u_core_reset_sync_stage_1_322
    [WARNING FLW-0973] route repair, round 1: repair_design stopped: RSZ-3006
    [INFO FLW-0971] ECO pass 2, before, func: setup 0.154, hold 0.084, tns 0.00, slew 0, cap 0
    [INFO FLW-0978] ECO: the extracted view passes after 1 passes

Sign-off of the base (signoff/prd.toml) passed slack (setup +0.154 ns,
hold +0.084 ns in ``func`` and +0.004 ns in ``shift`` at fast), clocks,
electrical, routing, placement, antenna, LVS, bench, coverage and mutants.
It failed where the flow was wrong, and those are fixed in a4e1e91:

- the netlist gave each reset tree buffer and its net the same name, so
  yosys stopped on final.v (rtl, structure, crossings, equiv, power, ir,
  gatesim) and 945 tree nets read without parasitics;
- 162 supply pins of port diodes were on no net (grid), because
  global_connect leaves a dont_touch cell's pins open.

A copy of the base database with the tree nets renamed and the diodes'
supplies joined, the layout unchanged, then passed ``signoff run
signoff/prd.toml --only power,grid,parasitics,equiv,rtl``::

    PASS  grid         7 of 7 items passed, 152 s
    PASS  parasitics   3 of 3 items passed, 221 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  power        4 of 4 items passed, 821 s
    figures: power_mw=95.806

Power by group, from sign-off's instance tables (mW; the groups of
runs/power_1.rst, with the new cells apart):

.. list-table::
   :header-rows: 1

   * - Group
     - Run 46 (release 1.1)
     - Run 49, renamed copy
   * - SRAM macros
     - 38.215
     - 38.214
   * - Scan flops
     - 29.864
     - 29.791
   * - Clock tree and gate drivers
     - 11.883
     - 11.800
   * - Skew branches
     - 1.217 (163 sg13g2_buf_8)
     - 0.538 (168, sized)
   * - Clock gates
     - 2.587
     - 2.589
   * - Port buffers, diodes, reset trees
     - 0.075
     - 0.058
   * - Other logic
     - 12.704
     - 12.815
   * - Total
     - 96.546
     - 95.806

On the base, the own clock-tree check gave 2.173 ns and 0.590 ns of
insertion and skew at slow (0.895 and 0.210 ns at fast), and on the ECO
2.239 and 0.606 ns, over the limit of 0.6 ns. The ECO's latest register,
``g_lane[1].u_lane.s7_q_cross[12]``, hangs on a useful-skew branch of two
sg13g2_buf_2 that was built to 2.21 ns, while the tree's latest plain
register came at 2.110 ns; the useful-skew branches keep sg13g2_buf_8 from
f04fd48 on, and only the balancing buffers are sized.

The abstract of the base (eco/views_antenna.py on its 6_final.odb) holds 78
of the 79 inputs that reach a gate to a diode at the pin's layer. The one
left is ``fe_clk`` (ratio 655): its diode stands under the pin, but on the
net to the tree root, which the router took through a Metal3 jog. Seven
outputs still join their driver above the pin's layer: ``scan_out[2]``,
``[3]``, ``[4]``, ``[5]`` and ``[7]`` (Metal2 pins, joined at Metal3 or
Metal4, with the driver's pin under the pin's track), ``m_axis_tdata[58]``
and ``s_axis_tready`` (Metal3 pins, joined at Metal4).

scripts/check_resets.tcl on the base, with the extraction scaled to each
corner, passes every rule but the designed tree of ``rst_n``: repair_design
split two leaf nets of eight registers that the antenna repair had given a
diode, and its two fanout buffers stand outside the tree. The trees now
take seven loads a buffer (7d10691). The figures are in doc/plan.rst (Reset
trees).

The ECO on run 49's base changed 2,656 of 54,285 base instances (4.89%),
with 182 hold buffers and 2,041 cells sized down by the power recovery::

    [INFO FLW-0984] ECO against the base: 217 added, 0 removed, 2439 resized, 0 moved, 2656 of 54285 base instances changed (4.89%)

Sign-off of the ECO (signoff/prd_eco.toml) passed slack (setup +0.111 ns,
hold +0.063 ns in ``func`` and +0.050 ns in ``shift`` at fast), clocks,
electrical, routing, antenna, LVS, bench, coverage and mutants, and stopped
on the same two faults of the base (and frozen, whose netlist yosys could
not read). The renamed copy of the ECO database passed ``signoff run
signoff/prd_eco.toml --only power,grid,parasitics``::

    PASS  grid         7 of 7 items passed, 88 s
    PASS  parasitics   3 of 3 items passed, 270 s
    PASS  power        4 of 4 items passed, 837 s
    figures: power_mw=96.072

.. list-table:: Release 1.1 against run 49 (renamed copies for power)
   :header-rows: 1

   * - Figure
     - Base, run 46
     - Base, run 49
     - ECO, run 46
     - ECO, run 49
   * - Power (goals 96.6 and 97.3 mW)
     - 96.546 mW
     - 95.806 mW
     - 96.772 mW
     - 96.072 mW
   * - Setup at slow
     - +0.068 ns
     - +0.154 ns
     - +0.025 ns
     - +0.111 ns
   * - Hold at fast, ``func`` and ``shift``
     - +0.088, +0.088 ns
     - +0.084, +0.004 ns
     - +0.076, +0.013 ns
     - +0.063, +0.050 ns
   * - Insertion and skew at slow, own check at each corner's RC
     - 2.115, 0.567 ns
     - 2.173, 0.590 ns
     - 2.178, 0.577 ns
     - 2.239, 0.606 ns
   * - ``rst_n`` depth, slew, recovery slack at slow
     - 11, 1.13 ns, 1.71 ns
     - 7, 0.46 ns, 5.23 ns
     - 11, 1.20 ns, 1.40 ns
     - not measured
   * - Inputs and outputs breaking the antenna rules
     - 70 and 44
     - 1 and 7
     - 47 and 44
     - not measured

The base's hold in ``shift`` (+0.004 ns, from an fe_clk FIFO word to
``u_ingress.beat_data[16]``) is met with less margin than in release 1.1
(+0.088 ns). The own checks of make signoff (floorplan, outline, hold
buffers, TopMetal2, scan shift, four-state, eco-checks) and the views of
run 49 were not read for this record; run 49 is not a release candidate,
since its databases hold the two faults above.

Attempts on the antenna rules
-----------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Rule 1 (inputs)
     - Rule 2 (outputs)
   * - Release 1.1 (run 46)
     - 47 of 79 fail
     - 44 of 75 fail
   * - 1: port cells at the pins, movable (run 47)
     - 4 fail (``core_clk``, ``fe_clk``, two with their diodes moved)
     - 6 fail
   * - 2: diodes FIRM under the pin, drivers under the pin's track (run 49)
     - 1 fails (``fe_clk``, 655)
     - 7 fail
   * - 3: the pins' nets held to their layer by the router
     - ``fe_clk`` with a port buffer of its own: run 50 stopped at global
       route (below)
     - edge strips at full Metal2 and Metal3 capacity: the global routes of
       8 of 9 south nets climbed to Metal4, against 3 before; detailed
       routing with the layer range of the pins refuses a design whose other
       nets use Metal4 and Metal5 (DRT-0155); routed alone first with
       Metal1 and Metal2 (set_nets_to_route), the five south nets of run 49
       each took one straight Metal2 wire onto the driver's pin, but
       detailed routing then refuses a design in which other nets already
       have routes (DRT-0415)

Run 50 gave ``fe_clk`` a FIRM port buffer beside its diode, from which the
tree was built. The fe_clk delay branch of post_cts.tcl, which brings the
ungated fe_clk registers to the latency of core_clk for the shift mode,
then grew to 16 buffers without moving their arrival (1.532 ns against
1.954 ns of core_clk, 3 buffers and 1.926 ns in run 49), and global
route's hold repair stopped at -0.883 ns in shift (RSZ-3009). The port
buffer was withdrawn (7d10691). A port buffer on core_clk as well (run 50's
first try) had spread the tree's registers from 1.606 to 2.299 ns before
balancing, against 1.791 to 2.360 ns.

Run 51
------

Run 51 took run 49's synthesis and floorplan through placement, tree,
routing and the final report with main's flow of eb1f962 (the trees at
seven loads a buffer, the mended names and supplies, sized balancing
branches only). It ran no sign-off and no ECO. The route repair no longer
stopped, and the extracted view passed after one ECO pass::

    [INFO FLW-1013] reset trees: 1118 buffers removed, 1098 added (sg13g2_buf_2 1036 sg13g2_buf_16 2 sg13g2_buf_8 8 sg13g2_buf_4 52)
    [INFO FLW-0981] wire sizing, after: setup 0.192 ns, tns 0.00 ns (global-route estimate)
    [INFO FLW-0971] ECO pass 2, before, func: setup 0.235, hold 0.085, tns 0.00, slew 0, cap 0
    [INFO FLW-0971] ECO pass 2, before, shift: setup 2.812, hold 0.057, tns 0.00, slew 0, cap 0

On its 6_final.odb the clock-tree check gave 2.201 ns of insertion and
0.578 ns of skew at slow (run 49: 2.173 and 0.590 ns), and check_resets
passed every rule at slow and fast in ``func`` (``rst_n``: 1,043 buffers,
depth 7, largest slew 0.67 ns, recovery slack 4.43 ns at slow on
``rst_fall_n`` and 3.23 ns on ``rst_n``, removal slack 0.41 to 0.80 ns at
fast). The scan-shift simulation (scripts/scan_shift.py on its 6_final.v) shifted
all eight chains, 6,835 flops, with no wrong bit; run 49's could not run,
since Verilator refused the netlist's clash of net and cell names. The
abstract of its base breaks rule 1 on ``fe_clk`` alone (655) and
rule 2 on six outputs (``s_axis_tready``, ``scan_out[2]``, ``[3]``,
``[4]``, ``[5]``, ``[7]``).

Both antenna rules stay listed in signoff/pending with these figures.


Pin corridors on run 51's routed base
-------------------------------------

A fourth attempt at both rules works on the routed database, after the
repairs: flow/pin_joins.py lists the ports whose diode or driver joins the
pin only above the pin's layer (the layers that eco/views_check.py judges),
and flow/pin_corridors.tcl puts obstructions on every routing layer above
the pin's between each such pin and its cells, removes that net's wire and
routes it again (incremental global route, detailed route, antenna repair),
then takes the obstructions away. Other nets in a corridor leave it, since
the router mends their violations against the obstructions in the same
pass. Three trials on copies of run 51's 5_2_route.odb, four threads, each
detailed route about six minutes and ending with no violation:

.. list-table::
   :header-rows: 1

   * - Trial
     - Ports that join above the pin's layer
   * - run 51 as routed
     - 7: ``fe_clk`` (rule 1), ``s_axis_tready``, ``scan_out[2]``, ``[3]``,
       ``[4]``, ``[5]``, ``[7]``
   * - one round, corridors 1 um past pin and cells
     - 4: ``fe_clk``, ``scan_out[2]``, ``[5]``, ``[7]``; each left its
       corridor by less than a micron on Metal2 and climbed outside it
   * - one round, 5 um
     - 3: ``scan_in[2]``, ``scan_out[2]``, ``scan_out[6]``; six of the
       seven are met, ``scan_out[2]`` climbs above its corridor, and two
       neighbours that the router pushed out of the corridors climb
       instead
   * - second round on those three, every corridor kept
     - 2: ``scan_in[2]``, ``scan_out[2]``

The two that stay are where a port buffer does not stand under its pin's
track: a hold buffer on ``scan_in[2]``'s net (hold8861, in the first row)
pushed the buffers of ``scan_out[5]`` and ``scan_out[2]`` 3.9 and 5.8 um
along the edge in legalization, since port buffers stay PLACED. Their
wires must then cross their neighbours' Metal2 wires, and with Metal1 out
of the routing layers that needs Metal3. The flow (bd0f407) runs the
corridors after its route repair, up to three rounds, and once in the
ECO's measuring session; holding the port buffers at their spots through
the repairs is the step left.
