Runs 54 to 58: port cells held, corridors in the base, useful-skew trim
=======================================================================

Release 1.2 (run 52) left two things to the top that the block can settle
itself. Seven pins needed the top's antenna protection, and the ECO met the
skew target by 1 ps, with a useful-skew branch, not the balanced tree,
setting the latest arrival. The RTL, the testbench, the constraints, the
outline and the pins are release 1.2's.

Release 1.2 measured
--------------------

The port cells of run 52's databases were compared stage by stage with
their places after the placement stage. The tree stage's legalizations
moved 52 of the 235 port cells and the global-route stage's 60, all of them
PLACED port buffers, by up to 26 um. Two of them, the buffers of
``scan_out[2]`` and ``scan_out[5]``, ended 5.8 and 3.9 um off their pins'
Metal2 tracks, and their wires crossed their neighbours' Metal2 wires and
climbed above the pin's layer.

scripts/check_clock_tree.tcl, with the registers on useful-skew branches
counted apart, on run 52's base at slow::

    registers, rising   5675: 1.657 to 2.072 ns
    registers, balanced   453: 1.732 to 2.201 ns
    registers, falling   184: 1.647 to 2.020 ns
    FAIL core_clk_slow_skew_margin: 0.022 ns to spare (at least 0.025)

Run 52 named every branch buffer ``prd_skew_*``, so the 453 registers
behind branches include the 93 of useful skew. Read from the tree stage's
log, the useful-skew registers all had their target at the ceiling, 2.210 ns
on placement parasitics, 0.15 ns below the latest register (2.360 ns). On
the routed base 16 of them came later than the plain tree's latest register
(2.072 ns), up to 2.201 ns (``g_lane[1].u_lane.s7_q_cross[12]``). Routing
had taken the plain tree 0.29 ns below its estimate, while the branches,
whose delay is mostly a buffer's, moved less. The leaf net
``clkbuf_leaf_139_core_clk`` above the latest branch carried 0.324 pF
routed against 0.101 pF estimated, 0.11 ns more delay. Repair had left 15
of the 16 registers with 0.98 ns or more of setup slack at their inputs
(``u_selector.cand_load[20]`` had 0.40 ns), so they no longer needed the
skew. On the ECO the ECO's worst setup path (+0.048 ns) ends at
``u_selector.cand_load[3]``, a useful-skew register at 2.066 ns, below the
plain tree's latest (2.153 ns): raising the ceiling's guard for every
branch would have cost that path up to 0.15 ns.

Changes
-------

- Port cells are FIRM from the placement on, with their spots stored on
  the instances, and a resized one is set back on its spot before every
  legalization (flow/port_hold.tcl). scripts/check_port_cells.tcl compares
  every stage's database with the placement and fails on a cell off its
  spot; its bad case moves one buffer and clears one diode's spot.
- The base's port nets that join their cells above the pin's layer are
  routed again in corridors in the fill stage, whose session starts with a
  fresh router (flow/route_corridors.tcl), two rounds.
- The route repair's first extracted view takes out every useful-skew
  branch whose latest register comes later than the plain tree's latest
  less 0.02 ns (flow/useful_trim.tcl). Useful-skew buffers are named
  ``prd_skew_useful_*``. The clock-tree check requires every useful-skew
  register before the plain tree's latest one, and the skew 25 ps under
  its target; its new bad case delays one useful-skew branch.

Run 54: the flow from run 52's resized placement
------------------------------------------------

The stages from 3_5_place_dp on were run with the new scripts on a copy of
run 52's build folder. Placement and the tree stage gave run 52's figures
(worst setup +0.006 ns after placement, +0.243 and hold +0.096 ns after
the tree). The global-route stage first stopped in its legalization::

    [WARNING DPL-0005] Overlap check failed (1).
    [ERROR DPL-0033] detailed placement checks failed.

Its wire sizing had taken ``input1957`` (``scan_in[0]``, south edge) from
sg13g2_buf_2 to sg13g2_buf_8, and set back on its key pin it overlapped the
next port cell of its row. A resized south or north cell that no longer
fits its row now takes the next free row on its pin's track (``input1957``
went four rows up), and the stage passed, with every port cell on its spot
at 4_1_cts and 5_1_grt (4 resized). The route stage ran at six threads and
gave the same figures as run 56 up to its flow ECO, where it was stopped.

Run 55: the trim on a copy of run 52's routed base
--------------------------------------------------

flow/useful_trim.tcl ran on a copy of run 52's 5_2_route.odb, with run 52's
51 useful-skew buffers renamed, then setup and hold repair, legalization
and routing again as in the route repair, and a fresh extraction::

    [INFO FLW-1041] trial: 93 useful-skew registers on 41 branches, latest 2.201 ns; plain tree's latest register 2.072 ns; 11 branches later than 2.052 ns
    [INFO FLW-1042] trial: 11 useful-skew branches taken out, 22 registers back on the nets that fed them

.. list-table:: Run 52's routed base before and after the trim (slow, scripts/check_clock_tree.tcl; flow's extracted view)
   :header-rows: 1

   * - Figure
     - Run 52
     - Run 55
   * - Skew over registers and macro pins
     - 0.578 ns
     - 0.446 ns
   * - Latest useful-skew register, latest plain-tree register
     - 2.201, 2.072 ns
     - 2.055, 2.076 ns
   * - Insertion delay
     - 2.201 ns
     - 2.076 ns
   * - Skew at fast
     - 0.226 ns
     - 0.231 ns
   * - Setup, func
     - +0.235 ns
     - +0.226 ns
   * - Hold, func and shift
     - +0.085, +0.057 ns
     - +0.085, +0.051 ns

The ECO was not rebuilt on this copy.

Run 56: make signoff of 9748320
--------------------------------

Run 56 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
9748320, with an empty build folder, from 04:10 to 08:34 (the base to GDS
by 05:45). Its stage figures up to the route repair equal run 54's. The
route repair took out 6 useful-skew branches (11 registers)::

    [INFO FLW-1041] route repair, round 1: 93 useful-skew registers on 41 branches, latest 2.207 ns; plain tree's latest register 2.086 ns; 6 branches later than 2.066 ns

The base's fill stage routed six port nets again in their corridors, and
the second round found none left::

    [INFO FLW-1022] base, round 1: 6 ports routed again in corridors
    [INFO FLW-1020] base, round 2: every port joins its cells at its pin's layer

``signoff run signoff/prd.toml`` gave SIGNOFF PASS (29 checks, DRC with the
kit's extra rules included). ``signoff run signoff/prd_eco.toml`` failed one
check alone::

    FAIL  electrical   17 of 19 items passed, 170 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tone_buffer.read_data[140]$_DFF_PN0_/Q 305 fF (at most 300)

The ECO's measuring session had routed four port nets again in corridors
(``fe_clk``, ``s_axis_tdata[56]``, ``scan_in[7]``, ``scan_out[6]``) after
its last repair, and a net pushed out of a corridor came back longer with
no repair left to follow. The corridor of ``scan_out[6]`` also pushed its
neighbours ``scan_in[5]`` and ``scan_in[6]`` above their layer, where one
round left them. The views were built from the ECO database, and the views
check passed every check, both antenna rules included, and wrote its
manifest::

    antenna rule 1: 81 inputs have 0.16 um2 of diffusion or more at their pin's layer, 2 without are held to ratio 50, least room on scan_in[5] at 32.10
    antenna rule 2: outputs by pin layer and join layer: 8 Metal2 joined at Metal2, 67 Metal3 joined at Metal3
    views: every check passed, 16 views listed in /work/clean54/build/views/manifest.json

.. list-table:: Release 1.2 (run 52) against run 56, sign-off and own checks
   :header-rows: 1

   * - Figure
     - Base, run 52
     - Base, run 56
     - ECO, run 52
     - ECO, run 56
   * - Sign-off
     - PASS
     - PASS
     - PASS
     - FAIL (electrical, one pin 305 fF of 300)
   * - Setup, slow
     - +0.235 ns
     - +0.060 ns
     - +0.048 ns
     - +0.083 ns
   * - Hold at fast, func and shift
     - +0.085, +0.057 ns
     - +0.068, +0.068 ns
     - +0.061, +0.046 ns
     - +0.060, +0.052 ns
   * - Power (goals 96.6 and 97.3 mW)
     - 96.141 mW
     - 96.018 mW
     - 96.386 mW
     - 96.244 mW
   * - IR drop
     - 0.071%
     - 0.061%
     - 0.070%
     - 0.072%
   * - Clock-pin slew at typical
     - 115.0 ps
     - 123.6 ps
     - 120.6 ps
     - 131.5 ps
   * - Insertion delay and skew, slow (own check)
     - 2.201, 0.578 ns
     - 2.088, 0.480 ns
     - 2.275, 0.599 ns
     - 2.151, 0.491 ns
   * - Latest useful-skew and plain-tree register, slow
     - 2.201, 2.072 ns (fails)
     - 2.061, 2.088 ns
     - 2.275, 2.153 ns (fails)
     - 2.133, 2.151 ns
   * - Skew at fast
     - 0.226 ns
     - 0.217 ns
     - 0.221 ns
     - 0.218 ns
   * - Port cells off their spots (own check)
     - 60 of 235
     - 0
     - \-
     - 0, but two port buffers PLACED (fails)
   * - Ports joined above the pin's layer (flow/pin_joins.py)
     - \-
     - 0 of 158
     - 7 of 158 (views check)
     - 2 of 158 (``scan_in[5]``, ``[6]``, both within rule 1)
   * - Reset tree ``rst_n``, slow: largest slew, recovery
     - 0.67 ns, 3.23 ns
     - 0.73 ns, met
     - 0.71 ns, 3.05 ns
     - 0.77 ns, met
   * - Hold buffers
     - 361, 0.65%
     - 347, 0.62%
     - 558, 0.56%
     - 562, 0.56%
   * - ECO: changed instances, withdrawn, macros moved
     - \-
     - \-
     - 4.90%, 0, 0
     - 4.98% (2,710 of 54,412), 0, 0

Every other own check passed on both databases: outline and bands, reset
trees in both modes at slow and fast, TopMetal2 spacing, the scan shift
through all eight chains (6,835 flops, no wrong bit) and the ECO's checks.
The base's setup fell from +0.235 to +0.060 ns. The route repair began at
-0.055 ns (run 52: -0.204 ns) and its flow ECO stops once the extracted
view passes, so the margin is what the passes left. Which paths took the
difference was not traced.

Misses of run 56 besides the ECO's capacitance, each fixed in the commit
after it and not yet run in a full ``make signoff``:

- check_port_cells on the ECO failed: ``output2033`` and ``output2028``
  stood on their spots but were PLACED from the ECO's power recovery on.
  replace_cell leaves a resized cell PLACED, and the cell was then locked
  and unlocked round the legalization. The ECO and the flow's ECO stage no
  longer lock port cells.
- make signoff now runs the self-tests of the own checks, and three of
  them failed on bad cases that no longer planted their faults on release
  1.2's layout: the reset bad case changed a dont_touch tree buffer
  (ODB-0368), the hold-buffer case planted 7.62% of hold buffers against
  8%, and the ECO case moved FIRM port cells (ODB-0359). The bad cases were
  corrected; on run 56's databases each check then failed on every planted
  fault.

Runs 57 and 58: the ECO's corridors in its last pass
----------------------------------------------------

The ECO's corridors now run at the start of its last pass, whose router
starts fresh, so that the pass's view and repair see the nets that they
push aside (eco/eco.tcl). Passes 4 and 5 were run again on a copy of run
56's build folder, with one round of corridors (run 57) and with two
rounds, the base's setting (run 58), followed by the ECO's final report and
GDS and ``signoff run signoff/prd_eco.toml`` without bench, coverage,
mutants, rtl and DRC. In both, the last pass repaired three capacitance
misses (``u_tone_buffer.read_data[140]`` among them) and routed 45 nets
again.

.. list-table:: Run 56's ECO against passes 4 and 5 run again
   :header-rows: 1

   * - Figure
     - Run 56
     - Run 57 (one round)
     - Run 58 (two rounds)
   * - Sign-off electrical
     - FAIL (305 fF of 300)
     - PASS
     - PASS
   * - Setup, hold at fast (shift)
     - +0.083, +0.052 ns
     - +0.083, +0.050 ns
     - +0.083, +0.050 ns
   * - Power
     - 96.244 mW
     - 96.244 mW
     - 96.244 mW
   * - Ports joined above the pin's layer
     - 2
     - 2 (``scan_in[5]``, ``[6]``)
     - 0
   * - Changed instances
     - 2,710
     - 2,712
     - 2,712

Both partial sign-offs passed the 24 checks that they ran (SIGNOFF
PARTIAL). Run 58 used four threads, so its layout is not the one that a
clean run of main will give. No views and no own checks were run on runs
57 and 58, and neither ran with the later change that leaves port cells out
of the ECO's locks.
