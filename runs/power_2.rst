Power attempt 2: clock gates on registers that hold their value (not merged)
==========================================================================

The workload simulation of run 43's record counts, for each flop, the
clock edges it receives and how often its output changes. Registers that
are clocked in every cycle of the sweep and hold their value in nearly all
of them (Q changes, share of clocked cycles):

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Q changes
   * - lane flags, one per preamble and buffer
     - 288
     - 0
   * - hop generator (x1, x2, hop offsets)
     - 172
     - 0.001
   * - lane phase and coefficient stages (s1_theta, s2_cos, s2_sin, s3_c, s3_p, s3_m)
     - 201
     - 0.007
   * - lane step and readout copies (in_hbase, in_ro_hbase, res_h)
     - 81
     - 0.001
   * - read-data registers of the tone bank pair that is not read
     - 120
     - 0
   * - selector load and valid, report counters
     - 88
     - 0

An RTL change put each group behind a ``prd_clock_gate`` whose enable
covers every cycle in which the group's next value can differ from its
present one (flags in groups of eight by their clear and set masks, the
phase stage by ``theta != s1_theta`` and the two stages after it one and two
cycles later, the hop generator while it shifts or starts, the read-data
registers on the edge after a read of their pair, the broadcast's step
fields on a new ``bc_step_new`` bit). Counted at 2.6 uW a clocked flop at
typical, it saves about 2.9 mW of clock-pin power, less about 0.1 mW for 58
new gates, before the leaf buffers behind the closed gates.

Checks of the changed RTL (``signoff run signoff/prd.toml --only
lock,design,bench,coverage,mutants`` in a checkout of its own)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 296 s
    PASS  coverage     3 of 3 items passed, 313 s
    FAIL  mutants      1 of 2 items passed, 1295 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

Each changed module was proved equal to its release-1.0 version by
k-induction on a miter in SymbiYosys (every gate as a register enable,
``scan_en`` low), and each proof failed on a planted fault. The lane proved
only with its product and square registers fed from free values shared by
both copies; the whole lane did not converge in 25 minutes. The four-state
run passed.

The draw takes mutants from the new enable logic. Two survivors there change
no output (an enable term of the read-data registers stuck at 0, which only
clocks them more often, and a flag gate's test enable stuck at 1), but the
proof that would set them aside did not finish within its limit. Two more
are real changes that no run of the bench sees: one bit of a flag group's
clear mask inverted, since only one flag is ever planted, and
``in_ro_hbase`` never reset. Release 1.0 caught 26 of 30. The testbench is
locked for this job, so no run can be added to catch them, and the change
was not merged: the function checks would no longer pass. A smaller set of
gates, with fewer new expressions in the draw, is the next candidate if the
flow's savings fall short.

Not run: synthesis timing of the new enables (an 8-bit compare after the
phase computation and a 36-bit compare of two quasi-static register sets in
the difference former), and the flow.
