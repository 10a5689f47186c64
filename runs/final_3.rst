Run 11: the frozen RTL from a clean checkout, stopped in route repair
=====================================================================

Run 11 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
7d64cc3 (the falling-edge reset stage of commit 2481581, the crossing entries,
the route repair in rounds with shift-mode hold, scan inputs timed in the
flow, the outline fixed). It was stopped in the first round of the route
repair, about 60 minutes in, once a timing report of its global-route
database showed an error in the new reset stage. Nothing of it was signed
off.

The reset stage
---------------

A report of ``4_cts``/``5_1_grt`` with placement parasitics (func, slow)::

    Endpoint: u_core_reset_sync.g_fall.fall$_DFF_NN0_
              (recovery check against rising-edge clock core_clk')
         4    0.072    0.457    0.463    2.888 ^ fanout3174/X (sg13g2_buf_1)
         ...
         8    0.063    0.207    0.349    4.935 ^ fanout3018/X (sg13g2_buf_2)
                       0.208    0.003    4.937 ^ u_core_reset_sync.g_fall.fall$_DFF_NN0_/RESET_B
                                         0.491   slack (MET)

The flop that releases the falling-edge registers was cleared by
``rst_out_n``, the net that resets every core register, so the repair's
fanout tree put it six buffers deep, with half a period to reach it. On the
extracted view of the first detailed route the route repair read::

    [INFO FLW-0971] route repair, round 1, shift: setup -0.227, hold -0.077, tns -5.06, slew 193, cap 74
    [INFO FLW-0971] route repair, round 1, func: setup -2.183, hold 0.023, tns -146.33, slew 193, cap 74

Fix (commit 3ac2ef2): the flop is cleared by ``stage[1] | test_mode``, a net
with one load. The RTL freeze moved to that commit.

Setup margin
------------

The global route of run 11 read -0.287 ns after its repair, and the first
extracted view -2.18 ns (the reset flop above among it). On run 10's routed
database the extracted capacitance of the nets on its worst path was 1.3 to
1.7 times what a fresh global route of the same database gave
(``estimate_parasitics -global_routing``)::

    net                            extracted   global route (pF, wire)
    g_lane[2].u_lane.s6_word[2]    0.19        0.11
    _022950_                       0.19        0.12
    net3858 (fanout3868/X)         0.17        0.12
    net8635 (rebuffer8645/X)       0.16        0.13

Fix (commit 7cd5b87): ``SETUP_SLACK_MARGIN = 0.3`` for the repairs after the
tree and after global routing.

Tried and dropped: no vertical capacity over the macros
-------------------------------------------------------

A trial took the Metal2 and Metal4 capacity over every macro out of global
routing (``set_global_routing_region_adjustment ... -adjustment 1.0``, in the
global-route step). Its congestion report differed from run 11's by 152 of
483,911 Metal4 resources and 115 um of 4,152,981 um of wire, so global
routing already saw the macros as blocked, and the trial was stopped in
detailed routing and not committed.

Route repair rounds on run 10
-----------------------------

``flow/route_repair.tcl`` was first run by hand on run 10's final database
(two rounds). In round 1 the shift-mode hold repair added 191 buffers (shift
hold from -0.210 to +0.052 ns on its view), setup repair went from -0.732 ns
(the reset recovery that the RTL now removes) to -0.120 ns before routing
again, and 1,452 nets were routed again. The second round's extracted view
read slew 134 and capacitance 45 pins over (131 and 49 before round 1): the
repaired nets came back over their limits after routing, so the rounds do not
converge on these misses. The trial was stopped in round 2.
