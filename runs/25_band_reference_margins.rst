.. ----------------------------------------------------------------------------
.. 25_band_reference_margins.rst : insert band, hand-off reference, margins, run 31
.. ----------------------------------------------------------------------------

==========================================================================
Run 31: insert band as numbers, hand-off port reference, routed margins
==========================================================================

Three faults of the design signed off in run 30 were mended: an insert
priced below the base was stored when the band ran past 2\ :sup:`32`, the
hand-off SDC could name another port reference register than the sign-off
took, and the stage-margin check measured against the repaired WNS. The RTL
change needs both levels laid out again, so run 31 rebuilt them from the
mended RTL in one ``make -j2 signoff THREADS=8``. Its lane failed sign-off
on scan-enable slew at FF, and the run was stopped in the top's flow.

1 Insert band near 2\ :sup:`32`
===============================

With a lane's base price at 0xFFFFFF00, a rise and a fall insert at 0x10
were both stored with offset 0x110 and no refusal. No event released the
rise order, and an event at 0xFFFFFF80 released the fall order as live. The
ingress formed an insert's offset as ``command_price - base_price`` in 32
bits and called it out of band only when bits 31:20 were set, so a price
below the base wrapped into the band whenever the base lay within 2\
:sup:`20` of 2\ :sup:`32`. The event path already compared the two as
33-bit numbers. The reference model and both testbench scoreboards took the
offset modulo 2\ :sup:`32` as the RTL did, so no test saw the fault.

The insert now takes the 33-bit difference and is out of band when it is
negative or at least 2\ :sup:`20` (2f83a86). The model and both scoreboards
follow the same rule, and every generated case but the new one came out
unchanged. The new lane case ``band_wrap`` (base 0xFFFFFF00, the two inserts
at 0x10, seven events from 0x10 to 0xFFFFFFFF, and the band's edges) fails
on the old ingress and passes on the new one (Verilator, lane bench):

.. code-block:: text

   old ingress:  ERROR cycle 150354 case band_wrap label 1: sync 1: releases missing,
                 case file expects rise band side 0 handle 21 gen 0 offset 272 seq 000000 (record 4),
                 fall band side 1 handle 22 gen 0 offset 272 seq 000000 (record 5)
                 BENCH FAIL
   new ingress:  cycles 1278, live 5, drop 0, refused 6, commands 11
                 BENCH PASS

The sign-off's function checks of the lane (lock, design, bench, coverage
and mutants) pass at 971f528 with the new case, and ``make ci THREADS=4`` at
554611b passed from an empty build folder and an empty ``HOME`` in about 38
minutes beside run 31.

2 Port reference of the hand-off SDC
====================================

``make handoff`` wrote each level's SDC in one session with SS, TT and FF
loaded. The lane's constraints call ``at_mean_arrival`` directly, and the
top's fall back to it outside the flow, so both took the register nearest
every corner's mean at once. The sign-off times one corner a session and
takes the register nearest that corner's mean.

Each SDC is now written in a session with SS alone loaded, and a second
session of the same corner checks that every ``-reference_pin`` of the
written file names the register that the sign-off's rule takes there. A
third session, with all three corners, reports the mean clock arrival at
each corner (63b2469). On run 31's lane:

.. code-block:: text

   old session (SS, TT, FF):  reference core_clk at u_release/entry[152]$_DFF_P_/CLK
   new session (SS):          reference of core_clk at SS: u_release/entry[139]$_DFF_P_/CLK
   HANDOFF REFERENCE PASS: .../sts_lane_func.sdc names the register of core_clk that the
     sign-off takes at SS (374 port delays)
   HANDOFF REFERENCE PASS: .../sts_lane_shift.sdc ... (374 port delays)
   sts_lane func core_clk mean arrival SS 338.1 ps, TT 247.8 ps, FF 196.8 ps

``make handoff-reference-faults`` moves the function SDC's reference to the
lane's first flop, and the check fails on it (``HANDOFF REFERENCE FAIL:
... u_gen_fall/clear_row[0]$_SDFFE_PN0P_/CLK for core_clk where the
sign-off's rule takes u_release/entry[139]$_DFF_P_/CLK at SS``). The top's
views were not written, since run 31 did not reach the top's final
database.

3 Stage margins against the routed extraction
=============================================

The check compared each stage with ``final_summary.txt``, taken after the
threshold swaps and, at the top, the closure round, the steps that repair
the gap that a margin bounds. It now compares placement, tree and global
route with ``route_summary.txt``, the route stage's extracted WNS before any
repair (80aa4ea). A miss listed in ``signoff/pending`` under the check's
name, with the missed stages first in its reason, leaves the check OPEN; a
listed stage within its margin and a row that names no stage fail it
(971f528). On this basis:

.. table:: SS setup WNS and gap to the routed WNS in run 31, ps
   :widths: auto

   ============  ======  ======  ======  ======  ======
   stage         lane    gap     top     gap     margin
   ============  ======  ======  ======  ======  ======
   placement     +26.7   47.4    +16.0   49.9    60
   tree          +16.6   37.3    +15.2   49.1    35
   global route  +2.7    23.4    +1.6    35.5    15
   routed        -20.7   \-      -33.9   \-      \-
   ============  ======  ======  ======  ======  ======

The tree and global route miss their margins at both levels, and each miss
is listed with its figure. Run 29's top, on the RTL before the mend, gave
gaps of 50.3, 25.5 and 41.1 ps. The cause named in the specification, via
resistance on nets with many pins, was not tested in this run.

4 Run 31
========

Set-up: commit 80aa4ea, checked out into a work tree of its own, with
``build/`` linked to a new, empty folder; ``make -j2 signoff THREADS=8``
from 17:35:20. The machine was a new one (15 cores, 47 GB), and each stage
ran 1.3 to 2.3 times longer than in run 30.

.. table:: Lane stages of run 31
   :widths: auto

   ==================  ========  ======  ======  =========  ======
   stage               ended     WNS     hold    cells      run 30
   ==================  ========  ======  ======  =========  ======
   to placement        17:42:16  +26.7   +10.9   45,786     4 min
   tree                17:52:58  +16.6   -2.9    53,913     7 min
   global route        18:20:05  +2.7    +10.0   57,234     12 min
   detailed route      19:49:35  -20.7   +7.8    57,234     64 min
   swap round          19:56:48  +15.2   +8.9    99 swaps   \-
   final and views     20:05:32  \-      \-      \-         6 min
   ==================  ========  ======  ======  =========  ======

Hold is the worse of SS and FF. The route ended with 0 markers after 89
minutes. The lane's sign-off ran beside the top's build and ended at
20:21:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 14 pins over; worst u_heap_fall/level4_row[20]$_DFF_P_/SE
              0.3328 ns (at most 0.32), u_heap_fall/level4_row[148]$_DFF_P_/SE 0.3327 ns
   SIGNOFF FAIL sts_lane (not signed off): 28 passed; failed: electrical

Every other check passed: setup +15.2 ps at SS, hold +8.9 ps at FF, port
skew 28.9 ps at SS, clock slew 58.1 ps at TT, IR drop 0.677% on VDD (at a
scan hop cell) and 0.368% on VSS, 40.10 mW, DRC and LVS clean, mutants 26
of 30 and 18 of 20, record 17 of 17.

The 14 pins are 13 scan-enable pins of ``u_heap_fall``'s level-4 row flops
and one clock gate's, on two nets. The worst is ``net5607``, driven by
``wire5612`` (BUFx24, already SLVT after the swap round) from (137.3, 48.1)
um, a corner of the box that holds its 65 loads (x 136.8 to 149.9, y 30.0
to 46.7 um). The same pins read 315.9 ps at TT. The swap round keeps every
wire and cannot strengthen a BUFx24 further.

The top's flow, on run 31's lane views, ran as below. Its final stage
ended at 22:48:38, and the run was stopped at 22:49, a minute into
the top's sign-off, because the flow's own figures already missed setup and
hold.

.. table:: Top stages of run 31
   :widths: auto

   ==================  ========  ======  ==============  =========
   stage               ended     WNS     hold SS / FF    cells
   ==================  ========  ======  ==============  =========
   to placement        20:13:36  +16.0   +32.7 / \-      25,914
   tree                20:17:36  +15.2   +19.6 / +2.0    32,123
   global route        20:44:04  +1.6    +10.6 / +10.1   32,958
   detailed route      21:51:54  -33.9   -27.1 / -22.6   32,958
   swap round          21:54:09  +5.1    -4.4 / -13.9    32,958
   closure round       22:44:15  -10.1   +12.8 / -2.3    32,999
   final               22:48:38  -10.1   +12.8 / -2.3    32,999
   ==================  ========  ======  ==============  =========

Global route overflowed 7 gcells, and the route ended with 0 markers. The
closure round took the slew pins from 113 to 0 and moved 19 port
registers' clock pins up their branches (farthest port register at 0.89 of
the skew limit on its own count), but it left five ``u_cmd_router``
endpoints under 0 ps of hold, where setup left no room for a hold cell,
and its new wires took setup from +5.1 to -10.1 ps. The worst paths run
from the contract field of ``cmd_data`` (bits 77 and 91) into
``u_cmd_router/held_lane[6]``, ``[5]`` and ``[3]`` (-10.1, -9.5 and -9.2
ps), the family that held run 29's worst path at +4.8 ps.

5 Lane slew round
=================

``flow/lane_fix.tcl`` (``make lane-fix``, between the swap round and the
final stage) moves the driver of each net with a pin over the slew limit to
the mean place of its loads, legalises only those drivers, and routes their
output and input nets again. It adds and resizes no cell, so the lane's
area, and the pin capacitance of ``scan_en``, which is all that its function
views say of the scan-enable tree, stay as they are.

A first trial of the round (outside make, on a copy of run 31's swap-round
database, 6 threads) moved ``wire5612`` from (137.27, 48.06) to (143.64,
38.61) um and ``wire5644`` from (109.57, 66.96) to (118.42, 65.34) um. The
router, which reads every net's guide on a routed database, found 996
markers in its first pass, 805 and 765 in the next two and 5 in the
fourth, and then stopped with DRT-1231 on
``u_ingress/g_side\[0\].u_side.entry_key\[145\]$_DFF_P_/D`` after 64
minutes. The error that the router raised held only the message's number,
so the retry that the top's closure round carries could never have read
the pin. The round now keeps a site free beside each moved driver, reads
the pin from the router's log, and takes the retry from
``flow/repair.tcl``, which both rounds now share (e31604e).

6 State at the stop
===================

Run 31's build holds every stage of both levels up to the top's final
database. The lane's sign-off (SIGNOFF FAIL, electrical) is complete; the
top's sign-off and the own checks were stopped after a minute and wrote
nothing that counts. A ``make -j2 signoff THREADS=8`` at e31604e or later on
the same build reruns the lane from the new slew round, because its stage
and the final stage's script changed. The top's stages rerun only if the
lane's views change: the round adds no cell, so the lane's area and pin
capacitances stay, but its new wires change the lane's extraction, and
whether the timing arcs of the views come out the same has not been seen.
The top's closure round reruns in any case, since its script changed.

The second trial of the lane's round (at e31604e's logic, before the
procedures moved to ``flow/repair.tcl``) met DRT-1231 on the same pin after
four router passes, read the pin from the router's log, took the wires off
that cell's 5 nets and started the router again. That router run's first
pass found 18,545 markers, as it took up every net of the lane again, and
the trial was stopped there. Whether the round reaches 0 slew pins and 0
markers is not known; a route of a few nets that leaves the rest of the
lane as it is remains to be found.

Not run
=======

* The top's sign-off, the own checks and ``make handoff`` of the top on
  the mended RTL.
* ``make own-check-faults``; ``make correlation-check-faults`` ran on run
  31's lane at 971f528 and ended "every correlation and margin check failed
  on its bad input".
* The top's closure round with the procedures of ``flow/repair.tcl``.
