Runs 43 and 44: clock buffers sized for their loads
===================================================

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

The ECO
-------

Run 44, ``make eco`` on run 43's base, applied the kit update as in
release 1.0.
Setup began lower than on release 1.0's base (-0.252 ns against
-0.126 ns), since the base has 0.1 ns less margin, and one pass met the
flow's extracted view with more instances changed::

    [INFO FLW-0971] ECO pass 1, before, func: setup -0.252, hold -0.033, tns -3.97, slew 0, cap 4
    [INFO FLW-0984] ECO pass 1, legalized: 205 added, 0 removed, 415 resized, 0 moved, 620 of 54401 base instances changed (1.14%)
    [INFO FLW-0971] ECO pass 2, before, func: setup 0.034, hold 0.073, tns 0.00, slew 0, cap 0

``signoff run signoff/prd_eco.toml --only clocks,power,slack,electrical``
passed, and ``make eco-checks`` passed (0 withdrawn cells, 621 of 54,401
base instances changed, 1.14%, no macro moved)::

    figures: power_mw=97.301 period_ns=8.333 setup_slack_ns=0.033984 hold_slack_ns=0.010625

.. list-table:: ECO database by group (mW)
   :header-rows: 1

   * - Group
     - Run 44
   * - SRAM macros
     - 38.22
   * - Scan flops
     - 29.97
   * - Clock buffers
     - 13.42
   * - Clock gates
     - 2.60
   * - Other buffers
     - 4.06
   * - Other logic
     - 9.04
   * - Total (sign-off's power_mw; release 1.0: 108.13)
     - 97.30

Run 41's instance table of the ECO was not kept, so its groups are not
given. On the ECO the own clock-tree check reads 2.090 ns of insertion and
0.556 ns of skew over registers and macros at slow; sign-off's clock slew at
typical is 122.4 ps.

Where it stands
---------------

The base's goal (96.6 mW) is met by 0.05 mW, and the ECO's (97.3 mW) is
missed by 0.001 mW (run 44). Neither margin survives a change of the flow, so the
recovery goes on before a full sign-off. Not run on these databases: the
rest of sign-off (function, logic, layout and decks), the outline,
TopMetal2 and scan-shift checks, the views.

The next candidates, by size: the 166 balancing and useful-skew buffers,
all sg13g2_buf_8 and nearly all driving a cluster of eight registers alone
(about 1 mW inside the cells), which can be sized for their load like the
gate drivers once their delay is built; the 79 sg13g2_buf_16 left on the
tree (2.7 mW); drivers that the repairs upsized on paths with margin, in the
ECO; and a smaller set of RTL clock gates than attempt 2's
(runs/power_2.rst).

Power estimate
--------------

``make power-estimate POWER_STAGE=STAGE`` simulates the workload on a
stage's netlist (Verilator, cell models from the typical Liberty), writes a
SAIF and reports power on that stage's database with OpenROAD, with tables
by group, by unit and by flop. On run 42's 6_final it gave 106.60 mW
against sign-off's 107.38 mW, and 105.00 mW on its 4_cts. An estimate takes
about 50 minutes, 85% of it in writing the SAIF; ``--saif`` reuses one in
under a minute. ``make power-estimate-selftest`` failed a SAIF that
annotates nothing and a bench run that fails::

    FAIL annotation: the SAIF gives the activity of 0.0% of the pins, under 95%
    FAIL bench: BENCH FAIL none: no test named none
    power-estimate failed the empty SAIF and the failing bench run
