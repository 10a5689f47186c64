Run 43: clock buffers sized for their loads
===========================================

Release 1.0 draws 107.38 mW on its base (sign-off's power_mw, the workload
at 120 MHz, typical corner; run 41, and run 42 to the last digit). Read from
sign-off's power/instances.tsv of run 42, the clock network is about half
of it: the scan flops' clock pins, 671 sg13g2_buf_16 (14.2 mW, 8.9 mW of it
inside the cells) and 1,604 sg13g2_buf_8 (10.4 mW, 6.2 mW inside). Of the
buf_16, 495 were the tree builder's, on every level from the trunk to the
buffers that drive eight clock-gate copies (40 fF of pins), and every one
of the 839 gate copies drove its eight registers through an sg13g2_buf_8.

A gate-level simulation of the whole workload on run 42's 4_cts netlist
(the project's power estimate, 105.0 mW against sign-off's 107.4 on the
final layout) counts 4,438 of the 6,835 flops clocked in a mean cycle, and
their outputs change in 22% of those cycles. The lanes' 3,100 registers are
clocked in every cycle of the sweep, which fills the workload, and so are
1,071 ungated core_clk registers; the selector, configuration, report and
FIFO are gated to a few percent of the cycles.

Cause and fix
-------------

The tree builder picks the largest buffer for every level, and
flow/clock_gates.tcl gives every gate copy the same sg13g2_buf_8 whatever
its cluster's wire. flow/clock_sizing.tcl now walks each clock from its
port after the tree is built and gives every buffer the smallest size whose
net keeps its slew within 155 ps at the slow corner on placement parasitics
(about 100 ps at typical, where 150 ps is allowed)::

    [INFO FLW-0970] clock buffers before sizing: sg13g2_buf_16 495 sg13g2_buf_8 839
    [INFO FLW-0971] clock buffers after sizing for 155 ps at slow: sg13g2_buf_4 367 sg13g2_buf_8 156 sg13g2_buf_2 757 sg13g2_buf_16 54

Run 43 built the base of that flow to 6_final.odb on run 42's synthesis and
placement (the same inputs, rebuilt in a build folder of its own) and ran
``signoff run signoff/prd.toml --only clocks,power,slack,electrical``, which
passed::

    PASS  electrical   19 of 19 items passed, 210 s
    PASS  slack        39 of 39 items passed, 210 s
    PASS  clocks       13 of 13 items passed, 304 s
    PASS  power        4 of 4 items passed, 1197 s
    figures: power_mw=96.546 period_ns=8.333 setup_slack_ns=0.067938 hold_slack_ns=0.088164

Power by group, from sign-off's instance tables (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Run 42 (release 1.0)
     - Run 43
     - Change
   * - SRAM macros (7)
     - 38.22
     - 38.22
     - 0.00
   * - Scan flops (6,835)
     - 30.04
     - 29.86
     - -0.18
   * - Clock buffers: tree, gate drivers, skew branches
     - 23.31 (1,637)
     - 13.09 (1,616)
     - -10.21
   * - Clock gates (839)
     - 3.12
     - 2.59
     - -0.53
   * - Other buffers
     - 3.74
     - 3.81
     - +0.07
   * - Other logic
     - 8.96
     - 8.98
     - +0.02
   * - Total (sign-off's power_mw)
     - 107.38
     - 96.55
     - -10.83

The gates draw less because their clock pins see slower edges from the
smaller buffers. The rest of the block is unchanged.

What it cost
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 42
     - Run 43
   * - Setup slack, sign-off (slow, func)
     - +0.174 ns
     - +0.068 ns
   * - Hold slack, sign-off (fast)
     - +0.051 ns (shift)
     - +0.088 ns
   * - Clock slew at typical, sign-off
     - 117.1 ps
     - 115.7 ps
   * - Insertion delay at slow, own check
     - 1.733 ns
     - 2.036 ns
   * - Skew over registers and macros at slow, own check
     - 0.458 ns
     - 0.548 ns
   * - Hold buffers, own check
     - 294, 0.51%
     - 356, 0.63%
   * - Sign-off's clock_skew_ns (every sink, gates included)
     - 0.773 ns
     - 1.007 ns

Global-route repair and the route repair started about where run 42's did
(wire sizing after: +0.185 ns against +0.209 ns; route repair round 1,
func: -0.042 ns against -0.027 ns), and one ECO pass met the flow's
extracted view at +0.068 ns. Smaller buffers spread the tree's arrivals:
the registers came 1.574 to 2.036 ns at slow, and the skew target keeps
0.05 ns. The fe_clk registers, which no target covers, spread 0.78 ns.

Not run on this database: the rest of sign-off (function, logic, layout
and decks), the ECO, the outline, TopMetal2 and scan-shift checks. The
power goal of the base (96.6 mW) is met by 0.05 mW only, and the ECO
database drew 0.75 mW more than the base in release 1.0, so the
ECO's goal (97.3 mW) needs more than this change.
