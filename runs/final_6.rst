Runs 15 to 17: useful skew and the ECO stage
============================================

Run 14 ended at -0.353 ns of setup with 19 slew and 10 capacitance pins over
their limits. Its failing paths had two causes. The selector's cand_load
registers were clocked 0.40 ns before the beam_q registers that launch into
them, while the paths they launch had more than 3.6 ns of slack. And small
cells drove long detours round the macros: on the worst path an a221oi_1
drove 111 fF at 2.2 ns of slew and took 1.8 ns.

Run 15
------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit b01cb73.
Its global-route repair printed the same figures line for line as run 14's
(-4.073 ns at the start, 190 endpoints), so the flow repeats at eight
threads. The run was stopped in detailed routing to free the cores for the
runs below.

Run 16: useful skew
-------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 42fc105,
which adds flow/useful_skew.tcl after the tree. It chose 174 core_clk
registers on 71 leaf nets and built 158 buffers; the selector's cand_load
clocks moved from 1.91-2.07 ns to 2.28-2.37 ns against 2.19-2.21 ns at
beam_q (placement parasitics).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 14
     - Run 16
   * - After the tree and its repair, setup
     - +0.251 ns
     - +0.192 ns
   * - After global-route repair, setup
     - -0.069 ns
     - -0.037 ns
   * - Route repair, view of round 1
     - -0.487 ns, 35 slew, 38 cap
     - -0.498 ns, 52 slew, 37 cap
   * - After the route repair (one round)
     - -0.353 ns, TNS -8.44 ns, 19 slew, 10 cap
     - -0.713 ns, TNS -5.32 ns, 36 slew, 16 cap

Skew halved the total negative slack, but the worst path moved to lane 1
(s6_word to s7_i_high), where a buf_1 fanout buffer drove 197 fF at 1.23 ns
of slew and an xnor2_1 drove 136 fF at 1.74 ns. Routing decides those loads,
so no estimate before it sees them.

Run 16's sign-off run (verdict SIGNOFF FAIL: 24 groups passed; failed:
clocks; open: mutants, slack, electrical)::

    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.71283 ns (at least 0), g_lane[1].u_lane.s6_word[10]$_DFF_PN0_/Q to g_lane[1].u_lane.s7_i_high[12]$_DFF_PN0_/D; 28 of 15169 endpoints miss, by 5.323 ns in all
    OPEN  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 36 pins over; worst _135653_/A2 3.177 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_tone_buffer.u_bank_1_odd.u_macro/A_DOUT[15] 79.83 fF (at most 64)
    FAIL  clocks       11 of 13 items passed
            fail slew/func/typ_1p20V_25C: 152.79 ps (at most 150), g_lane[1].u_lane.s7_q_low[10]$_DFF_PN0_/CLK; 1 of 6835 pins over
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed

The clock-slew pin is a sink 165 um from the other sinks of its leaf net.
Run 14's tree is the same and met the limit; the route of that net differs.
The project's own checks on run 16 passed except two:

.. code-block:: text

    FAIL core_clk_slow: insertion 2.261 ns (limit 2.7), skew 0.703 ns (limit 0.6), registers and macro pins
    FAIL density: selector 74.0% (281139 um2 of cells in 380025 um2 of rows, 723 x 547 um), limit 70%

The latest register is u_tone_buffer.read_data[90], one of the registers
that useful skew delayed. Its bound (the latest register less 50 ps on the
placement estimate) held at the tree, but after routing the delayed branches
came out later than the rest of the tree, so the bound must be the skew
limit itself with a margin for that shift. Run 14 read 0.528 ns.

ECO stage, tried on run 14
--------------------------

flow/eco.tcl works on the routed database ahead of fill. Two versions were
run on run 14's routed database, one pass each:

.. list-table::
   :header-rows: 1

   * - Version
     - Setup
     - TNS
     - Slew / cap pins
     - Nets routed again
   * - Run 14, before
     - -0.353 ns
     - -8.44 ns
     - 19 / 10
     -
   * - Buffers on electrical misses, then sizing for setup
     - -0.449 ns
     - -7.18 ns
     - 2 / 0
     - 321
   * - Buffers on electrical misses and on slow drivers of failing paths
     - -0.135 ns
     - -1.51 ns
     - 2 / 0
     - 377

Sizing read -0.052 ns on the stale view, but moved cells by up to 28 um, and
the nets routed again lost more than it gained. The buffer version stays.
Input pins whose own limit is missed (macro A_ADDR, 0.595 ns) get a buffer
beside the pin, and the stage runs two passes.

Run 17: run 16 through the ECO stage
------------------------------------

Run 16's routed database went through the ECO stage of commit d38205f,
then fill, the final report and GDS, as the Makefile's recipes run them.

.. list-table::
   :header-rows: 1

   * - ECO
     - Setup
     - TNS
     - Hold func / shift
     - Slew / cap pins
     - Buffers
     - Nets routed again
   * - Pass 1, before
     - -0.713 ns
     - -5.32 ns
     - +0.054 / +0.012 ns
     - 36 / 16
     - 48 (32 electrical nets, 13 slow drivers, 3 input pins)
     - 377
   * - Pass 2, before
     - -0.009 ns
     - -0.02 ns
     - +0.042 / +0.042 ns
     - 0 / 0
     - 6 (slow drivers)
     - 97
   * - After 2 passes
     - +0.048 ns
     - 0
     - +0.056 / +0.056 ns
     - 0 / 0
     -
     -

The stage took 68 minutes while run 16's sign-off shared the cores.

Run 17's sign-off run was stopped after these groups::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 25 of 56517 loaded nets have no or partial parasitics (unrouted or open?): clknet_1_1_0_core_clk, delaynet_117_core_clk, delaynet_116_core_clk, delaynet_112_core_clk, delaynet_111_core_clk and 20 more
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tone_buffer.u_bank_1_odd.u_macro/A_DOUT[14] 64.06 fF (at most 64)
    PASS  slack        39 of 39 items passed
    PASS  clocks       13 of 13 items passed
    FAIL  lvs          10 of 11 items passed
            fail opens: 25 opens: delaynet_3_fe_clk is in 2 pieces, ...
    FAIL  routing      4 of 9 items passed
            fail opens: 25 of 56537 signal nets open: core_clk (port core_clk on Metal2 at 1114.080 0.360 um does not reach delaybuf_112_core_clk/A), ...
            fail rules/Min_Area/Metal2: 19 ...

Every open net is a clock trunk net with the double-width rule (25 of 48),
and the Min_Area misses are on such nets too. The ECO did not move their
buffers (nine of them compared with run 16), so their wires were not
destroyed by the stage's own rerouting list. A session that loaded run 16's
routed database and ran only ``global_route -start_incremental``,
``global_route -end_incremental`` and ``detailed_route``, with no change to
the design, left the same 25 nets partially extracted (open), and so did
``detailed_route`` alone in such a session (it began with 2,526 violations
on the untouched layout). With the non-default rules taken off every net
first (1,676 clock nets carry one, the tree builder's own included), that
session began with 42 violations and still left 12 trunk drivers partially
extracted. The cause is the detailed router in a fresh session on the wide
trunk wires of this database, not the ECO's edits. The route repair
reroutes the same way inside the detailed routing session that routed the
design and has opened no net in runs 10 to 16. The slack
and clock items above are read with the trunk nets' parasitics missing, so
they stand only as the ECO's effect on the data paths. The ECO stage is off
(flow/route.mk) until it runs in the detailed routing session.
