=====================================
Patchouli-PRD preamble detector: plan
=====================================

Patchouli-PRD detects NB-IoT random-access preambles (NPRACH format 0, 48
subcarriers) for three beams of a regenerative satellite payload. The front end
delivers the tones of each symbol group on a 64-bit AXI4-Stream. A 16-group
window (four repetitions of four symbol groups, 22.4 ms) is written into a tone
buffer and then swept over 4,096 Doppler hypotheses per beam. Once the sweep of
a window ends, the block reports the eight best candidates of each beam on a
second AXI4-Stream.

The block is one flat level named ``prd`` in IHP SG13G2. Its core clock runs at
120 MHz. The register-level behaviour at the ports is specified in the interface
description (Patchouli-PRD interface, all sections); this document gives the
function, the arithmetic, the schedule, the memories, the clocking and the
floorplan.

.. contents::
   :local:
   :depth: 1

Function
========

Every terminal that transmits a preamble occupies one subcarrier per symbol
group and hops between groups. A terminal is identified by its preamble index
``p`` (0 to 47), which is the subcarrier of its first group. The detector
correlates the phase of consecutive groups along the hop pattern of every
preamble and every Doppler hypothesis, and keeps the best hypotheses.

A window has 16 groups ``g`` = 0 to 15 (repetition ``r = g >> 2``). Twelve group
pairs ``(g, g+1)`` inside a repetition are used:

.. list-table:: Group pairs in sweep order
   :header-rows: 1

   * - Pair ``j``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Earlier group ``g_j``
     - 0
     - 1
     - 2
     - 4
     - 5
     - 6
     - 8
     - 9
     - 10
     - 12
     - 13
     - 14
   * - Class
     - 1
     - 6
     - 1
     - 1
     - 6
     - 1
     - 1
     - 6
     - 1
     - 1
     - 6
     - 1

Class-1 pairs hop by one subcarrier (eight pairs) and class-6 pairs by six
(four pairs). The hop between repetitions is pseudo-random and is not used as a
pair, but it sets where each repetition starts.

Hop pattern
-----------

The hop pattern follows 3GPP TS 36.211, section 10.1.6.1, with
``N_sc^RA = 12``. For preamble ``p`` the block of twelve subcarriers is
``12 * (p / 12)`` and the start index is ``p mod 12``. For absolute repetition
index ``t`` the first group of the repetition is at index

``n0(t) = p mod 12`` for ``t = 0``, and ``n0(t) = (p mod 12 + f(t)) mod 12``
otherwise,

with ``f(-1) = 0`` and
``f(t) = (f(t-1) + (sum over n = 10t+1 .. 10t+9 of c(n) * 2^(n-10t-1)) mod 11 + 1) mod 12``.

``c(n)`` is the Gold sequence of TS 36.211, section 7.2, with ``Nc = 1600``,
``x1`` started at 1 followed by thirty zeros, and ``x2`` started from the cell
identity (``c_init = N_ID^Ncell``). Inside a repetition the index moves as
follows:

.. list-table:: Index of the groups of one repetition
   :header-rows: 1

   * - Group in repetition
     - Index
   * - 0
     - ``n0``
   * - 1
     - ``n1 = n0 + 1`` if ``n0`` is even, else ``n0 - 1``
   * - 2
     - ``n2 = n1 + 6`` if ``n1 < 6``, else ``n1 - 6``
   * - 3
     - ``n3 = n2 + 1`` if ``n2`` is even, else ``n2 - 1``

The subcarrier of preamble ``p`` in group ``g`` is
``sc(p, g) = 12 * (p / 12) + n_(g mod 4)``. The window's first repetition has
the absolute index ``t0`` from configuration (``REP_INDEX``), so repetition ``r``
of the window uses ``t = t0 + r``. The hop sign of pair ``j`` is the sign of
``sc(p, g_j + 1) - sc(p, g_j)``. The two class-1 hops of a repetition always
have opposite signs. The sign of a class-6 hop depends on the preamble and the
repetition.

The hop generator computes, for each beam, the four repetition offsets
``F(r) = f(t0 + r)`` (``F = 0`` where ``t0 + r = 0``) before the sweep starts.
Everything else is derived per cycle from ``p``, ``g`` and ``F``.

Hypotheses
----------

A hypothesis is a whole-subcarrier shift ``s`` (-4 to +3), a fractional offset
index ``f`` (0 to 31) and a drift index ``d`` (0 to 15), so 8 x 32 x 16 = 4,096
hypotheses per beam. Within a shift the hypothesis number is ``h = 16 f + d``
(0 to 511).

The shift selects the tones. The 64 stored tones of a beam hold the 48
subcarriers at tones 8 to 55, so the tone of preamble ``p`` in group ``g`` at
shift ``s`` is ``8 + sc(p, g) + s``, which always lies in 4 to 58.

The phase that a hypothesis removes from pair ``j`` is, in units of 1/256 turn,

``theta_j = (64 s + 8 f + (d - 8) * g_j) mod 256``.

A whole-subcarrier offset moves the phase of a pair by a quarter turn, because
a group lasts 5.25 symbols. The fractional offset steps by 1/32 turn per pair,
and the drift adds ``(d - 8) / 256`` turn per pair for each group of elapsed
time.

The shift range is eight wide on purpose. Preambles ``p`` and ``p + 12`` share
one hop pattern, and shifts twelve apart move the pair phase by three whole
turns, so preamble ``p`` at shift ``s + 12`` and preamble ``p + 12`` at shift
``s`` would read the same tones with the same phase. A range narrower than
twelve shifts removes that alias for every cell.

A narrower alias remains and is a property of the hop pattern, not of the
detector. Preamble ``p`` at shift ``s`` and preamble ``p - 2k`` of the same
block at shift ``s + 2k`` (with ``f + 16k``) read the same tones with the same
phase whenever, in all four repetitions of the window, neither start index
wraps round the block and both class-6 hops go the same way. Their scores are
then equal, and the list keeps the one that was swept first. The reference
model found at least one such pair for 754 of 1,008 sampled pairs of cell
identity and repetition index (cells 0 to 503, ``t0`` of 0 and 37). Only the
pseudo-random hop between repetitions separates such preambles, so a longer
observation (more repetitions per window) is the remedy, and it is outside
this block.

Why the half-plane test is needed
---------------------------------

A terminal delayed by ``tau`` within the cyclic prefix puts the phase
``-2 pi h tau / T_sym`` on a pair with hop ``h`` (``T_sym = 266.7 us``). Its
frequency error puts the same phase on every pair. Each lane rotates the
difference by its whole frequency hypothesis and then conjugates the terms of
negative hops, so the terms of a class add coherently with the common phase
``alpha = -2 pi tau / T_sym`` (class 1), which lies between 0 and -1/4 turn.

A hypothesis half a turn away from the true frequency negates every term, and
conjugation keeps the negation, so its score is the same. Such a hypothesis
always gives a class-1 sum in the opposite half-plane. A candidate is therefore
accepted only when its class-1 sum lies in the half-plane centred on -1/8 turn,
which is ``I1 > Q1``.

Arithmetic
==========

All values are two's complement. ``sat(x, m)`` clamps ``x`` to ``[-m, m]``.
``>>>`` is an arithmetic shift right.

.. list-table:: Data path widths
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
   * - Tone ``X``
     - ``I`` in bits [9:0], ``Q`` in bits [19:10]
     - 10 + 10 bits signed
   * - Difference ``D``
     - ``conj(XA) * XB`` of the earlier (A) and later (B) group:
       ``DI = sat((aI bI + aQ bQ + 32) >>> 6, 4095)``,
       ``DQ = sat((aI bQ - aQ bI + 32) >>> 6, 4095)``
     - 13 + 13 bits
   * - Phase ``theta_j``
     - as above
     - 8 bits, 1/256 turn
   * - Rotator coefficients
     - ``C = round(1024 cos(2 pi theta / 256))``,
       ``S = round(1024 sin(2 pi theta / 256))``, nearest integer
     - 12 bits signed each
   * - Rotated term ``R``
     - ``RI = sat((DI C + DQ S + 512) >>> 10, 4095)``,
       ``RQ = sat((DQ C - DI S + 512) >>> 10, 4095)``
     - 13 + 13 bits
   * - Term ``T``
     - ``R`` for a positive hop, ``conj(R)`` (``TQ = -RQ``) for a negative hop
     - 13 + 13 bits
   * - Class sums ``S1``, ``S6``
     - sums of ``T`` over the class-1 and class-6 pairs
     - 16 + 16 bits, never overflow (at most 8 x 4095 = 32,760)
   * - Score
     - ``I1^2 + Q1^2 + I6^2 + Q6^2``, saturated to ``2^32 - 1``
     - 32 bits unsigned

The rotation multiplies by ``exp(-i 2 pi theta / 256)``. The rounding of the
difference and the rotation adds half an LSB and truncates towards minus
infinity. The score can reach ``2^32`` only when all four sums are -32,768,
which no input produces, but the saturation is kept.

Checked accumulation
--------------------

Each accumulate adder ``z = x + y`` on ``I`` and on ``Q`` (16 bits, modulo
``2^16``) is checked on a separate subtractor as ``z - y == x``, following the
self-checking adder of the Reliable System Specification for Self-Checking
Data-Paths, section 3.2. ``x`` is the word read from the accumulator (0 for the
first term of a class) and ``y`` the term. The check reads the registered sum
and the registered operands, so synthesis cannot merge it with the adder. A
mismatch on ``I`` or ``Q`` is one mismatch.

The error-injection field of configuration (``INJECT``) inverts one bit of one
lane's registered sum for one accumulation, after the adder and before the
check and the write, so that the check fires and the corrupted word is stored.

Each lane has a flag register of one bit per preamble and accumulator buffer
(96 bits). The first accumulation of a preamble in a step (pair 0, class 1)
writes its bit with its own check result, and every later accumulation of that
preamble in the step sets the bit on a mismatch. The flag travels with the
candidate into the list and the report, and the status beat counts every
mismatch of the window's sweep.

Score, candidates and lists
---------------------------

After a step, the two class sums of every preamble are read out, and each lane
computes its score. A lane's result is eligible when its hypothesis number is
below 512, its score is at least ``THRESHOLD`` and ``I1 > Q1``. Among the
eligible lane results of a preamble, the selector takes the highest score; on a
tie the lower lane (the lower hypothesis number) wins. That candidate carries
beam, preamble, shift, ``f``, ``d``, score and flag.

Each beam has a list of eight entries sorted by score, highest first. A
candidate is inserted in one cycle:

- If its preamble is already listed, the entry is replaced only if the new
  score is strictly higher. The new entry then takes its sorted place and the
  entries between move down by one.
- Otherwise it is inserted after every entry whose score is greater than or
  equal to its own (ties keep the older entry first), and the last entry
  falls off a full list. A candidate that would land in place 8 is dropped.

The readout during the first step of a sweep belongs to no hypothesis of the
window (it holds the previous window's last step, or random words after reset),
so it is never inserted, flagged or counted. The last step of the sweep is read
out in a drain of 96 cycles.

Sweep schedule
==============

The sweep runs beam by beam, then shift by shift, then step by step. A step
handles ``LANES`` consecutive hypotheses ``h = LANES * step + lane`` of one beam
and shift. Lanes whose ``h`` is 512 or more do nothing useful in the last step
of a shift and produce no candidate. A step is pair-major: for pair ``j`` = 0 to
11, for preamble ``p`` = 0 to 47, one cycle each, so 576 cycles.

.. list-table:: Sweep length for the full grid
   :header-rows: 1

   * - LANES
     - Steps per shift
     - Cycles (3 beams x 8 shifts)
     - Share of a window (2,688,000 cycles)
   * - 3
     - 171
     - 2,363,904
     - 87.9%
   * - 4
     - 128
     - 1,769,472
     - 65.8%
   * - 5
     - 103
     - 1,423,872
     - 53.0%

The sweep also spends the hop generator's time before the first step (at most
about 2,900 cycles), the 96-cycle drain, the pipeline latency and the 25 report
beats. Configuration can restrict the sweep to some beams (``SWEEP`` beam
enable) and to a range of shifts, which is used where the residual Doppler is
known to be small. The ``LANES`` parameter of ``prd`` (3 to 5) is the sizing
parameter; it is set to 3 (see Sizing).

Units and data flow
===================

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``prd_ingress``
     - fe_clk, core_clk
     - AXI4-Stream slave, 8-entry asynchronous FIFO (storage and write pointer on
       fe_clk, entries loaded through clock gates), packet parser, window
       bookkeeping, configuration writes, tone writes
   * - ``prd_config``
     - core_clk
     - Staging set, shadow set and active set of the configuration registers
   * - ``prd_tone_buffer``
     - core_clk
     - Four ``prd_sram_tone`` macros, ping-pong and even/odd bank select,
       masked beam-slot writes, read-data registers
   * - ``prd_hop_gen``
     - core_clk
     - Gold sequence and repetition offsets ``F(r)`` of each beam
   * - ``prd_sweep_ctrl``
     - core_clk
     - Hand-off, beam, shift, step, pair and preamble counters; tone read
       addresses; readout and injection commands; sweep end
   * - ``prd_diff_former``
     - core_clk
     - Beam-slot select, ``conj(XA) * XB``, scaling and saturation, broadcast
       register
   * - ``prd_lane`` (x ``LANES``)
     - core_clk
     - Phase of its hypothesis, rotation, conjugation, checked accumulation into
       its ``prd_sram_acc`` macro, flag register, readout and score
   * - ``prd_selector``
     - core_clk
     - Best eligible lane result per preamble, one-cycle insert into the beam's
       list
   * - ``prd_report``
     - core_clk
     - Report beats, status counters, AXI4-Stream master with a registered
       output
   * - wrappers
     - both
     - ``prd_sram_tone``, ``prd_sram_acc``, ``prd_clock_gate``
       (sg13g2_slgcp_1), ``prd_sync`` (two or more flops),
       ``prd_reset_sync``

Pipeline
--------

Per sweep cycle, the pipeline has these stages: address register, falling-edge
macro input register, tone macro read, read-data register placed under the
macro pins, beam-slot select and transport register, two stages of complex
multiply, scale and saturate into the broadcast register, lane input register,
phase and coefficient lookup, three stages of rotation (partial products, sums, rounding and saturation), term register, accumulate
(with the accumulator word read on port A in step with the term), check and
write back on port B through falling-edge registers. The path from a lane's
accumulator read to its write back is well under 48 cycles, so in pair-major
order an accumulator word is never read before its previous update has been
written, and no forwarding is needed.

Accumulator ports
-----------------

On port A, pairs 2 to 11 read the word to be updated. During pairs 0 and 1
(96 cycles) port A reads out the previous step's buffer for scoring, class 1
and class 6 of a preamble on consecutive cycles (``p`` = cycle / 2, class =
cycle mod 2). Port B writes every update; pairs 0 and 1 write the first term of
class 1 and class 6 without a read. The two ports never address the same word
in one cycle, because they use different buffers or words 48 cycles apart.

Unit interfaces
---------------

These signals connect the units inside ``prd``; all are on core_clk unless
stated. Pulses last one cycle.

.. list-table:: Ingress to tone buffer (one write per cycle)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tone_wr_en``
     - 1
     - write one tone
   * - ``tone_wr_pair``
     - 1
     - bank pair
   * - ``tone_wr_bank``
     - 1
     - 0 even group, 1 odd group
   * - ``tone_wr_addr``
     - 9
     - ``{g >> 1, tone}``
   * - ``tone_wr_beam``
     - 2
     - beam slot 0 to 2
   * - ``tone_wr_data``
     - 20
     - the tone

.. list-table:: Ingress, configuration and sweep control
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``cfg_wr_en``, ``cfg_wr_addr[7:0]``, ``cfg_wr_data[31:0]``
     - ingress to config
     - one staged register write (one beat of a configuration packet)
   * - ``cfg_commit``
     - ingress to config
     - pulse: the packet ended well; copy staged registers to the shadow set
   * - ``cfg_abort``
     - ingress to config
     - pulse: the packet was cut; forget the staged writes
   * - ``win_pending``, ``win_pending_pair``
     - ingress to sweep control
     - level: a closed window waits in that bank pair
   * - ``win_take``
     - sweep control to ingress and config
     - pulse: the waiting window is handed to the sweep; config copies the
       shadow set to the active set in the same cycle
   * - ``sweep_busy``, ``sweep_pair``
     - sweep control to ingress
     - level: a window in that pair is being swept or reported
   * - ``win_drop``
     - ingress to report
     - pulse: a window being written was discarded
   * - active configuration
     - config to all
     - ``THRESHOLD``, ``CELL``, ``REP_INDEX``, ``SWEEP`` and ``INJECT`` fields
       as in the interface description

.. list-table:: Broadcast bundle (difference former to every lane, registered)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bc_acc``
     - 1
     - a term to accumulate
   * - ``bc_di``, ``bc_dq``
     - 13 each
     - difference ``D``
   * - ``bc_neg``
     - 1
     - negative hop (conjugate after rotation)
   * - ``bc_pair``
     - 4
     - pair ``j``; the lane derives ``g_j`` and the class from it
   * - ``bc_preamble``
     - 6
     - preamble
   * - ``bc_buf``
     - 1
     - accumulator buffer of this step (step parity)
   * - ``bc_shift``
     - 3
     - shift ``s`` (two's complement)
   * - ``bc_hbase``
     - 9
     - hypothesis number of lane 0 in this step
   * - ``bc_ro``
     - 1
     - a readout of the previous step's buffer in this cycle
   * - ``bc_ro_live``
     - 1
     - the readout belongs to a hypothesis of this window
   * - ``bc_ro_preamble``, ``bc_ro_class6``
     - 6, 1
     - word read out (buffer is ``!bc_buf``, or the last buffer in the drain)
   * - ``bc_ro_beam``, ``bc_ro_shift``, ``bc_ro_hbase``
     - 2, 3, 9
     - the step that the readout belongs to
   * - ``bc_inject``, ``bc_inject_lane``, ``bc_inject_bit``
     - 1, 3, 5
     - invert bit ``bc_inject_bit`` of the sum of lane ``bc_inject_lane`` for
       this term

.. list-table:: Lane to selector (one result per lane, every second cycle)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``res_valid``
     - 1
     - result of a live readout for a hypothesis below 512
   * - ``res_beam``, ``res_preamble``, ``res_shift``, ``res_h``
     - 2, 6, 3, 9
     - candidate identity
   * - ``res_score``
     - 32
     - score
   * - ``res_upper``
     - 1
     - ``I1 > Q1``
   * - ``res_flag``
     - 1
     - flag bit of the preamble in that buffer
   * - ``mismatch``
     - 1
     - pulse: one checked accumulation mismatched (lane to report)

.. list-table:: Sweep control and report
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``sweep_start``
     - sweep control to selector and report
     - pulse at hand-off: clear the lists and the mismatch count
   * - ``sweep_done``
     - sweep control to report
     - pulse: the drain and the last insert are over; send the report
   * - ``report_done``
     - report to sweep control
     - pulse: the status beat was accepted

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Organization
   * - ``u_tone_buffer/u_bank_{0,1}_{even,odd}/u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Address ``{g >> 1, tone}`` (3 + 6 bits). Bits [19:0], [39:20] and
       [59:40] hold beams 0, 1 and 2; bits [63:60] are never written. Bank pair is
       chosen per window, bank is the group's parity.
   * - ``g_lane[i].u_lane/u_acc/u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Address ``{buffer, class6, preamble}`` (1 + 1 + 6 bits), 192 of 256 words
       used. Word = ``{Q, I}``, 16 bits each. Buffer = step parity.

A tone beat carries three tones of one beam, written with the bit mask into
three consecutive words of one macro, so the writer needs three cycles per beat.
The front end delivers at most one beat per fe_clk cycle (3.9 core cycles), so
the FIFO drains faster than it fills. Each sweep cycle reads one word from the
even and one from the odd macro of the read pair, since every pair has one even
and one odd group. Reads and writes never meet in one macro, because a window is
written only into a bank pair that is neither waiting for the sweep nor being
swept.

``A_DLY`` and ``B_DLY`` are tied to 1, the BIST pins are tied inactive, and
macro enables are held off while ``scan_en`` is high.

Macro input timing
------------------

At the slow corner the macros ask for 1.03 ns of hold on data and mask pins and
0.89 ns on addresses, against about 0.41 ns of derated clock-to-output of a
scan flip-flop. Every macro input is therefore driven from a falling-edge
register placed at the pins and fed from a rising-edge register. This gives
half a period of hold margin at every corner and leaves about 2.3 ns of setup
after the worst enable setup (0.97 ns). The macro is still written and read in
the cycle in which the rising-edge register was loaded. A replicated pin (the
tone written into three slots, the beam-slot mask) fans out from one
falling-edge register.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core_clk
     - ``core_clk``
     - 8.333 ns (120 MHz)
     - everything but the FIFO write side
   * - fe_clk
     - ``fe_clk``
     - 32.552 ns (30.72 MHz), asynchronous to core_clk
     - AXI ingress, FIFO storage and write pointer
   * - shift
     - both ports, one tester clock
     - 40 ns (25 MHz)
     - mode ``shift`` only

The only functional crossing is the ingress FIFO. Its Gray write pointer reaches
core_clk through four flops, two more than the reset synchronizers (see
Front-end reset), and its Gray read pointer reaches fe_clk through two. FIFO
words are read only below the synchronized write pointer. The crossing is
bounded at 8.0 ns by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. No clock groups are used.

Resets
------

``core_rst_n`` and ``fe_rst_n`` assert asynchronously and release through
``prd_reset_sync`` (two flops) in their own domain. Every core_clk register is
reset by ``core_rst_n`` alone, and a reset never clears a register of the other
domain asynchronously, with one exception below.

The falling-edge registers at the macro inputs take their reset from a third
flop of the core reset synchronizer, clocked on the falling edge of core_clk
and cleared by the synchronizer's second stage on a net of its own (cleared by
the synchronizer's output, it sat at the end of the core reset tree: run 11,
runs/final_3.rst). The reset tree to those registers
then has a whole period before their recovery check, where from the rising-edge
synchronizer it had half a period: run 10 missed that recovery check by
0.86 ns at the slow corner, since the tree spans the die. They leave reset half
a period later than before, on the falling edge that follows the first rising
edge out of reset. Until that rising edge the rising-edge registers that feed
them still hold their reset values, so the macros see the same inputs either
way. In ``test_mode`` the third flop is never cleared and is bypassed like
the other two.

The front-end side has two reset lines. Its own logic (write pointer, read
pointer synchronizer) is reset by ``fe_rst_n``. The ingress enable, which drives
``s_axis_tready``, is reset through a second ``prd_reset_sync`` on fe_clk whose
input is ``fe_reset_n`` (the first synchronizer's output) AND ``core_rst_n``.
Either reset therefore lowers ``s_axis_tready`` at once. The enable stays low
until two fe_clk edges after both ``fe_reset_n`` and ``core_rst_n`` are high,
so it never leaves reset before the write pointer, and no beat is accepted
while the logic behind the port is in reset. ``fe_rst_n`` passes one
synchronizer only, so no second sample of its release can resolve on another
edge. While the ingress enable is low, the write pointer is cleared
synchronously. Entries of the FIFO storage have no reset: their clock gates can
pass a short pulse when the enable falls asynchronously, but an entry is always
written again before it is read, because both pointers restart at 0.

On core_clk, the ingress enable is synchronized by two flops (reset to the
cleared state by ``core_rst_n``). While it reads low, the ingress is cleared
synchronously: the read pointer, the parser and the window being written. The
write pointer passes two more flops than this synchronizer, so a front-end
reset always reaches the reader before the cleared pointer does, and the reader
never takes a stale entry.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Front-end side
     - Core side
   * - ``fe_rst_n`` alone
     - write pointer and ingress enable cleared at once; ``s_axis_tready`` low
     - ingress clear: parser, read pointer and the window being written are
       dropped, a configuration packet in progress is forgotten; a closed
       window, the sweep, the report, the lists and the configuration sets are
       kept
   * - ``core_rst_n`` alone
     - ingress enable cleared at once (``s_axis_tready`` low), write pointer
       cleared at the next fe_clk edge
     - everything on core_clk is reset: configuration sets to their reset
       values, sweep, lists, report and the window being written; a closed
       window is dropped
   * - both
     - as above
     - as ``core_rst_n``

Minimum reset lengths
---------------------

Assertion reaches every register at once, so the minimum length only has to
let every clock gate take its cleared enable and end every access in flight.

- ``core_rst_n``: 2 core_clk periods (16.7 ns). In one full period every
  clock-gate latch on core_clk passes its low phase with the cleared enable,
  and every macro sees one rising edge with its enables low. The front-end side
  needs no length: its reset synchronizer is cleared asynchronously and holds
  the ingress enable low for two fe_clk edges after the release, and the core
  side holds the ingress clear until it sees the enable return.
- ``fe_rst_n``: 1 fe_clk period (32.6 ns), so that the FIFO entries' clock-gate
  latches pass one low phase with the cleared enable. The core side always sees
  the ingress enable low for at least two fe_clk periods, which is more than
  the two core_clk edges its synchronizer needs.
- Both together: each at its own minimum.

Configuration against resets
----------------------------

A configuration packet is staged and committed to the shadow set only whole,
after its last beat, so a reset inside a packet leaves the shadow set
unchanged. After either reset the parser discards beats until one with a
nonzero ``s_axis_tuser``, and discards tone packets until one marked as a
window start.

Reset trees
-----------

Each synchronized reset reaches its registers through a buffer tree of its
own, built on the legal placement before setup repair (flow/reset_tree.tcl).
A tree starts at the ``test_mode`` bypass gate of its synchronizer, or at
the last gate after it. There are four: ``rst_n`` and ``rst_fall_n`` from
``u_core_reset_sync``, ``fe_reset_n`` from ``u_fe_reset_sync`` in the
ingress, and the gate that combines ``fe_reset_n`` with ``core_rst_n`` for
the two flops of ``u_enable_reset_sync``. The output of
``u_enable_reset_sync`` is the ingress enable, which reaches no register
reset and has no tree.

The sinks of a tree are grouped by the unit that holds them, each lane
apart, and each group is split by location into clusters of at most seven
sinks, which leaves the eighth load of Liberty's fanout limit to a diode of
the antenna repair. A cluster is split
further while its estimated load is above 0.35 pF, counting pin capacitance
and the wire as a star from the cluster's centroid, which is the load that
sg13g2_buf_8 drives within the slew target below. A buffer is placed at each
centroid, or at the nearest edge of a macro keep-out when the centroid falls
on one. The buffers of a unit are clustered in the same way up to one buffer
for the unit, and the unit buffers up to one buffer beside the bypass gate.

Each buffer then takes the smallest of sg13g2_buf_2, sg13g2_buf_4,
sg13g2_buf_8 and sg13g2_buf_16 that keeps its net within 0.3 ns of slew at
the slow corner on placement parasitics. The flow's own limit of 2.0 ns
(80% of Liberty's 2.51 ns) would leave sg13g2_buf_2 on nearly every net at
about 0.5 ns a level, and the recovery time of sg13g2_sdfrbpq_1 grows with
the slew at its reset pin (0.2 ns at a sharp edge, 0.3 ns at 0.3 ns and
0.5 ns at 1.0 ns of slew, slow corner). The tree buffers are named
``reset_tree_`` with the synchronizer stage and a number, and they are
dont_touch, so that setup, hold and power repair neither resize nor remove
them. Their nets stay open to the antenna repair.

Until release 1.1 no step designed these nets, and repair_design buffered
them as chains of sg13g2_buf_2. The figures below are measured by
scripts/check_resets.tcl on the base databases with parasitics extracted
from the routed layout (slow corner, ``func``; removal at the fast corner).

.. list-table:: Reset trees on the base database (release 1.1: run 46; release 1.2: run 52)
   :header-rows: 1

   * - Figure
     - ``rst_n``, release 1.1
     - ``rst_n``, release 1.2
     - ``rst_fall_n``, release 1.1
     - ``rst_fall_n``, release 1.2
     - ``fe_reset_n``, release 1.1
     - ``fe_reset_n``, release 1.2
   * - Register resets
     - 6,092
     - 6,092
     - 217
     - 217
     - 15
     - 15
   * - Buffers
     - 1,075
     - 1,043 (all of the tree)
     - 41
     - 50
     - 2
     - 5
   * - Buffers on the longest branch
     - 11
     - 7
     - 9
     - 6
     - 1
     - 3
   * - Largest slew at any pin of the tree
     - 1.13 ns
     - 0.67 ns
     - 1.13 ns
     - 0.70 ns
     - 0.19 ns
     - 0.14 ns
   * - Release after the synchronizer's clock pin, first to last register
     - 2.90 to 5.88 ns
     - 2.60 to 4.40 ns
     - 1.61 to 4.83 ns
     - 2.48 to 3.07 ns
     - 0.88 to 0.90 ns
     - 1.14 to 1.16 ns
   * - Worst recovery slack
     - 1.71 ns
     - 3.23 ns
     - 2.87 ns
     - 4.43 ns
     - 31.14 ns
     - 30.89 ns
   * - Worst removal slack, fast corner
     - 0.84 ns
     - 0.80 ns
     - 0.53 ns
     - 0.65 ns
     - 0.33 ns
     - 0.41 ns

Run 49 built its trees with eight loads a buffer. Two of its leaf nets were
given an antenna diode by the routing and then split by repair_design, whose
two fanout buffers stand outside the tree (the check fails them), so the
trees now take seven loads a buffer. Run 49's trees of eight released
``rst_n`` over 1.64 to 2.22 ns with 0.46 ns of slew and 5.23 ns of recovery
slack; run 52's trees of seven spread the release over 1.8 ns, with more
slew, and keep 3.23 ns of recovery slack. The ECO database of run 52 passes
every rule too (``rst_n``: slew 0.71 ns, release 2.69 to 4.59 ns, recovery
slack 3.05 ns, removal slack 2.33 ns at slow).

``rst_fall_n`` counts from the falling edge of core_clk and is checked
against the next falling edge. ``make check-resets`` traces each tree from
its bypass gate at both corners in both modes, and fails when a buffer on
the way is not a tree buffer, when a pin drives more than eight loads
(antenna diodes not counted), when a pin of the tree has more than 80% of
Liberty's max_transition, or when a register reset is reached neither from
a synchronizer nor from a tie cell.

Modes
-----

Modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``test_mode`` = 1, ``scan_en`` shifting), each with its own constraints. In
``test_mode`` the reset synchronizers are bypassed, so the reset ports drive
the flops directly.

Clock gates (``prd_clock_gate``) stop the lanes, the difference former and the
selector between sweeps, and gate the FIFO entries, the configuration registers
and the list registers by their write enables. Their test enable is
``scan_en``.

Scan and test
=============

Full scan in eight chains with sg13g2_sdfrbp_1. Chains 0 to 6 hold core_clk
flops in placement order, and chain 7 holds the fe_clk flops, so no chain
crosses a domain and no lock-up latch is needed. Falling-edge flops come before
rising-edge flops in their chains. No chain ends on a synchronizer's first
stage.

Chains are stitched after global placement, before the clock tree exists, so
most scan links join flops on different leaf nets. Where the capturing leaf
comes later than the launching one the link needs hold cells: in run 16 all
566 scan links with hold cells crossed leaf nets (the capture clock later by
54 ps at the median, fast corner), and no link within one leaf net had one.
Once the tree is built, each chain is therefore stitched again leaf by leaf
(flow/scan_reorder.tcl). It starts at its latest leaf and goes on to the
nearest leaf that is not more than 10 ps later, or to the nearest leaf when
none is left, keeping each flop in its chain and edge class and each chain's
last flop. The scan ports stand in the RTL with ``scan_out`` tied low and are
rewired by the flow's scan stage.

In ``func``, ``test_mode`` and ``scan_en`` are held at 0 by case analysis. In
``shift`` only ``test_mode`` is held (at 1); ``scan_en`` is left free with its
10 ns input budget, so the scan-enable pins, the macro-enable gating and the
clock gates' test enables are timed.

Sizing
======

The first synthesis of the full RTL counted the logic cells of each unit
without the buffers that ABC inserts (Patchouli-PRD runs, synthesized cells by
unit). A lane took about 9,000 cells and the whole block 53,880 cells at four
lanes, against the 32,000 that the plan assumed. The rotation (about 3,750
cells a lane, three 12 x 14 multipliers) and the score (two squarers) are fixed
by the arithmetic above, so the lane count is the only free size.

.. list-table:: Logic cells by lane count (first synthesis, four lanes counted, others derived)
   :header-rows: 1

   * - LANES
     - Logic cells
     - Macros
     - Sweep of the full grid
   * - 3
     - about 44,400 (counted after the change)
     - 7
     - 2,363,904 cycles, 88% of a window
   * - 4
     - 53,880
     - 8
     - 1,769,472 cycles, 66%
   * - 5
     - about 62,900
     - 9
     - 1,423,872 cycles, 53%

``LANES`` is set to 3, the count nearest 32,000 cells that still sweeps the full
grid within a window. The testbench measures 2,366,862 cycles from the last
accepted beat of a window to its last report beat.

The planned size of about 32,000 cells therefore does not hold. At three lanes
the frozen RTL synthesizes to 44,436 logic cells (Patchouli-PRD runs,
synthesized cells by unit), 27,141 of them in the lanes, whose three 12 x 14
multipliers and two squarers each are fixed by the arithmetic. The placed
block of run 16 holds 56,420 instances, the difference being scan, tree,
repair and hold buffers and tie cells. The function is neither padded nor
cut to meet the estimate, and the specification's limit of 64,000 cells
holds. The block also has seven macros (four tone, three accumulator)
rather than the eight that four lanes would give.

Floorplan and clocking
======================

The outline is a 1.4:1 rectangle at 53% starting utilization, counted as
standard-cell area with scan flops, before buffering and the clock tree, plus
macro area, over core area. The macros (tone 784.48 x 191.34 um, accumulator
702.83 x 136.97 um) block Metal1 to Metal4 and have every signal pin on one long
edge. They stand in two columns of facing pairs, so each pin edge faces a logic
channel and backs face backs. The sizes below are derived by the floorplan
script from the synthesized area; the runs table records the values of each
run.

RTL freeze
----------

The RTL is frozen at commit 3ac2ef2 (the falling-edge reset stage of the
macro-input registers, commits 2481581 and 3ac2ef2, was its last change).
The outline is fixed there: the RTL of commit 2481581 synthesized to 787,671 um2 of cells (scan flops
counted, synthesis buffers left out) and 889,210 um2 of macros, which at 53%
gave a core of 2,104.8 x 1,504.44 um (aspect 1.399) inside a die of
2,165.28 x 1,564.92 um. The frozen RTL synthesizes to 786,956 um2 of cells,
which gives 52.93% in that core (run 12). flow/floorplan.mk now sets that
core instead of deriving it, so later synthesis changes do not move the
outline.

The core_clk tree is built from the south pin up a double-width, double-spaced
trunk in the centre band, then branches west into C1, C2 and the ingress band
and east into C3, C4 and the selector band, with leaf clusters of at most eight
sinks. Macro clock pins sit mid-edge in the channels. The targets are insertion
delay at most 2.7 ns and skew at most 0.6 ns over every sink, macros included,
at the slow corner. The tone macros' branches must not arrive later than their
read-data registers.

Port cells
----------

Every signal input has an sg13g2_antennanp at the core edge in front of its
pin, and every port buffer (or a constant output's tie cell) stands there
too (flow/port_cells.tcl, after detailed placement). The pin's wire to its
cells is then a run of about 30 um across the die margin on the pin's own
layer, so a top gate on an output meets the driver's diffusion at the pin's
layer, and an input gate of the block is protected by the diode whatever
metal the top adds. On the south edge, whose pins are on Metal2, the diode
of an input or the driver of an output lies under the pin's track, and
cells that do not fit beside each other are stacked a row inwards. The
tree builder takes every load of a clock net for a sink, so the diodes of
``core_clk`` and ``fe_clk`` are taken off their nets while the tree is
built and put back after it.

Every port cell keeps its spot from the placement to the final layout
(flow/port_hold.tcl). The spot is the cell's edge that faces the pin on the
west and east edges, and the centre of the pin that lies under the pin's
track on the south and north edges. It is stored on the instance, and the
cells are FIRM, so no legalization moves them. Repair may still resize a
port buffer, which keeps its origin, so each legalization first sets the
resized cells back on their spots. A resized cell on the south or north
edge that no longer fits its row takes the next free row on its pin's
track. scripts/check_port_cells.tcl compares every stage's database with
the placement's spots. In release 1.2 the port buffers were movable, and
the tree and global-route stages moved 60 of the 235 port cells, two of
them 5.8 and 3.9 um off their pins' Metal2 tracks (run 52).

The router can still take a short pin net over Metal3 or Metal4. Such nets
are routed again in corridors, obstructions on every layer above the pin's
layer from the pin to its cells with 5 um of margin (flow/pin_corridors.tcl),
in the fill stage of the base and at the start of the ECO's last pass,
two rounds each. Both sessions start with a fresh router, which reads the
obstructions; in the detailed routing session, where the router had run
before, they changed nothing (run 53).

``fe_clk``'s pin lies below the tone macro of bank 0 (even), and the first
free row above that macro is 250 um away. Its diode stands in the row under
the macro's keep-out, in a hole of its own size cut in the keep-out, whose
largest side stays one blockage over the macro and its halo. The same is done for the diodes of ``s_axis_tdata[63:60]``, whose
nearest row is the sliver beside bank 1 (even). In release 1.1 the port
buffers were placed with their logic, up to 580 um from their pins, and 44
output nets reached their driver only through Metal4 or Metal5.

Macro pin diodes
----------------

An SRAM macro's input pin brings its own wire inside the macro to the
antenna ratio of its gate: the abstracts give up to 16.4 um2 of Metal2
(``ANTENNAPARTIALMETALAREA``) on 0.20085 um2 of gate, 41% of the kit's
cumulative ratio of 200 (``ANTENNACUMAREARATIO``), and each input pin's
ratio of that wire alone (``ANTENNAMAXAREACAR``). The router's antenna
check (check_antennas, repair_antennas) takes the pin's gate area and
leaves that wire out. A net from a register to an accumulator address pin
that climbs to Metal4 leaves the pin's lower part, Metal1 to Metal3, joined
to no diffusion. The antenna repairs after global and after detailed
routing work to a 15% margin under the kit's ratios (PRD_ANTENNA_MARGIN,
flow/port_hold.tcl), since gates of standard cells that the router's check
passes can still read just over the limit on the GDS.

The flow therefore reads run-time copies of the two SRAM abstracts
(scripts/macro_antenna_lef.py, written by the project Makefile into the
work folder) in which each input pin's gate area carries its own wire: with
the pin's own ratio r and the limit R = 200, a routed metal area A on gate
g' = g (1 - r/R) reaches R exactly when the drawn (A + r g)/g does, and the
copy states g' times 0.95, so the router reads each macro input 5% stricter
than the drawn layout. For ``A_ADDR[0]`` of the tone banks that is 0.1477
um2 for 0.20085. The copies change nothing else. The global-route and
detailed-route antenna repairs, and the sign-off's antenna check, which
reads the database's macro abstracts, then see these pins as drawn.

Each macro input whose net a logic cell drives therefore has an
sg13g2_antennanp of its own (flow/macro_diodes.tcl, after the port cells at
placement). It stands in the first free row outside the macro's keep-out,
on the macro's pin edge, with its pin under the macro pin's Metal2 track,
or a site or more to the side where a neighbour holds the track, and a row
further out where the nearest row is full, so that the shortest join from
the pin to the diode is a straight Metal2 drop, and every layer of the
pin's part of the net then joins the diode's 2.0 um2 of diffusion, over the
0.16 um2 from which the kit counts a diode. The router may still join it
only on a layer above the one on which it reaches the pin, so that the
pin's part of the net below that layer reaches no diffusion; the
abstracts' gate areas above make the router's repair see such a net. The
diodes keep their spots like the port cells: FIRM, with a recorded spot,
so that scripts/check_port_cells.tcl
compares them in every stage's database. They are not dont_touch, so that
repair can buffer a net in front of some of its loads, and every
legalization first puts a diode that repair left on the driver's side of
such a buffer back on its pin's net. The clock inputs' diodes are
placed with the others but joined to the leaf nets only after the tree is
built, since the tree builder takes every load of a clock net for a sink.
The inputs tied to a constant keep no diode of their own: their tie cell
drives that pin alone and stands beside it, and its 0.30 or 0.39 um2 of
output diffusion counts as a diode.

A macro output's wire inside the macro counts towards the gates that it
drives in the same way, so each gate that a macro output drives has a diode
beside it too, placed after placement's setup repair and legalized with the
cells.

The antenna ratios with the macros' own metal and gates are measured on the
GDS by scripts/check_antenna_gds.py: the kit's KLayout antenna deck in a
stricter form, written from the kit's own deck at run time, in which a
diode or driver counts on a layer only when the metal up to that layer
joins it. The kit's deck as written lets a diode anywhere on a net protect
every layer, and passes a gate whose diode is joined only above the gate's
part of the net (the check's ``above`` case). The sign-off's antenna check
reads the database's wires against the abstracts that the database holds,
which are the copies above, so it sees the pins' own wire as the abstracts
state it but not the drawn macros, and its DRC leaves antennas aside;
signoff/pending holds the item with a reason that starts with 'tool:', and
the own check stands in. Its figures are in the README.

Parasitics and margins
----------------------

The flow estimates wires with layer capacitance fitted to this block's own
extraction (flow/layer_rc.tcl). The kit's platform values put Metal5 at
0.086 fF/um, half of the 0.175 fF/um that the extraction of a routed run
gives, and long nets carry about 45% of their length on Metal5, so their
delay was under-estimated by up to 1.5 ns. Each corner's capacitance is the
fit scaled as sign-off scales the extraction (1.12 at slow, 0.88 at fast).

Setup is repaired to 0.3 ns above zero after the tree and after global
routing, since detailed routing still adds detours round the macros that no
estimate sees. Hold is repaired to 0.1 ns. Every repair before routing keeps
slew and capacitance 20% under their limits and buffers with sg13g2_buf_2 or
larger, because the long nets are only known once they are routed: in run 16
4,935 of the fanout buffers placed before the tree were sg13g2_buf_1, and
chains of them drove up to 197 fF at 1.2 ns of slew on the worst paths after
routing. After detailed routing one round of repair runs on the extracted
view (setup to 0.05 ns, slew and capacitance to 10% under their limits, hold
in the func and shift modes), and the repaired nets are routed again.
Further rounds gained little, because the new routes of the repaired nets
undo about as much as the repair gains. The ECO stage below then takes the
last paths.

Clock tree
----------

Each clock gate of the RTL is split into copies of at most eight registers
each, within 250 um and never with registers on both sides of a macro, and
each copy stands at the centre of its registers (flow/clock_gates.tcl). A
register across lane 1's accumulator from its gate read 203 ps of clock
slew at typical in run 34, because its wire went round the macro. The tree builder builds the tree of each clock port
to the gates' clock pins and the ungated registers only (``-clk_nets``), and
each gate drives its registers through one sg13g2_buf_8 beside it. Built
through the gates as well, the tree put a root buffer and two levels of
sg13g2_buf_16 behind every one of the 809 gate copies: 2,388 buffers and
107,000 um2, a tenth of the cell area, with 47,000 um2 in the selector band
alone, which took that band to 73.4% (run 23). A gate of drive strength 1
driving its registers directly gave 0.73 ns of clock slew at the slow corner
(run 29).

The tree builder's own non-default rules (double spacing on most clock nets)
are taken off after the tree is built, and only the trunk keeps a rule of
double width and double spacing (the nets that carry the clock to at least a
sixteenth of its leaf drivers, about 50). With the builder's rules global
routing stopped once in maze routing on a gated branch (GRT-0183), and every
net with a rule has to be routed afresh when the routed database is opened
in a session of its own (see Rerouting below).

Clock buffers sized for their loads
-----------------------------------

The tree builder puts sg13g2_buf_16 on nearly every level, and each gate
copy drives its cluster through an sg13g2_buf_8 (Clock tree above), while
most of them drive a few gates or eight registers. In release 1.0 the two
sizes drew 24.6 mW of the block's 107.4 mW, 15 mW of it inside the buffers.
After the tree, flow/clock_sizing.tcl walks each clock from its port and
gives every clock buffer the smallest size whose net keeps its slew within
155 ps at the slow corner on placement parasitics, about 100 ps at typical
against the 150 ps allowed. Walking from the root, a buffer sized later
only unloads the nets above it. The balancing and useful-skew branches
that follow are built on the sized tree.

In run 43 the 1,334 tree and gate buffers became 757 sg13g2_buf_2, 367
sg13g2_buf_4, 156 sg13g2_buf_8 and 54 sg13g2_buf_16. Sign-off's clock power
fell from 26.7 to 16.0 mW and the block's from 107.4 to 96.5 mW, while the
insertion delay rose from 1.733 to 2.036 ns, the skew over registers and
macro pins from 0.458 to 0.548 ns, and setup slack fell from +0.174 to
+0.068 ns (runs/power_1.rst).

Skew balancing and useful skew
------------------------------

The tree builder balances the gates' clock pins against the ungated
registers, so a gated register comes a gate and a buffer later than an
ungated one, and the tone macros hang on upper tree nets: at global route
the macro clock pins came from 1.425 ns and the registers from 1.808 ns at
the slow corner (run 30). After the tree every core_clk register and macro
clock pin that is more than 0.40 ns ahead of the latest register gets a
later branch of buffers on its leaf net, up to that floor
(flow/useful_skew.tcl), which leaves 0.2 ns of the 0.6 ns target for the
changes that routing brings. Each balancing buffer is inserted as
sg13g2_buf_8 and then takes the smallest size that keeps its net within
the clock buffers' 155 ps at slow, and a buffer that only drives the next
one of its branch takes sg13g2_buf_2. In release 1.1 all 163 branch
buffers stayed sg13g2_buf_8, 72 of them on a single clock pin, and drew
1.22 mW in sign-off's instance table of the base (run 46). Falling-edge
registers count from the falling edge.

Then each core_clk register with less than 0.7 ns of setup slack at its
inputs (placement parasitics, before repair) is given a later clock by half
the difference between the slack of the paths it launches and the slack it
captures, by at most 0.5 ns. No register is moved later than the latest
register less 0.15 ns, because repair and legalization move the branch
buffers afterwards: in run 23, with 50 ps, the branches came out up to
0.13 ns later than built and set the skew (run 16, without balancing or
this bound, reached 0.703 ns of skew at slow after routing). The branches
of useful skew stay sg13g2_buf_8: sized for their loads as well, they came
out later against the tree once routed, and in run 49 the latest register
of the ECO was one of them, which set the skew at 0.606 ns. Hold at the
moved registers is left to the repair that follows.

Routing still moves the branches against the tree. On run 52's routed base
the plain tree's latest register came at 2.072 ns at slow (2.360 ns on the
tree stage's estimate), and 16 useful-skew registers came later, up to
2.201 ns. The leaf net above the latest of them carried 0.324 pF routed
against 0.101 pF estimated, and repair had left 15 of the 16 with 0.98 ns
or more of setup slack. So the route repair's first extracted view takes
out every useful-skew branch whose latest register comes later than the
plain tree's latest register less 0.02 ns (flow/useful_trim.tcl). Its
registers go back to the net that fed the branch, and setup and hold
repair follow in the same round. The branches' buffers are named
prd_skew_useful_*, and the clock-tree check requires every useful-skew
register to come before the plain tree's latest one. On a copy of run
52's routed base this took out 11 branches (22 registers), and the skew
over registers and macro pins fell from 0.578 to 0.446 ns, with setup slack
from +0.235 to +0.226 ns (run 55, runs/handoff_3.rst).

Routing also moves the plain tree's branches against each other. On run
59's routed base the registers and macro pins came from 1.479 to 2.157 ns
at slow, 0.678 ns of skew, while the same tree read 1.767 to 2.145 ns on
placement parasitics both at the tree stage and on the final database: the
tree was not changed after the tree stage, but the extraction took its
branches from 0.05 ns later to 0.40 ns earlier than their estimate. The
earliest were the eight registers behind u_diff_former's gate copy split5,
which hangs on a level-5 buffer; the latest the three behind lane 2's
copy split112, whose leaf buffer drives four gate copies over 200 um. So
the route repair's first extracted view also balances the tree
(flow/skew_balance.tcl). Each leaf net is a group: the registers and
macro pins that its driver clocks. A group whose latest sink comes after
99.9% of all sinks gets its driver, and the first tree buffer above it, one
size up. Sizing brings the plain tree's latest register earlier, so the
sizes go back if a useful-skew register then comes within 0.02 ns of it.
Then, in up to three passes, one buffer (prd_skew_bal_*) goes ahead of the
highest tree cell whose sinks all come more than 0.45 ns before the latest
sink, where, delayed by the 0.12 ns that a buffer is taken to add, its own
latest sink stays 0.03 ns before the latest and its useful-skew registers
0.02 ns before the plain tree's latest register. The useful-skew trim runs
before the balance, and setup and hold repair after it, in the same round.

The balance takes out no buffer that it inserted: destroying cells in the
incremental global route where it had inserted its buffers ended the route
session with a segmentation fault when the nets were routed again (run 61,
runs/handoff_5.rst). In run 63 the first extracted view read 1.507 to
2.188 ns; the balance sized three buffers up and put 24 ahead of subtrees,
for 1.642 to 2.092 ns before routing again, and the own clock-tree check
read 0.428 ns of skew on the routed base and 0.481 ns on the ECO, which
does not balance the tree again.

Drivers sized for their wires at global route
---------------------------------------------

Repair at global route (ORFS's repair_timing with a 0.3 ns margin) stalls
on paths whose drivers have no larger size: most of the kit's complex gates
(a221oi, a22oi, nand3, nand4, o21ai, xor2, xnor2) come in drive 1 only, and
the fanout trees that repair_design builds are chains of sg13g2_buf_2. On
run 37's global route it stopped at -0.583 ns after 455 moves, with
sg13g2_xnor2_1 gates driving 130 to 156 fF and sg13g2_buf_2 fanout buffers
230 to 280 fF on paths within 0.8 ns of failing, and detailed routing then
began its repair at -0.878 ns on the extracted view. Sizing after routing
reaches such drivers only a few at a time (runs 35 and 36).

flow/grt_sizing.tcl (POST_GLOBAL_ROUTE_TCL) therefore sizes every driver on
a path within PRD_GRT_SIZE_SLACK (0.8 ns) of failing on the global-route
view before any wire is drawn: a buffer or inverter goes up a size while its
load is above 12 fF per unit of drive, a drive-1 gate above 16 fF takes its
drive-2 twin where the kit has one and otherwise gets an sg13g2_buf_4 at its
output pin, so that it drives one input over a short wire. Flip-flops, clock
gates and the clock tree are left alone. The changed cells are legalized,
their nets routed again globally, and the pass repeats, three times at
most. The bound covers the loss from the global-route estimate to the
extracted view measured on runs 35 and 37 (0.30 to 0.40 ns) with margin,
so that paths which that loss would make fail are sized too.

Runs 39 and 40 took run 37's global route through the sizing and detailed
routing. Run 39, one pass within 0.5 ns, took the estimate to +0.150 ns (39
cells resized, 27 buffers) and began the route repair at -0.206 ns. Run 40,
with the settings above, read +0.144, +0.209 and +0.209 ns over the three
passes (104, 27 and 10 cells resized; 51, 8 and 5 buffers), began the route
repair at +0.095 ns and the flow's ECO at +0.061 ns. The worst path left at
global route is a tone macro's read (6.84 ns clock-to-output at slow) to its
read-data register.

ECO after routing
-----------------

An ECO stage (flow/eco.tcl) follows the route repair in the detailed
routing session. Each pass extracts the layout, puts a buffer at the driver
of every net with a slew or capacitance miss and of every driver with more
than 0.5 ns of output slew on the worst path to a failing endpoint, repairs
hold in both modes, and routes the changed nets again. The misses that
remain after the route repair are small cells and macro outputs driving
detours round the macros, so a buffer next to the driver takes the long wire
off it. Resizing cells instead moved neighbours by up to 28 um, and the
rerouted nets lost more than the sizing gained. Run in a session of its own
on run 16's routed database (run 17), two passes took setup from -0.713 to
+0.048 ns and the slew and capacitance misses from 36 and 16 pins to none on
the extracted view, but 25 of the 48 trunk nets came out open.

Rerouting
---------

Detailed routing in a session of its own reads every existing wire from the
database at the default width of its layer, the wires of nets with a
non-default rule included, and then reroutes round them. On run 16's routed
database it began with 2,526 violations on an unchanged layout, and left 25
trunk nets open. Within the detailed routing session the router keeps its
own copy of the wires, which is why the route repair never opened a net.
Where the routed database is opened in a session of its own (the kit-update
ECO), the wires of every net with a rule are removed and routed again from
their guides. On run 16's database this left no open net and no violation,
in 13 minutes at eight threads.
