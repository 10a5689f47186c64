Run 42: release 1.0's databases rebuilt, new views and the skew figures
========================================================================

``make eco views`` of commit 260948a ran in an empty build folder on a new
machine (eight threads, as in run 41). The base and the ECO repeat run 41:
the global-route sizing, the ECO's swaps and its count of changed instances
are the same lines, and sign-off's power and clock figures of the rebuilt
base equal run 41's to the last digit (runs/signoff.csv)::

    [INFO FLW-0981] wire sizing, after: setup 0.209 ns, tns 0.00 ns (global-route estimate)
    [INFO FLW-0984] ECO against the base: 27 added, 0 removed, 351 resized, 0 moved, 378 of 54321 base instances changed (0.70%)
    figures: power_mw=107.38   (signoff run signoff/prd.toml --only clocks,power)

``signoff run signoff/prd.toml --only clocks,power`` and ``signoff run
signoff/prd_eco.toml --only clocks`` passed on these databases. No full
sign-off was run, because the databases are release 1.0's. For later
comparison, the SHA-256 of the base's 6_final.odb begins fc5bdb228bed and
that of the ECO's 6_final.odb 6666c0065123.

Views
-----

The views step first stopped on a session script that was being edited
while make ran (``can't read "::env(VIEWS_LIBRARY)"``). ``make views`` then
built all 16 views from the ECO database, and every check passed::

    antenna: 158 signal pins, largest gate area 2.9016 um2 (fe_clk), smallest diffusion area 0.2992 um2 (m_axis_tdata[57]), largest metal area 570.8076 um2 (fe_clk)
    lib: m_axis_tvalid from core_clk slow 1.913 ns, typ 1.246 ns, fast 0.872 ns
    lib shift slow: 234 arcs, 9 scan inputs and 8 scan outputs timed
    lib shift: scan_out[0] clock-to-output slow 2.164 ns, typ 1.417 ns, fast 0.996 ns
    spef: slow 54453 nets 672.0 pF, typ 54453 nets 600.0 pF, fast 54453 nets 528.0 pF
    views: every check passed, 16 views listed in /work/main/build/views/manifest.json

The ``func`` models, the SPEF totals and the ``m_axis_tvalid`` figures are
ECO 3's (runs/eco_3.rst). ``make views-selftest`` failed the bad views on
each of the eight planted faults, the two new antenna faults and the two
``shift`` model faults among them::

    FAIL antenna: 1 pins lack antenna figures, first s_axis_tvalid (ANTENNAGATEAREA, ANTENNAPARTIALMETALAREA Metal3)
    FAIL antenna: 1 antenna figures differ from the database, first m_axis_tvalid ANTENNADIFFAREA 0.2000, database 0.7086
    FAIL lib shift typ: scan_out[0] belongs to a core_clk chain but has arcs against ['fe_clk'] as well
    FAIL lib shift fast: scan input scan_in[0] has ['setup'] checks against core_clk

The first ``shift`` models, written with the single tester clock of
constraints/shift.sdc, timed every chain from both clock pins with the same
values. The model sessions now define the tester clock once on each clock
port with the same waveform, and the check fails a chain timed from a clock
pin that isn't its own.

OpenROAD's check_antennas finds no violation on the ECO database. With the
block's wire summed over its layers in the abstract, ``s_axis_tdata[13]``
(65.57 um2 of metal on a 0.2132 um2 gate) and ``s_axis_tdata[15]``
(50.25 um2) exceed the ratio of 200 before any metal of the top, so a top
that checks with prd.lef must protect them (doc/integration.rst, Antennas).

Clock skew
----------

scripts/check_clock_tree.tcl now also prints the registers by group and the
spread from the earliest early arrival to the latest late one. At the slow
corner, in ns:

.. list-table::
   :header-rows: 1

   * - Set of clock pins
     - Base, flow's SPEF
     - Base, sign-off's
     - ECO, flow's SPEF
     - ECO, sign-off's
   * - registers and macros, late (the target)
     - 0.458
     - 0.455
     - 0.463
     - 0.461
   * - registers and macros, early to late
     - 0.580
     - 0.580
     - 0.588
     - 0.590
   * - every sink with the clock gates, late
     - 0.673
     - 0.680
     - 0.685
     - 0.694
   * - every sink with the clock gates, early to late
     - 0.774
     - 0.784
     - 0.788
     - 0.801
   * - sign-off's clock_skew_ns
     - 0.773
     -
     - 0.802
     -

On sign-off's parasitics the rising-edge registers spread over 1.404 to
1.730 ns, the 207 falling-edge registers (counted from the falling edge)
over 1.431 to 1.696 ns and the 548 registers behind useful-skew branches
over 1.402 to 1.776 ns, while the 775 gate copies' clock pins arrive from
1.096 ns (base). fe_clk spreads 0.507 ns over its registers. At the fast
corner every set is smaller (0.244 ns over registers and macros, 0.414 ns
early to late over every sink, base). Only the sets with the gate copies'
clock pins come within 0.03 ns of sign-off's figure, so sign-off counts the
gates, which the target doesn't (doc/integration.rst, Clocks). OpenSTA's
report_clock_latency over the same pins gives 0.580 ns (registers and
macros, early to late). Sign-off's own definition was not read.

CI on an externally managed Python
----------------------------------

.ci/run now installs pytest and numpy in a virtual environment in the build
folder (build/ci-venv, with the system's site packages) and puts it first on
PATH, installing python3-venv with apt where ensurepip is missing. Tried,
each in a clean clone with an empty HOME:

- this machine's Python 3.11: ``make ci`` passed in 943 s,
- with ``python3`` resolving to Debian's /usr/bin/python3 (3.13), where
  ``pip install`` outside a venv is refused (externally-managed-environment)
  and the previous .ci/run failed at once: passed in 936 s,
- a clean Debian 13 root made with mmdebstrap (python3 and make only): the
  install step passed (python3-venv from apt, pytest and numpy from PyPI,
  the model's 28 tests passed), and ``make ci`` then stopped at the first
  EDA tool, which that root does not hold. Run as a user that can't use
  apt, and with an unreachable package index, .ci/run failed before make.

Docker was not tried (no daemon on this machine). The lock check reads
"not applicable" in clones outside the project folder.
