Runs 67 and 68: macro abstracts with their own wire in the antenna gate area
============================================================================

Run 66 (handoff_6.rst) left one gate over the antenna limit on the base's
GDS, 226.3 from Metal3 inside tone bank 0 (odd). This record covers the
trace of that gate, the change that it led to (doc/plan.rst, Macro pin
diodes) and run 67, which judged main's flow in full. The RTL, the
testbench, the constraints, the outline and the pins are run 63's.

Run 66's gate
-------------

Traced by hand on run 66's files, with KLayout's netlist extraction on the
macro cell RM_IHPSG13_1P_512x64_c2_bm_bist of its GDS and with OpenROAD on
its 6_final.odb and 6_final.def:

- The two gate polygons (x 436.5, y 423.6 and 425.2 um; 0.2009 um2 of gate
  together) join 8.97 um2 of the macro's own Metal2 and 0.18 um2 of Metal1,
  which reach the macro's edge at x 438.84 to 439.10 um: pin ``A_ADDR[0]``
  (net8228, driven by wire8238, an sg13g2_buf_16). The pins named in
  handoff_6.rst (A_BIST_CLK, A_BIST_MEN, A_CLK, A_MEN) are not on it.
- net8228's diode, macro_diode_364, stood under the pin, 15.7 um below the
  macro's edge, as placed. The router came in to the pin on Metal3 and
  joined the diode through Metal4, and the driver only through Metal4 and
  Metal5, so the pin's part of the net up to Metal3 reached no diffusion.
- check_antennas on the net read a cumulative 180.7 on Metal3, with 1.0
  from Metal2: the router's check takes the pin's ``ANTENNAGATEAREA``
  (0.20085 um2) and leaves out its ``ANTENNAPARTIALMETALAREA`` (8.90 um2,
  a ratio of 44.3). With it, 180.7 + 44.3 = 225.0, against 226.3 drawn.

Since 543b9c6 the flow reads run-time copies of the SRAM abstracts
(scripts/macro_antenna_lef.py) whose input pins' gate areas carry that wire,
5% stricter than drawn, and the antenna repair after detailed routing works
to the same 15% margin as the one after global routing (PRE_DETAIL_ROUTE_TCL
sources flow/port_hold.tcl). With those copies, check_antennas by hand
found, on run 66's 6_final.def, one net: net8228 at 245.8; on run 64's,
three: ``B_ADDR[4]`` of lane 0's accumulator and ``A_DIN[6]`` of tone bank
0 (even), the two macro gates over the limit on that GDS, and ``A_DIN[26]``
of tone bank 0 (odd). With the kit's abstracts it found none on either.

Run 67
------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 543b9c6 with an
empty build folder, started 14:26. ``make ci`` passed (rc 0) on another
clean clone of 543b9c6 with an empty HOME, beside it.

Antenna repair in the base's flow::

    placement     694 macro input diodes (10 on clock inputs), 1,366 tied inputs to their tie cells, 336 load diodes
    global route  149 violations at the 15% margin; 88 jumpers and 95 diodes, then 0
    detailed route 11 violations at the margin; 22 diodes, then check_antennas 0
    route repair  25 macro pin diodes back on their pins' nets; 7, 1, 0 violations (23 diodes)
    fill stage    2, then 1 violation in the port corridors' repair (5 diodes)

The base's GDS was written at 18:09. check_antenna_gds.py on it, beside the
sign-off with four threads (18:09 to 18:42): PASS, no marker on any rule::

    antenna_gds: 31 rules of the deck, 0 markers, top prd, .../base/6_final.gds

Run 64's four gates and run 66's gate read no marker.

The base's sign-off (``signoff run signoff/prd.toml``, beside the ECO) had
passed 27 checks when the run was stopped at 20:37, with none failed: lock,
design, size, structure, crossings, bench, placement, antenna, electrical,
parasitics, slack, corners, grid, exceptions, clocks, sdc, constrained,
coverage, routing, lvs, macros, power, ir, equiv, gatesim, mutants and
rtl. Its DRC (the kit's deck and the extra rules), levels, goals, faults
and record had not ended, so it gave no verdict, and its figures were not
read.

The ECO started at 18:09; its first pass ended at 19:02, and the extracted
view passed before pass 2, which then ran its power recovery (1,842 of
5,826 combinational cells one size down) and routed again. The run was
stopped in that pass, so the ECO's GDS, its antenna check and its sign-off,
and the own checks of both databases, did not run.

Run 68
------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 0a03acd (whose
flow is 543b9c6's; later commits change only documents and run records)
with an empty build folder, from 02:01, alone on the machine. Its base
repeated run 67's figures where they were read: the global route's repair
(149 violations, 87 and 1 jumpers, 88, 6 and 1 diodes, then 0), the
detailed route's (11 violations, then 0), 25 macro pin diodes back on
their pins' nets and 7, 1, 0 violations after the route repair, and the
ECO's power recovery (1,842 of 5,826 cells one size down, 136 back, 1,706
left down).

- The base's GDS was written at 05:01, three hours after the start.
- check_antenna_gds.py on it (four threads, 05:01 to 05:31): PASS, no
  marker on any rule (``31 rules of the deck, 0 markers``).
- The base's sign-off (05:01 to 08:16) gave SIGNOFF PASS: 29 checks
  passed, none failed; N/A frozen, rebuilt, levels, faults and record. Its
  DRC took 11,616 s; two of its extra decks run flat on one thread, one of
  them from 05:20 to about 08:15. Figures::

      setup +0.062 ns (slow, func); hold at fast +0.039 ns func, +0.014 ns shift
      power 95.888 mW (typical, workload); static IR 0.054%; clock-pin slew 129.7 ps (typical)
      DRC 0, router 0; 917,858 um2 of cells

- The ECO's passes ended at 05:51 (pass 1, 1,512 nets routed again, 2
  diodes), 06:58 (pass 2, power recovery, 3,609 nets, 16 diodes), 07:39
  (pass 3, 2 buffers, 57 nets, 2 diodes), 07:54 and 07:57; its flow read
  setup +0.046 and hold +0.056 ns in func and hold +0.009 ns in shift, with
  2,493 of 55,266 base instances changed (4.51%). Its GDS was written at
  08:01.
- check_antenna_gds.py on the ECO's GDS (08:01 to 08:28): PASS, no marker
  on any rule (``31 rules of the deck, 0 markers``).
- The ECO's sign-off started at 08:01. By 09:18 it had passed 28 checks
  with none failed (lock, design, size, structure, crossings, antenna,
  frozen, bench, parasitics, electrical, slack, corners, grid, placement,
  coverage, clocks, exceptions, sdc, constrained, macros, lvs, routing,
  equiv, power, ir, gatesim, mutants, rtl); its DRC, whose two one-thread
  decks began at 08:16 and 08:20, was still running when the run was
  stopped, so it gave no verdict and its figures were not read.
- The base's own checks ran from 08:29, beside the ECO's sign-off, as the
  make targets that ``make signoff`` runs after it (``check-floorplan``,
  the seven of ``CHECKS``, ``checks-selftest``, ``fourstate``,
  ``ingress-reset``, ``shift-mode``): every check passed and every
  self-test failed its bad cases::

      PASS core_clk_slow: insertion 2.104 ns (limit 2.7), skew 0.434 ns (limit 0.6), registers and macro pins
      PASS core_clk_slow_useful: latest useful-skew register 2.043 ns, latest plain-tree register 2.104 ns
      PASS port_cells: every port cell of 3_place holds its spot in 4_1_cts, 5_1_grt, 5_2_route, 5_route, 6_final
      PASS hold_area: 367 hold buffers, 5993 um2 of 917858 um2 of cells (0.65%, limit 8%)
      SCAN SHIFT PASS: 8 chains, 6835 flops
      FOURSTATE PASS, INGRESS RESET PASS, SHIFT MODE PASS

- The ECO's own checks ran next, from 08:56 to 09:14, as ``make -k
  eco-checks eco-checks-selftest`` with the seven of ``CHECKS`` and
  ``CHECK_VARIANT=eco`` (rc 0): every check passed and every self-test
  failed its bad cases::

      PASS changed: 2493 of 55266 base instances (4.51%, limit 10%); no withdrawn cell; 0 of 7 macros moved
      PASS core_clk_slow: insertion 2.181 ns (limit 2.7), skew 0.470 ns (limit 0.6), registers and macro pins
      PASS core_clk_slow_useful: latest useful-skew register 2.074 ns, latest plain-tree register 2.181 ns
      PASS port_cells: every port cell of 3_place holds its spot in 5_eco_1, 5_eco_2, 5_eco_3, 5_eco_4, 5_eco_swap, 6_final
      PASS hold_area: 672 hold buffers, 6096 um2 of 907815 um2 of cells (0.67%, limit 8%)
      SCAN SHIFT PASS: 8 chains, 6835 flops

- The hand-off views (``make views``) were not built.
- runs/signoff.csv holds the base's figures as run 68's sign-off wrote
  them (rows ``prd``); its ``prd_eco`` rows are still run 63's, since the
  ECO's sign-off did not end.
- Against run 63 the base lost 0.043 ns of setup and 0.054 ns of hold in
  shift, and its clock-pin slew at typical rose from 111.0 to 129.7 ps;
  these were not traced.
