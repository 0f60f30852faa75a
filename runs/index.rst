.. ----------------------------------------------------------------------------
.. index.rst : table of implementation runs
.. ----------------------------------------------------------------------------

======
Runs
======

Each row is one run of a flow stage, named by its make target and the commit
whose files it ran on. Setup figures are at the slow corner (SS) and hold
figures at SS and FF, in ps, from the stage's own report with estimated or
global-route parasitics, never from sign-off. A dash marks a figure that the
stage does not produce. Records of the runs that decided something are in
this folder.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS (SS / FF)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - lane, 6 levels
     - ``make lane-place``
     - none: working files before 2bfde7b, ``LEVELS`` 6
     - placement
     - +28.5
     - 0
     - not run
     - \-
     - \-
     - 7,676
     - not recorded
   * - lane
     - ``make lane-place``
     - e448d23
     - placement
     - +21.3
     - 0
     - +11.2 / not run
     - \-
     - \-
     - 6,402
     - not recorded
   * - lane
     - ``make lane-cts``
     - e448d23
     - clock tree
     - -4.9
     - -7.8
     - -5.0 / -3.2
     - \-
     - \-
     - 7,611
     - not recorded
   * - lane
     - ``make lane-groute``
     - e448d23
     - global route
     - -22.6
     - -443
     - +22.9 / +10.0
     - 0
     - \-
     - 7,663
     - not recorded
   * - lane
     - ``make lane-route``
     - e448d23
     - detailed route, stopped in its fourth pass
     - \-
     - \-
     - \-
     - \-
     - about 5,100
     - \-
     - not recorded
   * - lane
     - ``make lane-route``
     - 9bf0404
     - detailed route, 20 passes (run 05)
     - -30.6
     - -850
     - +23.5 / +3.6
     - \-
     - 0 (router)
     - 7,663
     - not recorded
   * - lane
     - ``make lane-eco``
     - 564d44a
     - threshold swaps on the routed lane, not used (run 05)
     - +6.9
     - 0
     - +22.1 / -0.1
     - \-
     - 0 (router), 145 LVS opens
     - 7,663
     - not recorded
   * - lane
     - ``signoff run signoff/sts_lane.toml``
     - ccdcfe6
     - whole sign-off, FAIL with 5 checks open (run 06)
     - -30.6
     - -850
     - +3.6 (FF)
     - \-
     - 0 judged
     - 7,663
     - not recorded
   * - top
     - ``make top-place``
     - cdac38a
     - placement
     - -167
     - -16,700
     - not run
     - \-
     - \-
     - 4,164
     - not recorded
   * - top
     - ``make top-place``
     - 056c19d
     - placement
     - -225.3
     - -6,689
     - not run
     - \-
     - \-
     - not read
     - not recorded
   * - top
     - ``make top-place``
     - ad2faae
     - placement
     - +1.8
     - 0
     - not run
     - \-
     - \-
     - 3,476
     - not recorded
   * - top
     - ``make top-cts``
     - 58065be
     - clock tree (run 07)
     - -19.1
     - -106
     - +11.2 / +9.9
     - \-
     - \-
     - not read
     - not recorded
   * - top
     - ``make top-groute``
     - 58065be
     - global route, no repair (run 07)
     - -184.8
     - -11,787
     - -46.3 / -37.2
     - 1,636
     - \-
     - not read
     - not recorded
   * - top
     - ``make top-route``, two router iterations
     - 58065be
     - detailed route and GDS (run 07)
     - -145.4
     - -5,410
     - -33.9 / -51.9
     - \-
     - 2,805 (router)
     - 4,356
     - not recorded
   * - top
     - ``signoff run signoff/sts_top.toml``
     - 01d1294
     - whole sign-off, 12 checks open (run 09)
     - -145.5
     - \-
     - -33.9 / -51.9
     - \-
     - not judged yet
     - \-
     - not recorded
   * - lane
     - ``make -j2 signoff THREADS=8``, clean clone
     - 654b8c5 (netlist of 40783fe)
     - detailed route, 20 passes (run 10)
     - -8.0
     - -39.3
     - +15.3 / +2.5
     - 0 at global route
     - 0 (router)
     - 7,561
     - not recorded
   * - lane
     - ``make lane-eco``, in the same run
     - 654b8c5
     - ECO, 7 threshold swaps (run 10)
     - +5.4
     - 0
     - +15.3 / +2.5
     - \-
     - 0 (router)
     - 7,561
     - not recorded
   * - lane
     - ``signoff run signoff/sts_lane.toml``, in the same run
     - 654b8c5
     - whole sign-off, FAIL: design, clocks, power, ir, record (run 10)
     - +5.4
     - 0
     - +2.5 (FF)
     - \-
     - 0 judged
     - 7,561
     - not recorded
   * - top
     - ``make top-groute``, in the same run
     - 654b8c5
     - global route, no repair (run 10)
     - -170.2
     - -1,422
     - -48.7 / -40.6
     - 886
     - \-
     - 4,402
     - not recorded
   * - top
     - ``make top-route``, in the same run
     - 654b8c5
     - detailed route, two iterations (run 10)
     - -137.5
     - -701
     - -43.9 / -41.4
     - \-
     - 2,881 (router)
     - 4,402
     - not recorded
   * - top
     - ``signoff run signoff/sts_top.toml``, in the same run
     - 654b8c5
     - whole sign-off, FAIL with 11 checks open (run 10)
     - -50.2
     - \-
     - -38.4 / not read
     - \-
     - 11 of 14 rules broken
     - 4,402
     - not recorded
   * - top
     - ``make top-groute``, lane views of 9bf0404
     - 9a59660
     - global route with repair (run 11)
     - +6.2
     - 0
     - +14.0 / +9.5
     - 1,163
     - \-
     - 4,726
     - not recorded
   * - top
     - ``make top-groute THREADS=4``, lane views of run 10
     - 9a59660
     - global route with repair (run 11)
     - -50.2
     - -547
     - +10.2 / +8.5
     - 814
     - \-
     - 4,806
     - not recorded
   * - top
     - ``make top-groute THREADS=4``, interim lane views (run 13, global route)
     - 217492e
     - global route with repair (run 12)
     - -48.1
     - -597
     - +11.3 / +12.2
     - 636
     - \-
     - 4,580
     - 25,383 / 30,999 / 31,031 (place / tree / global route)
   * - top
     - the same, rank regions spread (fill 0.25, wings 70%)
     - 217492e with two settings changed
     - global route with repair (run 12b)
     - +2.6
     - 0
     - +10.4 / +10.0
     - 1,585
     - \-
     - 4,542
     - 25,666 / 31,155 / 31,222
   * - lane
     - ``make lane-final lane-views THREADS=8``
     - 91f46c2
     - global route (run 13)
     - +15.1
     - 0
     - +20.3 / +10.0
     - 0
     - \-
     - 7,389
     - 45,842 / 53,858 / 54,176
   * - lane
     - the same run
     - 91f46c2
     - detailed route, extracted (run 13)
     - -42.0
     - -592
     - +6.3 / -0.0
     - \-
     - 0 (router)
     - 7,389
     - 54,176
   * - lane
     - the same run
     - 91f46c2
     - ECO, 145 threshold swaps (run 13)
     - +15.1
     - 0
     - +6.3 / -0.0
     - \-
     - \-
     - 7,389
     - 54,176
   * - lane
     - ``signoff run signoff/sts_lane.toml`` on run 13
     - 91f46c2
     - whole sign-off, FAIL (slack, electrical, clocks row)
     - +15.1
     - \-
     - -1.3 at FF
     - \-
     - pass
     - 7,389
     - 54,176
   * - lane
     - ``make lane-final LANE_DIR=build/lane14 THREADS=8``
     - 198dc27
     - global route (run 14)
     - +15.0
     - 0
     - +24.6 / +10.0
     - 0
     - \-
     - 7,329
     - 45,842 / 53,203 / 53,585
   * - lane
     - the same run
     - 198dc27
     - detailed route, extracted (run 14)
     - -12.1
     - -829
     - +6.5 / -10.2
     - \-
     - 0 (router)
     - 7,329
     - 53,585
   * - top
     - ``make top-final THREADS=4``, lanes of run 13
     - 217492e
     - global route with repair (run 15)
     - -24.1
     - -149
     - +11.0 / +10.1
     - 1,001 (router total)
     - \-
     - 4,612
     - 25,468 / 31,134 / 31,307
   * - lane
     - the same run, ECO
     - 198dc27
     - ECO, 47 threshold swaps (run 14)
     - +15.2
     - 0
     - +6.4 / -5.9
     - \-
     - \-
     - 7,329
     - 53,585
   * - lane
     - ``signoff run signoff/sts_lane.toml`` on run 14
     - 198dc27
     - whole sign-off, FAIL (slack, electrical, clocks row)
     - +15.2
     - \-
     - -5.9 at FF
     - \-
     - pass
     - 7,329
     - 53,585
   * - top
     - the same run (run 15)
     - 217492e
     - detailed route, two iterations
     - -48.3
     - -1,315
     - -8.9 / -18.7
     - \-
     - 2,525 (router)
     - 4,612
     - 31,307
   * - top
     - ``signoff run signoff/sts_top.toml --only ...`` on run 15
     - 217492e
     - sign-off without bench, coverage, mutants and gatesim
     - -49.6
     - \-
     - -18.7 at FF
     - \-
     - see runs record 14
     - 4,612
     - 31,307
   * - lane
     - ``make lane-final THREADS=8`` (run 16)
     - 6ef795f
     - global route with scan-hop delay cells
     - +15.1
     - 0
     - +27.2 / +10.1
     - 0
     - \-
     - 7,504
     - 45,842 / 53,203 / 56,533
   * - lane
     - the same run
     - 6ef795f
     - detailed route (extracted)
     - -15.8
     - -916
     - +28.6 / +2.8
     - \-
     - 0 (router)
     - 7,504
     - 56,533
   * - lane
     - the same run, ECO
     - 6ef795f
     - ECO, 63 threshold swaps
     - +15.8
     - 0
     - +28.5 / +8.1
     - \-
     - \-
     - 7,504
     - 56,533
   * - lane
     - ``signoff run signoff/sts_lane.toml -j 4`` on run 16
     - 5d709b9
     - whole sign-off, SIGNOFF PASS
     - +15.8
     - \-
     - +8.1 at FF
     - \-
     - pass
     - 7,504
     - 56,533
   * - lane
     - ``signoff run signoff/sts_lane.toml --release -j 4`` on run 16
     - 8cf8f51
     - release bars, SIGNOFF PASS
     - +15.8
     - \-
     - +8.1 at FF
     - \-
     - pass
     - 7,504
     - 56,533
   * - top
     - ``make top-final THREADS=8`` on run 16's lane, with the port decode region (run 16)
     - 1bfd89a
     - global route with repair, stopped there
     - -739.0
     - -98,923
     - \-
     - \-
     - \-
     - \-
     - 26,197 / 32,601 / \-
   * - top
     - ``make top-groute THREADS=8`` on run 16's lane (run 16b)
     - 8cf8f51
     - global route with repair
     - -85.8
     - -738
     - +10.1 / +10.0
     - 746 gcells
     - \-
     - 4,737
     - 25,391 / 31,875 / 33,040
   * - top
     - ``make top-final THREADS=8`` on run 16's lane (run 16b, routed)
     - 8cf8f51
     - detailed route, two iterations (extracted)
     - -104.1
     - -2,462
     - +2.5 / +2.9
     - 746 gcells at global route
     - 2,146 (router)
     - 4,737
     - 25,391 / 31,875 / 33,040
   * - top
     - ``flow/sts_top_cts.tcl`` on 4 threads on run 16b's placement, trunk splits taken out (experiment, own build folder)
     - 66ca0a0
     - clock tree
     - +4.6
     - 0
     - +19.5 / +18.6
     - \-
     - \-
     - 4,589
     - 25,391 / 31,180 / \-
   * - top
     - ``make top-final THREADS=8`` on run 16's lane (run 17)
     - 66ca0a0
     - global route with repair
     - -22.6
     - -157
     - +10.4 / +10.3
     - 715 gcells
     - \-
     - 4,666
     - 25,391 / 31,180 / 32,362
   * - top
     - the same run
     - 66ca0a0
     - detailed route, two iterations (extracted)
     - -58.9
     - -1,717
     - +8.1 / -11.9
     - \-
     - 2,138 (router)
     - 4,666
     - 25,391 / 31,180 / 32,362
   * - top
     - ``signoff run signoff/sts_top.toml --record -j 8`` on run 17, then ``--only`` for the checks that needed the lane's TT view
     - 66ca0a0
     - whole sign-off, SIGNOFF FAIL (routing, DRC, LVS, slack, clocks, electrical, IR)
     - -59.3
     - \-
     - -11.9 at FF
     - \-
     - fail
     - 4,666
     - 32,362
   * - lane
     - ``signoff run signoff/sts_lane.toml --release -j 4`` on run 16 (release 1.0)
     - 5c02039
     - release bars, SIGNOFF PASS
     - +15.8
     - \-
     - +8.1 at FF
     - \-
     - pass
     - 7,504
     - 56,533
   * - top
     - ``signoff run signoff/sts_top.toml --release -j 10`` on run 17 (release 1.0)
     - 5c02039
     - release bars, SIGNOFF FAIL (routing, IR, DRC, LVS, slack, clocks, electrical, record)
     - -59.3
     - \-
     - -11.9 at FF
     - \-
     - fail
     - 4,666
     - 32,362
   * - lane
     - ``make -j2 signoff THREADS=8`` from a clean checkout of release 1.0 (run 18)
     - 5c02039
     - whole sign-off, SIGNOFF PASS; every stage identical to run 16
     - +15.8
     - 0
     - +28.5 / +8.1
     - \-
     - pass
     - 7,504
     - 56,533
   * - top
     - the same run (run 18)
     - 5c02039
     - whole sign-off, SIGNOFF FAIL as run 17 (plus record); every stage identical to run 17; make handoff HANDOFF PASS
     - -58.9
     - -1,717
     - +8.1 / -11.9
     - 715 gcells at global route
     - 2,138 (router)
     - 4,666
     - 25,391 / 31,180 / 32,362
   * - top
     - ``flow/sts_top_droute.tcl`` on 6 threads on run 17's global route, ``ROUTE_END_ITERATION=40`` (run 19, own build folder)
     - 239801d
     - detailed route stopped in iteration 18, no database; 382 violations at iteration 15, 1,197 at 17
     - \-
     - \-
     - \-
     - \-
     - 382 at best (router)
     - \-
     - 32,362
   * - top
     - ``flow/eco.tcl`` on 2 threads on run 17's route (by hand, own build folder)
     - 239801d
     - threshold swaps, no wire changed, not used
     - -58.9
     - -664
     - +8.1 / -2.7
     - \-
     - \-
     - 4,666
     - 32,362
   * - top
     - ``make top-groute THREADS=8`` on run 16's lane (run 20)
     - c354433
     - global route with repair
     - +3.8
     - 0
     - +12.8 / +10.0
     - 951 gcells
     - \-
     - 4,646
     - 25,332 / 30,999 / 32,192
   * - top
     - ``make top-groute THREADS=8`` on run 16's lane (run 21); detailed route on 6 threads outside make, stopped after its first iteration
     - 2b685c6
     - global route with repair
     - -29.6
     - -140
     - +10.1 / +11.6
     - 19 gcells
     - 10,946 after iteration 0 (router)
     - 4,602
     - 25,484 / 31,658 / 32,460
   * - top
     - ``make top-final TOP_ROUTE_ITERATIONS= THREADS=8`` on run 16's lane (run 22), signed off with ddfa58c's configuration
     - d205137 (flow of ddfa58c)
     - final after 20 route iterations and the ECO round; SIGNOFF FAIL, slack and IR drop met
     - +5.4
     - 0
     - +14.7 / +1.9
     - 4 gcells
     - 29 (router)
     - 4,514
     - 25,254 / 30,884 / 31,635
   * - top
     - ``make top-final THREADS=8`` on run 16's lane (run 23), route unbounded
     - d7b0d94
     - final after 20 route iterations and the ECO round; signed off, grid withdrawn
     - +6.3
     - 0
     - +3.6 / -2.4
     - 9 gcells
     - 33 (router)
     - 4,522
     - 25,261 / 30,881 / 31,663
   * - top
     - ``make top-groute THREADS=8`` on run 16's lane (run 24)
     - 0475fd5 (branch ``run24``)
     - global route with repair
     - +8.6
     - 0
     - +11.1 / +11.5
     - 170 gcells
     - \-
     - not recorded
     - 31,641 at global route
   * - top
     - ``make top-groute THREADS=8`` on run 16's lane (run 25a)
     - 134adde (branch ``run25a``)
     - global route with repair
     - +5.3
     - 0
     - +10.2 / +14.4
     - 157 gcells
     - \-
     - 4,496
     - 25,114 / 30,659 / 31,429
   * - top
     - ``make top-groute THREADS=8`` on run 16's lane (run 25b), 30% slew margin
     - 6ff9afe (branch ``run25``)
     - global route with repair
     - -14.1
     - -61.5
     - +5.8 / +14.4
     - 170 gcells
     - \-
     - 4,537
     - 25,114 / 30,659 / 31,649
   * - top
     - ``make top-groute THREADS=8`` on run 16's lane (run 25c)
     - cae4238 (branch ``run25c``)
     - global route with repair
     - +6.8
     - 0
     - +10.7 / +14.8
     - 9 gcells
     - \-
     - 4,531
     - 25,250 / 30,963 / 31,694
   * - top
     - ``make top-groute THREADS=8`` on run 16's lane (run 25d)
     - 35ec312 (branch ``run25d``)
     - global route with repair
     - +9.8
     - 0
     - +10.5 / +12.2
     - 7 gcells
     - \-
     - 4,516
     - 25,234 / 30,897 / 31,599
   * - top
     - ``make top-final THREADS=8`` on run 16's lane (run 25e), signed off for slack alone; the rest read from run 25g's sign-off
     - 1ae4cef (flow of d99831b)
     - final after 8 route iterations and the swap round; setup met and hold at SS and TT missed at sign-off
     - -9.1
     - -33.5
     - +20.9 / +1.1
     - 5 gcells
     - 0 (router)
     - 4,572
     - 25,224 / 31,237 / 31,919
   * - top
     - ``make top-groute THREADS=8`` on run 25e's tree (run 25f), 15% slew margin on the last repair
     - 34812e5 (branch ``run25f``)
     - global route with repair
     - +8.5
     - 0
     - +16.1 / +8.0
     - 6 gcells
     - \-
     - 4,575
     - 25,224 / 31,237 / 31,930
   * - top
     - ``make top-final THREADS=8`` from run 25e's swap round (run 25g), signed off whole
     - 92d7e0b (branch ``run25g``)
     - final with six clock gates in SLVT; SIGNOFF FAIL, hold at FF -39.8 ps
     - +6.8 (final extraction)
     - 0
     - -12.6 / -39.8
     - 5 gcells
     - 0 (router)
     - 4,572
     - 25,224 / 31,237 / 31,919
   * - lane
     - ``make -j2 signoff THREADS=8`` from an empty build folder (run 26), SIGNOFF PASS
     - 769533b
     - final after the swap round; repeats run 16
     - +15.8
     - 0
     - +28.5 / +8.1
     - \-
     - 0 (router)
     - 7,503.9
     - 45,842 / 53,203 / 56,533
   * - top
     - ``make -j2 signoff THREADS=8`` (run 26) to the swap round; final and sign-off in run 26b
     - 769533b; final at cd46080 (branch ``run26b``)
     - final after 20 route iterations and the swap round; SIGNOFF FAIL on routing (3 markers), slew open, slack met
     - +5.2
     - 0
     - +9.1 / +4.3
     - 9 gcells
     - 3 (router)
     - 4,578.6
     - 25,230 / 31,333 / 31,959
   * - top
     - ``make -j2 signoff THREADS=8`` resumed at the slew round (run 26c)
     - 300d149 (branch ``slew-round-2``)
     - slew round: 92 to 39 slew pins, 2 router markers; sign-off stopped
     - -23.4
     - -63.5
     - +0.6 / +4.3
     - 9 gcells
     - 2 (router)
     - 4,586.5
     - 25,230 / 31,333 / 32,042
   * - lane
     - ``make lane-views THREADS=8`` on the refitted estimate (run 27)
     - 3c57736 (lane files as at f716bb0)
     - final after the swap round; repeats run 26, views byte for byte
     - +15.8
     - 0
     - +28.5 / +8.1
     - \-
     - 0 (router)
     - 7,503.9
     - 45,842 / 53,203 / 56,533
   * - top
     - experiment outside make on run 26b's floorplan, 6 threads (run 27a)
     - working files after f716bb0: 150 um wire length on every net
     - global route
     - -30.2
     - -181.5
     - +14.3 / +2.7
     - 33 gcells
     - \-
     - 4,743.5
     - 25,688 / 31,642 / 32,638
   * - top
     - experiment outside make on run 26b's floorplan, 6 threads (run 27b)
     - 3c57736's flow
     - global route, then stopped in detailed route
     - +10.3
     - 0
     - +10.2 / +10.5
     - 21 gcells
     - \-
     - 4,683.2
     - 25,855 / 31,825 / 32,608
   * - top
     - ``make top-final THREADS=8`` (run 27)
     - 3c57736
     - final after the route's last pass and the swap round; SIGNOFF FAIL (routing, LVS, slack on hold, clocks, IR; slew open)
     - +6.3
     - 0
     - -12.7 / -7.7
     - 21 gcells
     - 2 (router)
     - 4,683.2
     - 25,855 / 31,825 / 32,608
   * - top
     - experiment outside make on run 26b's floorplan, 4 threads (run 27c)
     - 3c57736's flow without the stream bits' wire length
     - global route
     - +5.7
     - 0
     - +10.3 / +10.3
     - 24 gcells
     - \-
     - 4,596.5
     - 25,215 / 31,326 / 32,099
   * - top
     - ``make top-eco THREADS=8`` (run 28), on run 27's lane
     - eb8d538
     - swap round after a route to no marker (8 passes); HB1xp67 balancing stages
     - +4.3
     - 0
     - -6.7 / +3.4
     - 7 gcells
     - 0
     - 4,692.9
     - 25,855 / 32,059 / 32,934
   * - top
     - ``make top-final THREADS=8`` (run 28)
     - d341d72 (flow as 7a2a79a)
     - closure round and final; sign-off in runs record 22
     - +1.7
     - 0
     - +6.2 / +5.2
     - 7 gcells
     - 0
     - 4,699.0
     - 25,855 / 32,059 / 32,976
   * - top
     - trial outside make on run 27's swap round, 6 threads (run 27d)
     - ab3a91b's closure round without its LVT bound and sizing step
     - closure round, routed
     - -65.3
     - -1,853.2
     - +1.8 / +4.7
     - \-
     - 2 (router, the M6 net of run 27)
     - 4,690.1
     - 32,665
   * - top
     - second closure round from run 28's first (``FIX_ROUND=2``, not kept)
     - 2859389
     - stopped in repair_design with RSZ-0074
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top
     - probe outside make on run 28's swap round, 8 threads (run 28b)
     - 7a2a79a's closure round, no clock-pin move onto a net that drives other tree buffers
     - closure round, routed; not signed off
     - +3.4
     - 0
     - +6.2 / +8.1
     - 7 gcells
     - 0
     - 4,699.0
     - 32,976
   * - top
     - trial outside make on run 28's placement, 4 threads (run 29a)
     - e86afcf's tree stage
     - clock tree, port-register taps; port registers -8.4 to +10.2 ps of their mean at SS (placement estimate)
     - -5.5
     - -5.5
     - +2.8 / +16.5
     - \-
     - \-
     - 4,655.9
     - 32,255
   * - top
     - trial outside make on run 28's swap round, 4 threads (run 29b)
     - 436c632's closure round
     - closure round, routed; 0 slew pins on the flow's extraction (run 28: 34); not signed off
     - +1.3
     - 0
     - +6.5 / +8.1
     - \-
     - 0
     - \-
     - \-
   * - top
     - ``make top-eco THREADS=8`` (run 29), on run 27's lane, from run 27's placement
     - e86afcf (tree), 436c632
     - swap round after a route to no marker (18 passes, 43 min)
     - +5.0
     - 0
     - -5.2 / +0.3
     - 8 gcells
     - 0
     - 4,704.3
     - 25,855 / 32,255 / 33,062
   * - top
     - ``make top-final THREADS=8`` (run 29)
     - 436c632
     - closure round and final; sign-off in runs record 23
     - +4.8
     - 0
     - +4.6 / +7.7
     - 8 gcells
     - 0
     - 4,713.0
     - 25,855 / 32,255 / 33,111
   * - lane
     - ``make -j2 signoff THREADS=8`` from a clean checkout and an empty build folder (run 30)
     - f8fe9ab
     - final and sign-off; every database equal to run 27's; SIGNOFF PASS, 29 passed (runs record 24)
     - +15.8
     - 0
     - +28.5 / +8.1
     - \-
     - 0 (router)
     - 7,503.9
     - 45,842 / 53,203 / 56,533
   * - top
     - same ``make`` run (run 30)
     - f8fe9ab
     - final and sign-off; every database equal to run 29's; SIGNOFF PASS, 30 passed; all nine own checks PASS (runs record 24)
     - +4.8
     - 0
     - +4.6 / +7.7
     - 8 gcells
     - 0
     - 4,713.0
     - 25,855 / 32,255 / 33,111
   * - lane
     - ``make -j2 signoff THREADS=8`` from a clean checkout and an empty build folder, mended RTL (run 31)
     - 80aa4ea
     - global route
     - +2.7
     - 0
     - +24.5 / +10.0
     - 0
     - \-
     - 7,579.4
     - 45,786 / 53,913 / 57,234
   * - lane
     - same ``make`` run (run 31)
     - 80aa4ea
     - detailed route (extracted), 0 markers
     - -20.7
     - -2,040.1
     - +26.0 / +7.8
     - \-
     - 0 (router)
     - 7,579.4
     - 57,234
   * - lane
     - same ``make`` run (run 31)
     - 80aa4ea
     - swap round (99 swaps), final and sign-off; SIGNOFF FAIL, 28 passed, electrical failed on 14 scan-enable pins at FF (runs record 25)
     - +15.2
     - 0
     - +26.0 / +8.9
     - \-
     - 0 (router)
     - 7,579.4
     - 57,234
   * - top
     - same ``make`` run (run 31), on run 31's lane
     - 80aa4ea
     - global route
     - +1.6
     - 0
     - +10.6 / +10.1
     - 7 gcells
     - \-
     - 4,693.5
     - 25,914 / 32,123 / 32,958
   * - top
     - same ``make`` run (run 31)
     - 80aa4ea
     - detailed route (extracted), 0 markers
     - -33.9
     - -570.1
     - -27.1 / -22.6
     - \-
     - 0 (router)
     - 4,693.5
     - 32,958
   * - top
     - same ``make`` run (run 31)
     - 80aa4ea
     - swap round
     - +5.1
     - 0
     - -4.4 / -13.9
     - \-
     - 0 (router)
     - 4,693.5
     - 32,958
   * - top
     - same ``make`` run (run 31)
     - 80aa4ea
     - closure round and final; run stopped a minute into the top's sign-off (runs record 25)
     - -10.1
     - -49.3
     - +12.8 / -2.3
     - \-
     - 0 (router)
     - 4,700.4
     - 32,999
   * - lane
     - ``make lane-fix THREADS=8`` on run 31's build (run 32); the router stopped with DRT-1231 in the first run, and the second run, with that cell's nets stripped, routed clean (runs record 26)
     - e3ac1be
     - slew round: 2 drivers moved, 9 nets routed again, 0 markers; slew pins 14 to 0
     - +14.8
     - 0
     - +26.0 / +9.1
     - \-
     - 0 (router)
     - 7,579.4
     - 57,234
   * - lane
     - ``make -j2 signoff-lane lane-views THREADS=8`` (run 32)
     - e3ac1be
     - final and views; sign-off gave SIGNOFF PASS, 29 passed (runs record 26)
     - +14.8
     - 0
     - +26.0 / +9.1
     - \-
     - 0 (router)
     - 7,579.4
     - 57,234
   * - top
     - ``flow/sts_top_fix.tcl`` outside make on run 31's swap-round database, 6 threads (run 32, trial 6; runs record 26)
     - working files of 8d72118 before the pass-over of held registers
     - closure round, routed: 105 nets, 0 markers; farthest port register 1.02 of the skew limit
     - +6.3
     - 0
     - +13.4 / +4.9
     - \-
     - 0 (router)
     - 4,701.5
     - 33,018
   * - top
     - ``make top-eco THREADS=8`` on run 32's lane views (run 32)
     - 8d72118
     - global route
     - +10.8
     - 0
     - +11.0 / +15.4
     - 35 gcells (channel N)
     - \-
     - 4,736.3
     - 26,089 / 32,483 / 33,249
   * - top
     - same ``make`` run (run 32)
     - 8d72118
     - detailed route (extracted), 63 passes
     - -73.1
     - -744.0
     - -8.2 / -4.6
     - \-
     - 2 (router)
     - 4,736.3
     - 33,249
   * - top
     - same ``make`` run (run 32)
     - 8d72118
     - swap round (44 swaps); stopped before the closure round (runs record 26)
     - +5.4
     - 0
     - -8.2 / +6.6
     - \-
     - 2 (router)
     - 4,736.3
     - 33,249
   * - top
     - ``make top-final THREADS=8`` on run 32's swap round (run 33)
     - bc41d9d
     - closure round: 2 hold cells, 32 slew buffers, 1 tree cell swapped, 53 nets routed again in 63 passes; 2 markers (M6 shorts of ``u_evt_broadcast/net16099``), 1 slew pin (``place14319/A``, 320.9 ps) (runs record 27)
     - +4.7
     - 0
     - +8.7 / +6.6
     - \-
     - 2 (router)
     - 4,742.4
     - 33,283
   * - top
     - ``make top-mend THREADS=8`` (run 33, mend run 2)
     - 7f8aa02
     - mend stage: 1 buffer halfway along ``cfg_data[31:16][21]``, marker net stripped and routed again under a blockage; slew pins 1 to 0, markers 2 to 5 (runs record 27)
     - +4.7
     - 0
     - +8.7 / +6.6
     - \-
     - 5 (router)
     - 4,742.5
     - 33,284
   * - top
     - ``make top-mend THREADS=8`` (run 33, mend run 3)
     - ec7565a
     - mend stage: marker net made anew; 1 marker (M6, at y = 286.8 um on ``u_lane0``'s east edge) after 64 passes (runs record 27)
     - +4.9
     - 0
     - +8.7 / +6.6
     - \-
     - 1 (router)
     - 4,742.5
     - 33,284
   * - top
     - ``make top-mend THREADS=8`` (run 33, mend run 4), then ``make top-final THREADS=8``
     - 00329b5
     - mend stage: marker net made anew, its guides widened by one gcell; slew pins 1 to 0, markers 2 to 0 in 4 passes; final (runs record 27)
     - +4.8
     - 0
     - +8.7 / +6.6
     - \-
     - 0 (router)
     - 4,742.5
     - 33,284
   * - top
     - ``make -j2 signoff THREADS=8`` and ``make handoff THREADS=8`` on the same build (run 33)
     - 00329b5
     - sign-off: SIGNOFF PASS sts_lane (29 passed) and sts_top (30 passed); own checks PASS, stage margins OPEN; HANDOFF PASS (runs record 27)
     - +4.8
     - 0
     - +8.7 / +6.6
     - \-
     - 0 (router)
     - 4,742.5
     - 33,284
