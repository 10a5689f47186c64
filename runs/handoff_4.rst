Run 59: the ingress reset release and the RTL assertions in scan shift
======================================================================

Two defects of the RTL were mended in 8186461. The ingress enable's reset
synchronizer sampled ``fe_rst_n`` at the port, beside the front-end reset
synchronizer, so a release that the two first stages took on different
fe_clk edges could raise ``s_axis_tready`` while the write pointer was still
held, and lose the first beat of a packet. It is now released from
``fe_reset_n`` and ``core_rst_n``. The RTL's assertions on functional state
failed during scan shift, where every clock gate is open; they are now
skipped while ``scan_en`` is high.

Tests
-----

- tests/ingress_reset_tb.sv (``make ingress-reset``, Icarus Verilog): the
  front-end synchronizer's first stage held low for the first fe_clk edge
  after the release of ``fe_rst_n``, a three-beat configuration packet
  offered from the release on. On the RTL before 8186461 it fails: 3 beats
  accepted, 0 configuration writes, 0 commits, ``s_axis_tready`` high at
  one edge while ``fe_reset_n`` was low. On 8186461 it passes, with the
  release taken on one edge and with the held stage.
  ``make ingress-reset-selftest`` plants the port synchronizer again and
  needs that failure.
- tests/shift_mode_tb.sv (``make shift-mode``, Verilator, assertions on):
  window_a checked in func, both clocks held low, ``test_mode`` and
  ``scan_en`` raised, 207 cycles of a 40 ns tester clock on both clock
  ports with random ``scan_in``, both resets, and window_a checked again
  (both reports equal expect.hex). On the RTL before 8186461 it stops in the
  shift on prd_selector's list assertion; ``make shift-mode-selftest``
  plants that assertion again and needs that failure. It runs at
  ``LANES`` = 3 only.

The scan test was first written into tb/prd_tb.sv (028b216). That bench is
one of the specification's locked files, and ``make ci`` failed on the lock
check, so the test moved into a bench of its own (eecc063).

Run 59
------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 8186461 with an
empty build folder, started at 18:33. The clone was brought to eecc063
(tests, documents and ci.mk only; no flow or RTL file changed) before the
base's GDS was written at about 20:10, so both sign-offs and the own checks
ran with eecc063's tests.

The base passed ``signoff run signoff/prd.toml`` (SIGNOFF PASS, 29 checks,
DRC with the kit's extra rules). The ECO stopped in its second pass::

    [INFO FLW-1030] 2 port cells set back on their spots after a new size
    [WARNING DPL-0005] Overlap check failed (1).
     input1957 (sg13g2_buf_4) overlaps hold8996 (sg13g2_buf_2)
    [ERROR DPL-0033] detailed placement checks failed.

The power recovery had sized ``input1957`` (``scan_in[0]``, south edge)
down to sg13g2_buf_4. Set back on its spot, it fitted its own row again,
four rows below where the base had placed the larger cell, and that row
held ``hold8996``, which the pass had locked as unchanged (the second line
is from a replay of the pass's legalization on 5_eco_1.odb). Since fb8ddc8
a cell that stands where a moved or resized port cell now sits is left
unlocked. The ECO was then run again in the same build folder with
eco/eco.tcl of fb8ddc8 (``make eco``), followed by the steps of ``make
signoff`` that had not run: ``signoff run signoff/prd_eco.toml --record``
at 12 jobs, the ECO's own checks with their self-tests, and ``make views``.
The first ECO sign-off was stopped after its electrical check failed on
the stale pending row ``prd_eco:electrical`` alone (every pin within its
capacitance limit); the row was removed (4e64943) and the sign-off run
again.

.. list-table:: Run 59 against release 1.2 (run 52)
   :header-rows: 1

   * - Figure
     - Base, run 52
     - Base, run 59
     - ECO, run 52
     - ECO, run 59
   * - Sign-off
     - PASS
     - PASS
     - PASS
     - PASS
   * - Setup, slow
     - +0.235 ns
     - +0.167 ns
     - +0.048 ns
     - +0.108 ns
   * - Hold at fast, func and shift
     - +0.085, +0.057 ns
     - +0.082, +0.055 ns
     - +0.061, +0.046 ns
     - +0.052, +0.040 ns
   * - Power (goals 96.6 and 97.3 mW)
     - 96.141 mW
     - 95.720 mW
     - 96.386 mW
     - 95.974 mW
   * - IR drop
     - 0.071%
     - 0.060%
     - 0.070%
     - 0.060%
   * - Clock-pin slew at typical
     - 115.0 ps
     - 111.0 ps
     - 120.6 ps
     - 117.7 ps
   * - Insertion delay and skew over registers and macro pins, slow (own
       check, limits 2.7 and 0.6 ns)
     - 2.201, 0.578 ns
     - 2.157, 0.678 ns (fails)
     - 2.275, 0.599 ns
     - 2.257, 0.721 ns (fails)
   * - Latest useful-skew and plain-tree register, slow
     - 2.201, 2.072 ns (fails)
     - 1.957, 2.157 ns
     - 2.275, 2.153 ns (fails)
     - 1.992, 2.257 ns
   * - Port cells off their spots; not FIRM (own check)
     - 60 of 235; not checked
     - 0; ``output2032`` PLACED from 5_route on (fails)
     - \-
     - 0; ``output2032`` PLACED in 5_eco_swap, the base's (fails)
   * - Ports joined above the pin's layer
     - \-
     - 0 of 158
     - 7 of 158
     - 0 of 158
   * - Hold buffers
     - 361, 0.65%
     - 346, 0.62%
     - 558, 0.56%
     - 487, 0.49%
   * - ECO: changed instances, withdrawn, macros moved
     - \-
     - \-
     - 4.90%, 0, 0
     - 4.37% (2,369 of 54,149), 0, 0

Sign-off's testbench group on both: 16 of 16 runs, 99.10% line and 97.42%
branch coverage, 26 of 30 general and 17 of 20 control mutants caught, a
window in 2,366,862 of its 2,688,000 cycles.

Own checks that passed on both databases: outline and bands, reset trees
in both modes at slow and fast (four trees; the new one, after the gate
that releases the ingress enable's synchronizer, has 2 sinks and 2
buffers), hold buffers, TopMetal2 spacing, the scan shift through all eight
chains (6,835 flops, no wrong bit), the ECO's checks (no withdrawn cell, no
macro moved), the clock tree at fast, the four-state simulation, the
ingress reset release and the scan test. ``make views`` built the views
from the ECO and the views check passed every check and wrote its
manifest: every input has 0.16 um2 of diffusion or more at its pin's
layer, and every output joins its driver at its pin's layer.

Misses
------

- Skew at slow, both databases. The tree stage balanced the registers from
  1.659 to 2.145 ns on placement parasitics (FLW-0963). On the routed base
  with extracted RC they span 1.479 to 2.157 ns, 0.678 ns against 0.6;
  the ECO's span is 0.721 ns. The useful-skew branches end before the plain
  tree's latest register, so the route repair's trim took none out. Which
  branches came early was not traced. Sign-off's own clock check passed on
  both.
- check_port_cells, both databases: ``output2032`` stood on its spot but
  was PLACED from the base's fill stage on, where the pin corridors'
  antenna repair inserted one diode and its legalization left the cell
  PLACED. The ECO set it FIRM again in its first legalization, so its
  final database passes and its first one fails. Since 8dc676d every
  repair_antennas ends with the port cells FIRM; the fill stage run again
  with it on a copy of 5_2_route.odb inserted the same diode and left
  ``output2032`` FIRM. Not yet run in a full ``make signoff``.
- ``make checks-selftest`` failed on check_port_cells alone, because the
  base already carried the PLACED cell besides the planted faults.
