.. ----------------------------------------------------------------------------
.. 26_lane_slew_round_closure.rst : lane slew round, closure round, run 32
.. ----------------------------------------------------------------------------

==========================================================================
Run 32: lane slew round signed off, top closure round and port trees
==========================================================================

Run 32 continues run 31 on its build folder. The lane's slew round
(``make lane-fix``) now completes: run 31's lane, with its 14 scan-enable
pins over the slew limit at FF, gives SIGNOFF PASS after it. The top's
closure round was changed on three trials on run 31's top, and the top's
placement now splits the command and event ports' buffer trees. Because the
lane's timing views changed, the top was laid out again from its
floorplan.

1 Router stop after DRT-1231
============================

Both earlier trials of the lane's slew round stopped the router with
DRT-1231 on ``u_ingress/g_side\[0\].u_side.entry_key\[145\]$_DFF_P_/D``,
far from the two moved drivers, in the first "guides tiles" pass after four
passes of 995, 785, 766 and 5 markers. A second router run in the same
session after that error took up every net of the lane (18,545 markers in
its first pass).

``route_round`` (``flow/repair.tcl``) no longer runs the router twice in a
session. On DRT-1231 it reads the pin from the router's log, adds the pin's
cell to the stage's access file and stops with ``ACCESS RETRY``.
``flow/access_retry.sh``, which the make recipes of the lane's slew round
and the top's closure round now call, runs the round again from its input,
up to three runs, and the round takes the wires off that cell's nets with
its own. The file starts empty, so the stage repeats from its inputs alone
(e3ac1be).

2 Lane slew round
=================

``make lane-fix THREADS=8`` at e3ac1be on run 31's build, from 23:58:

.. code-block:: text

   run 1: fix: 14 pins over the slew limit on 2 nets
          fix: wire5612 moved from (137.27, 48.06) to (143.59, 38.61) um
          fix: wire5644 moved from (109.57, 66.96) to (118.37, 65.34) um
          router passes 995, 785, 766, 5 markers, then
          [ERROR DRT-1231] Pin u_ingress/g_side\[0\].u_side.entry_key\[145\]$_DFF_P_/D ...
          ... ACCESS RETRY: ... added to build/sts_lane/fix_access.txt for the next run
   run 2: router passes 1046, 785, 766, 4, 0 markers
          fix: slew pins 14 to 0, 2 drivers moved, 9 nets routed again, 0 markers

The first run took 57 minutes and the second 60; the router's passes gave
the same counts at 8 threads as at 6. The round's own extraction gives
setup +14.8 ps at SS (+15.2 before it) and hold +9.1 ps at FF (+8.9).

The lane's final stage, views and sign-off then ran at e3ac1be
(``make -j2 signoff-lane lane-views THREADS=8``, 02:04 to 02:30):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
         slew/func/FF: 0 pins over; worst u_heap_rise/_31230_/A 0.316 ns (at most 0.32)
         slew/func/SS: 0 pins over; worst u_heap_rise/_31230_/A 0.3165 ns (at most 0.32)
   SIGNOFF PASS sts_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off figures: setup +14.8 ps at SS, hold +9.1 ps at FF (+26.0 ps at
SS), 31,898 timed endpoints, port skew 29.1 ps at SS, clock slew 58.1 ps at
TT, IR drop 0.677%, 40.10 mW, mutants 26 of 30 and 18 of 20, DRC and LVS
clean, record 17 of 17. The worst slew pin, 316.5 ps at SS against 320, is
no longer on the scan-enable nets.

The lane's abstract LEF came out byte for byte as run 31's. Its three
Liberty views did not: the new wires changed the clock arrivals that the
port arcs include by about 0.4 ps (``values("152.01799")`` became
``"152.46313"`` on the first arc of the SS view). The top's floorplan reads
the SS view, so the whole top is laid out again.

The lane's hand-off views were written from this lane at 8d72118 (``make``
on the lane's hand-off files and reports, not ``make handoff``, whose top
part has no final database yet). Each SDC names the register that the
sign-off takes at SS (HANDOFF REFERENCE PASS, 374 port delays each):

.. code-block:: text

   handoff: sts_lane func reference of core_clk at SS: u_heap_rise/gen_level1[2].slot_value[1]$_DFF_P_/CLK
   handoff: sts_lane shift reference of core_clk at SS: u_ingress/g_side[0].u_side.scrub_handle[4]$_DFFE_PP_/CLK
   sts_lane func core_clk mean arrival SS 338.3 ps, TT 247.9 ps, FF 196.9 ps

Run 31's lane had named ``u_release/entry[139]$_DFF_P_/CLK`` in function
mode; the new wires moved the mean by 0.2 ps at SS, and another register
now lies nearest it.

3 Closure round trials on run 31's top
======================================

Run 31's closure round took routed setup from +5.1 to -10.1 ps and left
five ``u_cmd_router`` endpoints at -2.7 to -0.2 ps of hold at FF. The trials
below ran ``flow/sts_top_fix.tcl`` on run 31's swap-round database, outside
make, at 6 threads beside the lane's round.

.. table:: Closure round trials on run 31's top
   :widths: auto

   =====  ===================================================  ==============================================
   trial  change                                               result
   =====  ===================================================  ==============================================
   1      ``repair_timing`` on every path under 20 ps after    RSZ-0074: on a routed database
          the port-register moves, every cell free             ``repair_timing`` rebuffers on global routes
   2      the same on the placement estimate                   RSZ-0074: ``repair_timing`` sets the routes'
                                                               source itself when the design is routed
   3      the same with the design read as not routed          setup -119.4 ps after it: resized cells' nets
                                                               were estimated again at 0.0646 kohm/um
   4      nets over 60 um on paths under 20 ps split by the    setup -120.9 ps, then RSZ-0074 in the repair of
          slew repair                                          the new cells
   5      port-register moves within setup and hold floors;    before the route: setup +5.1 ps, hold +5.8 ps;
          hold cells ahead of the join (below)                 1 register moved
   6      trial 5, routed                                      setup +6.3 ps, hold +13.4 / +4.9 ps, 0 slew
                                                               pins, 0 markers; port skew 1.02 of the limit
   7      trial 5, and a register that cannot move is passed   before the route: setup +3.7 ps, hold +5.8 ps;
          over for the next                                    7 registers moved, 12 stay
   =====  ===================================================  ==============================================

Trials 1 to 4 were taken out again. Hold: each hold cell now goes in front
of the input pin nearest the endpoint, on the endpoint's worst hold path,
whose setup slack leaves room for one more cell. ``cmd_valid`` reaches
``u_cmd_router/held_price[9]`` through an AND3, a hold cell and an AO21,
while its setup path joins at the AO21; the endpoints that kept -2.7 to
-0.2 ps reached +6.8 to +10.9 ps before the route (trial 5).

Port skew: a late port register is moved up its clock branch only while the
paths into it keep the round's setup floor and the paths out of it its hold
floor, each less the earlier arrival. Each of ``u_cmd_router/held_lane[*]``
would have lost 20 to 26 ps of setup, and four of
``u_evt_broadcast/held_lane[*]`` 4 to 11 ps. In trial 6 the round moved
only ``u_cmd_router/cmd_ready`` and stopped at the first register that
could not move; after the route ``u_evt_broadcast/held_lane[3]``, never
taken, stood at +56.6 ps, 1.02 of the limit on the flow's own count. Trial
7 passes over a register that cannot move and takes the next one out.

The registers of the N0 port tap need their lateness for setup: the paths
into them had 5 ps of setup while they were clocked 50 to 55 ps after their
clock's mean. ``cmd_data[77]`` runs 275 um from its port on the north edge
to ``u_cmd_router``'s compare in two nets of 127 and 130 um, with 83 and 94
ps of extracted wire delay and 252 and 288 ps of slew at their loads.

4 Port trees at placement
=========================

Placement now splits every net of the ``cmd_*`` and ``evt_*`` ports'
buffer trees at ``place(port_wire)``, 60 um, with every other net held,
after the first ``repair_design`` and before the timing repair (8d72118).
In run 32 that was 330 nets, of which 75 were split with 131 buffers.

5 Run 32, top
=============

The top was built again from its floorplan on run 32's lane views, at
8d72118 (``make top-eco THREADS=8`` in the work tree of run 31's build,
from 02:13). Synthesis ran again too, since the settings file that it reads
changed; whether its netlist equals run 31's was not compared.

.. table:: Top stages of run 32 and run 31
   :widths: auto

   ==================  ========  ======  ==============  =========  ======
   stage               ended     WNS     hold SS / FF    cells      run 31
   ==================  ========  ======  ==============  =========  ======
   to placement        02:22:48  +1.0    +31.9 / \-      26,089     +16.0
   tree                02:27:31  +33.3   +20.3 / +16.4   32,483     +15.2
   global route        03:00:07  +10.8   +11.0 / +15.4   33,249     +1.6
   detailed route      04:56:43  -73.1   -8.2 / -4.6     33,249     -33.9
   swap round          05:00:02  +5.4    -8.2 / +6.6     33,249     +5.1
   ==================  ========  ======  ==============  =========  ======

The placement estimate reads the split port trees as slower (+1.0 ps
against +16.0), as its wire resistance makes a 60 um piece cheaper than
the buffer that ends it (RSZ-0065 put the break-even at 183 um). From the
tree on the top reads better than run 31 at each stage. Global route
overflowed 35 gcells in channel N (18 on M2, 8 on M4, 9 on M6), where run
31 overflowed 7, and none elsewhere; the new port-tree buffers stand along
the north edge.

The router ran 63 passes (its bound is 64), from 10,903 markers through 1,368,
754 and 98 to 2 (two shorts on M6 of ``u_evt_broadcast/net16099``), in two
hours. The routed extraction reads -73.1 ps, 39 ps worse than run 31's,
on a reset path: ``u_reset_sync/core_reset_n`` through ``place13206``
(BUFx5, 9 loads, 56.5 ps of wire to the next buffer) and ``wire16125``
into ``u_evt_broadcast/discard_count[8]`` (-73.1 ps), ``[3]`` (-71.9 ps),
``[17]`` (-51.7 ps) and ``[31]`` (-34.6 ps). Why that path lost so much
was not traced. The swap round (44 swaps) brought setup to +5.4 ps and FF
hold to +6.6 ps, and left one endpoint at -8.2 ps of hold at SS.

The split port trees gave the N0 port tap's registers room: on the swap
round's extraction (a session on ``6_eco.odb`` and ``eco.spef`` at SS) the
data inputs of ``u_cmd_router/held_lane[0]`` to ``[7]`` have 28.2 to 44.9
ps of setup and those of ``u_evt_broadcast/held_lane[*]`` 34.2 to 72.8 ps,
where run 31's had about 5 ps. A move up one branch level cost 20 to 26 ps
on run 31's top.

Against that routed WNS the stage margins miss at every stage (74.1, 106.4
and 83.9 ps against 60, 35 and 15), and the row in ``signoff/pending``
now lists all three. The run was stopped here: the closure round takes
about an hour on this machine, and the top's sign-off another.

Not run
=======

* The top's closure round and final stage of run 32, the top's sign-off,
  ``make handoff`` as a whole, the flat-timing check and the top's own
  checks on the mended RTL.
* ``make ci`` and ``make own-check-faults`` at this record's commits.
* A comparison of run 32's top synthesis netlist with run 31's.
