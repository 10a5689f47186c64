Run 35: make signoff of commit a45a7fd
======================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit a45a7fd,
which fixes the scan port buffers and the gate clusters across a macro that
run 34 missed (runs/final_8.rst). It reached GDS in about 1 h 40 min beside
two other runs. Sign-off was stopped after its timing, electrical and clock
groups had reported, to free the cores for run 36, and the own checks of
the clock tree, outline and hold buffers were run by hand on the final
database. drc, lvs, power, ir, equiv, gatesim, mutants and rtl were not run
to the end, and the chain-order fault of run 34 is still in this commit.

Both fixes held::

    FAIL  electrical   17 of 19 items passed, 251 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tone_buffer.u_bank_1_even.u_macro/A_DOUT[53] 64.67 fF (at most 64)
    FAIL  slack        38 of 39 items passed, 253 s
            fail setup/func/slow_1p08V_125C: -0.11396 ns (at least 0), u_selector.beam_q[0]$_DFF_PN0_/Q to u_selector.cand_load[22]$_DFF_PN0_/D; 15 of 15187 endpoints miss, by 0.8354 ns in all
    FAIL  clocks       13 of 14 items passed, 486 s
            fail pending/*: nothing fails under the pending row prd:clocks: remove the row

port_buffers and every clock pin's slew pass. Two new misses came from the
route stage. Its route repair started from -0.376 ns (run 34: -0.144), and
the flow's ECO, which only buffered, stopped at -0.114 ns::

    [INFO FLW-0971] ECO pass 2, before, func: setup -0.106, hold 0.075, tns -0.72, slew 0, cap 0
    [INFO FLW-0971] ECO after 2 passes, func: setup -0.114, hold 0.075, tns -0.84, slew 0, cap 0

and a tone macro output at 64.67 fF, within OpenSTA's tolerance of its
64 fF limit, so the flow's ECO did not see it while sign-off failed it. The
kit-update ECO had met both on run 34's base (runs/eco_2.rst) by resizing
cells with the others locked and by treating a pin within 1% of its limit as
a miss. flow/eco.tcl now does the same and runs four passes (run 36).

Own checks on the final database::

    PASS core_clk_slow: insertion 1.729 ns (limit 2.7), skew 0.449 ns (limit 0.6), registers and macro pins
    PASS core_clk_fast: insertion 0.901 ns (limit 2.7), skew 0.265 ns (limit 0.6), registers and macro pins
    PASS density: selector 63.7% (242021 um2 of cells in 380025 um2 of rows, 723 x 547 um), limit 70%
    FAIL chain: 0: 901 flops on core_clk, a falling-edge flop follows a rising-edge one
    PASS hold_area: 307 hold buffers, 5013 um2 of 937303 um2 of cells (0.53%, limit 8%)

Run 36: run 35's global route with the new ECO stage
----------------------------------------------------

Run 36 took run 35's database at global route through detailed routing, the
route repair and the flow's ECO stage of the working tree (sizing with the
other cells locked, the 1% margin, four passes), at eight threads::

    [INFO FLW-0971] ECO pass 1, before, func: setup -0.297, hold 0.075, tns -4.59, slew 0, cap 3
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0974] ECO pass 1: 16 buffers, on 6 nets with a slew or capacitance miss, 10 slow drivers of failing paths and 0 input pins
    [INFO FLW-0971] ECO pass 2, before, func: setup -0.121, hold 0.075, tns -0.94, slew 0, cap 0

The margin took the capacitance misses to none, but the sizing changed only
three cells and setup after one pass (-0.121 ns) is no better than run 35's
(-0.106 ns). The second pass resized one cell and added one buffer, so the
run was stopped as not converging, and the setup of the base remains open.

Run 35's worst path at sign-off shows the cause: a buffer tree of
sg13g2_buf_2 from one selector register, then drive-1 gates on wires of 20
to 54 fF::

     2   53.7893    1.1083    1.0240    4.7155 ^ _149276_/Y (sg13g2_a221oi_1)
     1   31.3922    0.4718    0.5746    6.2639 v _149378_/Y (sg13g2_nand3_1)
     1   34.7799    0.6779    0.7635    7.5650 v _149405_/Y (sg13g2_nand4_1)

These are the selector's comparisons from beam_q to cand_load, which sizing
and buffering after routing reach only a few at a time. They need driver
sizes chosen for their wires before routing.
