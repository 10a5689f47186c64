Runs 29 to 33: the clock tree behind the gates, judged at global route
=====================================================================

Run 23 missed two of the project's own checks: skew at slow read 0.719 ns
(0.6 allowed), and the selector band was 73.4% full (70% allowed) though
placement had left it at 56.7%. Counting the cells of the band by kind on
run 23's databases found the cause of the second, and of much of the first:
between placement and the tree the band gained 47,474 um2 of clock buffers,
almost all of them sg13g2_buf_16 named after the split gates' nets. The
tree builder had built a tree on every gated net as well, a root buffer and
two levels for clusters of four to eight registers::

    u_selector.g_beam[0].g_rank[0].u_entry_gate.gated_clk_split1
      clkbuf_0_..._split1              sg13g2_buf_16
        clkbuf_1_1__f_..._split1       sg13g2_buf_16   2 registers
        clkbuf_1_0__f_..._split1       sg13g2_buf_16   2 registers

Over the design that was 2,388 of the 2,494 non-leaf tree buffers, 107,000
um2 or a tenth of the cell area, and three more stages of insertion delay
behind every gate.

Each run below starts from run 23's placement, which the flow at HEAD
reproduces, and runs the tree and global route at four threads, so the
figures repeat at four threads only. Timing is the slow corner on global
route parasitics, and insertion delay, skew and clock-pin slew are on
placement parasitics (scripts/check_clock_tree.tcl and the flow's own
estimate).

Run 29: tree to the gates only
------------------------------

CTS_ARGS with ``-clk_nets {core_clk fe_clk}`` builds the tree to the gates'
clock pins and the ungated registers, and nothing behind a gate: 480 tree
buffers in place of about 2,900. The selector band fell to 62.0% after the
tree. A gate of drive strength 1 then drove its eight registers itself::

     8    0.115    0.728    0.657    2.117 ^ u_selector.u_candidate_gate.u_cell/GCLK (sg13g2_slgcp_1)

so gated registers came up to 0.65 ns late and skew read 1.019 ns.

Run 30: a buffer behind each gate
---------------------------------

flow/clock_gates.tcl puts an sg13g2_buf_8 beside each of the 809 gate
copies, which takes over the gate's net. Registers then ran from 1.804 to
2.317 ns, but the tone macros' clock pins, which hang on upper tree nets,
came at 1.425 to 1.597 ns, and skew over registers and macros read 0.892
ns. The balancing branches of sg13g2_buf_2 now drove whole clusters, and
clock slew at typical reached 270 ps (150 ps allowed).

Run 31: macro pins balanced, stronger branches
----------------------------------------------

Balancing takes macro clock pins to the same floor as registers, and its
branches use sg13g2_buf_8. Skew 0.512 ns, clock slew 107 ps. The latest
register sat behind a far-sink buffer that post_cts.tcl had put beside a
register 150 um from its gate's buffer.

Runs 32 and 33: no far-sink buffers in gate clusters, lower floor
-----------------------------------------------------------------

The far-sink buffers were meant for registers left on upper tree nets.
A gate's own buffer drives a cluster that clock_gates.tcl already bounds to
250 um, so those clusters are left out (run 32). Run 33 also raises the
balancing floor from 0.45 to 0.40 ns below the latest register, to leave
more of the target for routing. Run 33's settings were kept.

.. table:: Global route, slow corner (runs 29 to 33 at four threads)

   ===  ==========  =======  =========  =======  =======  ==========  ===========  ==========
   Run  Setup (ns)  Hold     Insertion  Skew     Skew     Clock slew  Cell area    Instances
                    (ns)     (ns)       slow     fast     typ (ps)    (um2)
   ===  ==========  =======  =========  =======  =======  ==========  ===========  ==========
   27   +0.352      +0.076   2.469      0.499    \-       \-          1,028,329    55,881
   29   +0.511      -0.357   2.443      1.019    0.476    \-          928,793      55,225
   30   +0.571      +0.049   2.317      0.892    0.467    270         942,784      55,116
   31   +0.530      +0.049   2.320      0.512    0.356    107         961,948      55,271
   32   +0.513      +0.040   2.201      0.490    0.359    92          935,568      54,148
   33   +0.529      +0.046   2.201      0.440    0.337    92          943,454      54,461
   ===  ==========  =======  =========  =======  =======  ==========  ===========  ==========

Run 27 is the flow before these changes, from the same placement. Run 33's
selector band holds 242,475 um2 of cells in 380,025 um2 of rows (63.8%) at
global route. Hold at the fast corner and the routed figures were not read
at this stage; run 34 takes run 33's flow through routing and sign-off.
