Runs 64 to 66: antenna diodes at the SRAM macros' pins
=====================================================

Run 63 (handoff_5.rst) passed both sign-offs, but the sign-off's antenna
check reads the database's wires, where an SRAM pin is only its abstract's
gate and partial metal areas, and its DRC leaves antennas aside. This record
covers the antenna ratios measured on the GDS with the macros' own metal and
gates, the diodes added for them (doc/plan.rst, Macro pin diodes) and the
runs that tried them. The RTL, the testbench, the constraints, the outline
and the pins are run 63's.

The check
---------

scripts/check_antenna_gds.py (make check-antenna-gds) runs the kit's
KLayout antenna deck on the GDS in a stricter form that it writes from the
kit's deck at run time: a diode or driver counts on a layer only where the
metal up to that layer joins it. Its self-test (check-antenna-gds-selftest,
tests/cases/antenna_bad) failed an inverter with 400 um of Metal2 on its
input, bare and with a diode joined only through Metal3 (12 markers each,
Ant.b on Metal2 to TopMetal2 for the two gates of the inverter), and passed
the diode joined on Metal2. The kit's deck as written gave no marker on the
Metal3 case.

Run 64
------

``make gds`` in a clean clone of ff3220c (run 63's flow), then
check_antenna_gds.py on its 6_final.gds with four threads, by hand.

The check ran from 11:26 to 11:57 and failed: 36 markers, all of rule Ant.b
(the cumulative ratio without a diode, 200), on four gates of two polygons
each, every one from its first layer over the limit up to TopMetal2::

    gate at x 1762.0 y 132.0 um, inside lane 0's accumulator near B_ADDR[4]: 226.1 from Metal3 (Metal2 74.2 of it, the macro's own wire)
    gate at x 528.3 y 232.6 um, inside tone bank 0 (even):                  203.2 from Metal4 (Metal2 130.5)
    gate at x 421.1 y 817.1 um, a standard cell:                           203.1 from Metal3 (Metal3 194.8)
    gate at x 1191.0 y 915.5 um, a standard cell:                          200.7 from Metal4 (Metal4 180.9)

The two macro gates are what flow/macro_diodes.tcl addresses. The two
standard-cell gates lie on nets that the router's check_antennas passed;
since f822adc the antenna repair at global routing works to a 15% margin
under the kit's ratios (PRD_ANTENNA_MARGIN). The gates were not traced to
their nets.

Run 65
------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 6828f1f, the
first form of flow/macro_diodes.tcl. Placement put 694 diodes at the macro
inputs (10 of them on clock inputs, joined after the tree: FLW-1065) and
left 1,366 tied inputs to their tie cells (FLW-1063), and 336 diodes beside
the gates that the macro outputs drive (FLW-1066). The same script on run
64's 3_place.odb, by hand, put every diode's pin within 0.31 um of its macro
pin's centre line, in the first or second free row outside the keep-out
(646 and 48).

The run stopped in global routing: repair_design buffered net4268 in front
of loads that included macro_diode_584, which was dont_touch
(ODB-1211, RSZ-3006). The diodes have not been dont_touch since ec5b9d5.

Run 66
------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 9c64729, started
08:29. Global routing passed. On its 5_1_grt.odb, read by hand, 660 of the
694 macro pin diodes stood on their pin's net and 34 on the driver's side of
a buffer that repair_design had put in front of the pin (for example
``u_tone_buffer.u_bank_0_even.u_macro/A_BM[35]`` and
``g_lane[2].u_lane.u_acc.u_macro/B_DIN[11]``); all were FIRM, and 311 of
the 336 load diodes still stood on a macro output's net. Since 55d7f37 the
detailed_placement wrapper puts such a diode back on its pin's net
(FLW-1067); on a copy of that database it rejoined the 34, and none on a
second call. Run 66 itself runs the flow without that rejoin.

The base's GDS was written at 12:53. The run was then stopped, before its
sign-offs, the ECO and the own checks, and check_antenna_gds.py ran on a copy
of that GDS by hand, with 14 threads (12:54 to 13:19). It failed on one
gate, 10 markers (Ant.b, Metal3 to TopMetal2)::

    gate at x 436.5 y 423.6 um, inside tone bank 0 (odd): 226.3 from Metal3

Run 64's four gates read no marker. The gate lies inside the macro under
the pins A_BIST_CLK, A_BIST_MEN, A_CLK and A_MEN (macro x 435.4 to
437.4 um); A_BIST_* are tied, A_CLK's net is driven by a skew-balance
buffer of the route repair (prd_skew_27765) and A_MEN's by _151340_
(sg13g2_nor2_1). The gate was not traced to its pin. In run 66's
6_final.odb, 659 of the 694 macro pin diodes stood on their pin's net and
35 on the driver's side of a repair buffer (none of them on these pins);
main's rejoin (55d7f37) was not in this run.
