.. ----------------------------------------------------------------------------
.. 04_lane_flow.rst : lane from floorplan to detailed route
.. ----------------------------------------------------------------------------

=========================================
Run 04: the lane through its route stages
=========================================

The lane with five heap levels was taken through ``make lane-place``,
``lane-cts``, ``lane-groute`` and ``lane-route`` with ``THREADS=8`` on the
files of commit e448d23. Setup is judged at SS and hold at SS and FF, with
placement or global-route parasitics.

Placement first met timing with six levels (WNS +28.5 ps) on a floorplan
that had the level-3 and level-4 macros at mid-height. With five levels that
floorplan overflowed M5, the only vertical layer over a macro, by about 8,400
global-route edges, because the logic above and below the macros had to
cross them. The macros now stand flush with the south edge, and global route
has no overflow.

The clock tree took 1.4 ps of setup margin and more than 13,000 cells, most of
them hold buffers on scan links, and left hold 5 ps short at SS. Insertion
delay is 292 to 447 ps at SS, a skew of 155 ps, because the tree balances the
95 clock gates against the ungated registers only coarsely. Global route then
lost another 18 ps. Its worst path runs from the level-3 stage's
``pending_fill`` register (fanout 62) through about 25 logic levels into all
16 level-2 slots:

.. code-block:: text

   -22.6 Startpoint: u_heap_rise/u_level3.gen_memory.pending_fill$_SDFF_PN0_
         Endpoint:   u_heap_rise/gen_level2[5].slot_value[15]$_DFF_P_

After the clock tree the worst paths started at ``core_rst_n``, whose 500 ps
input budget leaves little for its fanout tree. Both call for RTL changes
that were not made: a local register of the reset in each unit, and copies of
the stage select registers for each bank of slots.

Detailed routing was stopped in its fourth pass, each pass taking 7 to 18
minutes, with violations falling from 23,568 to 6,334 and 5,088. No routed
database, GDS or DRC count exists yet.

=====================  ==========  ==========  ==========
figure                 placement   clock tree  global route
=====================  ==========  ==========  ==========
setup WNS, SS (ps)     +21.3       -4.9        -22.6
setup TNS, SS (ps)     0           -7.8        -443
setup WNS, FF (ps)     not run     +212.7      +215.4
hold WNS, SS (ps)      +11.2       -5.0        +22.9
hold WNS, FF (ps)      not run     -3.2        +10.0
overflow               \-          \-          0
cells                  45,616      59,821      60,454
cell area (um2)        6,402       7,611       7,663
utilization            53.5%       58.3%       58.5%
SLVT share             0.0%        1.2%        1.8%
=====================  ==========  ==========  ==========
