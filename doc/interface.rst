=================================
Patchouli-PRD interface
=================================

The block has one AXI4-Stream slave for tones and configuration, one
AXI4-Stream master for reports, two asynchronous clocks with their resets, and
the scan ports. This document gives everything that is seen at the ports, so
that the block can be verified from it. The function and arithmetic are in the
plan (Patchouli-PRD preamble detector: plan).

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Budget
   * - ``s_axis_tdata``
     - in
     - 64
     - fe_clk
     - west
     - 14.0 ns input delay
   * - ``s_axis_tuser``
     - in
     - 2
     - fe_clk
     - west
     - 14.0 ns input delay
   * - ``s_axis_tvalid``
     - in
     - 1
     - fe_clk
     - west
     - 14.0 ns input delay
   * - ``s_axis_tlast``
     - in
     - 1
     - fe_clk
     - west
     - 14.0 ns input delay
   * - ``s_axis_tready``
     - out
     - 1
     - fe_clk
     - west
     - 14.0 ns output delay
   * - ``m_axis_tdata``
     - out
     - 64
     - core_clk
     - east
     - 4.2 ns output delay
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - east
     - 4.2 ns output delay
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - east
     - 4.2 ns output delay
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - east
     - 3.3 ns input delay
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - 8.333 ns period
   * - ``fe_clk``
     - in
     - 1
     -
     - south
     - 32.552 ns period
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - bounded at 8.0 ns
   * - ``fe_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - bounded at 8.0 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - south
     - 10.0 ns input delay in ``shift``
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - south
     - 10.0 ns input delay in ``shift``
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - south
     - 10.0 ns output delay in ``shift``

Budgets count from the mean clock arrival at the registers, and minimum delays
are 0. Data ports are driven by sg13g2_buf_4 and loaded with 20 fF. Clock,
reset and ``test_mode`` ports are driven by sg13g2_buf_8. Report outputs come
straight from flops, and ``m_axis_tready`` feeds only register enables.

Ingress stream
==============

A transfer takes place on a rising edge of ``fe_clk`` with ``s_axis_tvalid`` and
``s_axis_tready`` high. The stream carries packets, each ended by
``s_axis_tlast``. The front end sets ``s_axis_tuser`` only on the first beat of
a marked packet, and sends 0 on every other beat:

.. list-table::
   :header-rows: 1

   * - ``s_axis_tuser`` on a packet's first beat
     - Packet
   * - ``2'b00``
     - tone packet that continues the open window
   * - ``2'b10``
     - tone packet that starts a window (group 0, beam 0)
   * - ``2'b01``
     - configuration packet
   * - ``2'b11``
     - malformed; the packet is discarded up to its ``s_axis_tlast``

A beat with a nonzero ``s_axis_tuser`` always starts a new packet. If a packet
is open when it arrives, the open packet ends there as a short packet.

Tone packets
------------

A tone packet holds the 64 tones of one beam for one group, in 22 beats:

.. list-table::
   :header-rows: 1

   * - Bits of beat ``k`` (0 to 21)
     - Content
   * - [19:0]
     - tone ``3k``
   * - [39:20]
     - tone ``3k + 1`` (ignored in beat 21)
   * - [59:40]
     - tone ``3k + 2`` (ignored in beat 21)
   * - [63:60]
     - ignored

A tone holds ``I`` in bits [9:0] and ``Q`` in bits [19:10], both signed. Tone
``8 + sc`` carries subcarrier ``sc`` (0 to 47) of the NPRACH resource; tones 0
to 7 and 56 to 63 carry the neighbouring bins.

A window is 48 tone packets, in the order group 0 beams 0, 1, 2, then group 1
beams 0, 1, 2, and so on to group 15. Its first packet is marked as a window
start. Packet ``n`` of the window holds group ``n / 3`` and beam ``n mod 3``.
The window closes with the last beat of its 48th packet.

A window is discarded, and counted in the status beat's dropped-window field,
when:

- a tone packet ends before its 22nd beat (short packet), or a nonzero
  ``s_axis_tuser`` arrives inside it;
- its 22nd beat has no ``s_axis_tlast`` (long packet); the beats up to the next
  ``s_axis_tlast`` are discarded;
- a window-start packet arrives while it is open; the new packet starts a new
  window;
- ``fe_rst_n`` asserts while it is open.

A window open at ``core_rst_n`` is discarded without a count.
After a discarded window the parser takes no tone packet until the next
window-start packet. A tone packet without a start marker while no window is
open is discarded up to its ``s_axis_tlast``, without a count.

Configuration packets
---------------------

A configuration packet has one register write per beat, any number of beats:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [31:0]
     - data
   * - [39:32]
     - register address
   * - [63:40]
     - ignored

The writes are staged and committed to the shadow set together with the
packet's ``s_axis_tlast``. A packet that is cut (by a reset, or by a nonzero
``s_axis_tuser`` before its ``s_axis_tlast``) commits nothing. A write to an
address that is not in the map is ignored; later writes to one address in a
packet override earlier ones. A configuration packet may come between the tone
packets of an open window; the window goes on after it. A malformed packet
between tone packets leaves the window open too.

The shadow set is copied to the active set when a closed window is handed to
the sweep. A window is swept with the shadow set as it stood at the hand-off,
which holds every configuration packet that was completed before the window's
last tone packet (the parser takes nothing after that packet until the
hand-off).

Configuration registers
=======================

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``THRESHOLD``
     - [31:0]
     - 0x00000001
     - lowest score that enters a list
   * - 0x01
     - ``CELL0``
     - [8:0] cell identity, [22:16] repetition index ``t0``
     - 0
     - beam 0
   * - 0x02
     - ``CELL1``
     - as ``CELL0``
     - 0
     - beam 1
   * - 0x03
     - ``CELL2``
     - as ``CELL0``
     - 0
     - beam 2
   * - 0x04
     - ``SWEEP``
     - [2:0] beam enable, [6:4] first shift index, [10:8] last shift index
     - 0x00000707
     - beams and shifts swept
   * - 0x05
     - ``INJECT``
     - [0] enable, [3:1] lane, [7:4] pair ``j``, [13:8] preamble, [18:14] bit,
       [30:19] step
     - 0
     - error injection

Bits not listed are ignored. A cell identity above 503 is used as written.

``SWEEP``: a disabled beam is not swept and its eight report entries are
invalid. The shift index ``i`` (0 to 7) stands for ``s = i - 4``. Shifts from
the first to the last index are swept; if the first is above the last, no shift
is swept for any beam.

``INJECT``: when enabled, the sum of the given lane is corrupted once in the
sweep, at the accumulation of the given pair and preamble in the given step.
The step counts every step of the sweep from 0 (beams, shifts and steps in sweep
order). The bit is 0 to 15 for ``I`` and 16 to 31 for ``Q``. A lane number of
``LANES`` or more, a pair above 11 or a preamble above 47 injects nothing. A
lane whose ``h`` is 512 or more still counts the mismatch, but lists no
candidate. Steps above 4,095 cannot be selected; the field does not wrap.

Report stream
=============

The report of a window is 25 beats: the eight entries of beam 0 in rank order,
then beam 1, then beam 2, then the status beat with ``m_axis_tlast``. A beat is
transferred on a rising edge of ``core_clk`` with ``m_axis_tvalid`` and
``m_axis_tready`` high. ``m_axis_tvalid`` stays high and the data stay unchanged
until the beat is accepted.

.. list-table:: Entry beat
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - score
   * - [35:32]
     - drift index ``d``
   * - [40:36]
     - fractional offset index ``f``
   * - [43:41]
     - shift ``s`` (two's complement, -4 to +3)
   * - [49:44]
     - preamble
   * - [50]
     - flag: a checked accumulation of this candidate mismatched
   * - [51]
     - valid
   * - [54:52]
     - rank (0 is the highest score)
   * - [56:55]
     - beam
   * - [63:57]
     - 0

An invalid entry has every field 0 but beam and rank.

.. list-table:: Status beat
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - mismatches in this window's sweep, saturating at 65,535
   * - [31:16]
     - window number: windows handed to the sweep since the core reset, this
       one included, modulo 65,536
   * - [39:32]
     - windows dropped since the previous status beat (or since the core
       reset) up to the cycle in which this beat is first presented,
       saturating at 255
   * - [62:40]
     - 0
   * - [63]
     - 1

Throughput
==========

The ingress accepts one beat per fe_clk cycle while the FIFO has room. A window
of 1,056 beats takes 34.4 us at full rate. The sweep of a window with the full
grid takes about 2.37 million core cycles (19.7 ms) at three lanes, counted
from the last accepted beat of a window to its last report beat, and must end
within the window period of 2,688,000 cycles.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Accumulator port A and port B in one cycle
     - Never the same word: port A reads the other buffer during pairs 0 and 1,
       and otherwise reads a word of the current pair while port B writes one of
       a term issued a few cycles earlier, 48 cycles apart for one word.
   * - Tone writes and sweep reads
     - Never in one macro: a window is written only into a bank pair that holds
       no waiting window and is not being swept.
   * - Window close and the next packet
     - After the last beat of a window the parser takes no beat until the window
       is handed to the sweep. With no window being swept or reported, the
       hand-off comes within nine core_clk cycles of the fe_clk edge that
       accepts the window's last beat, and the FIFO does not fill. Otherwise
       the FIFO fills (up to eight beats are accepted after the close) and
       then holds the stream with ``s_axis_tready`` low.
   * - Configuration against the sweep
     - A configuration packet changes only the shadow set. The window being
       swept keeps the active set that it was handed with.
   * - Configuration and the window it applies to
     - A window is swept with every configuration packet completed before its
       last tone packet. A packet after the last tone packet applies to the next
       window.
   * - Hand-off against the report
     - The next window is handed to the sweep only after the previous report's
       status beat has been accepted. While ``m_axis_tready`` is low the report
       waits, then the closed window waits, then the ingress holds the stream.
   * - Two candidates of one preamble in one list
     - A preamble is listed at most once. A later candidate replaces the entry
       only with a strictly higher score.
   * - Equal scores
     - Between lanes, the lower lane wins. In a list, the older entry stays
       ahead of the new one.
   * - ``INJECT`` and a mismatch in the same accumulation
     - One mismatch.
   * - Readout of the sweep's first step
     - Never inserted, flagged or counted.

Resets at the ports
===================

.. list-table::
   :header-rows: 1

   * - Event
     - Ingress port
     - Report port
   * - ``core_rst_n`` low
     - ``s_axis_tready`` falls at once and stays low until two fe_clk edges
       after the release
     - ``m_axis_tvalid`` falls at once; a report in progress is lost
   * - ``fe_rst_n`` low
     - ``s_axis_tready`` falls at once and stays low until four fe_clk edges
       after the release; beats accepted but not yet parsed are lost: a
       configuration packet among them commits nothing, and a window that
       they start is not counted
     - unaffected; a waiting window is swept and reported
   * - both
     - as either
     - as ``core_rst_n``

After a reset the first packet that is taken is the first one whose first beat
has a nonzero ``s_axis_tuser``; a tone packet must then be a window start. The
minimum reset lengths are 2 core_clk periods for ``core_rst_n`` and 1 fe_clk
period for ``fe_rst_n`` (plan, Minimum reset lengths).
