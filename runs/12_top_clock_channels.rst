.. ----------------------------------------------------------------------------
.. 12_top_clock_channels.rst : top clock trunks and channel rebalance
.. ----------------------------------------------------------------------------

===================================================
Run 12: the top's clock trunks and channel budget
===================================================

Run 10 left ``core_clk`` unbalanced against the lanes (port skew 139.7 ps
against 55.6 at SS) and channels N, C and S over capacity at the stream
ranks (814 overflowing gcells at global route in run 11). The runs below were
made with ``make top-groute`` on 4 threads, in build folders of their own, on
interim lane views written from the lane's global-route database of run 13
(``LANE_SOURCE`` set to its ``5_groute.odb``, no SPEF), with the files of
217492e. They were judged at global route and not routed.

Clock structure
===============

``core_clk`` is now an H-tree of BUFx12 repeaters, at most 90 um apart, on
the channels' centre lines. It ends in one driver beside each lane's clock
pin and one tap for each register region, and the tree builder runs only
below the taps. Delay stages of about 24 ps at SS then move each tap and
lane driver to a common target: the lanes' pins are driven earlier than the
top's registers by the lane's own insertion delay, read from its SS view
(207.3 ps on these interim views). ``feed_clk`` has a trunk along C with a
tap for each rank region and each clock gate.

.. code-block:: text

   corner slow   registers   min     mean    max   farthest from mean
   core_clk        2398     786.8   809.8   836.4  +26.6
   feed_clk        2316     695.2   719.5   769.9  +50.4
   lane clock pins 585.9 to 601.4 ps

The port registers of ``core_clk`` lie within 26.6 ps of their mean at SS
and 21.3 ps at FF (55.6 allowed), and those of ``feed_clk`` within 50.4 and
53.0 ps (62.1 allowed). The worst clock slew is 78.0 ps at SS on the output
register of the second stream rank. The trunk puts the top's registers about
810 ps after the clock port at SS, which is 73% of the period and leaves
each OCV derate more to act on than the stock tree did.

Channels
========

The stream is split 178, 199 and 200 bits over N, C and S (141, 198 and 237
before). Part of each N and S rank region lies in two wings along its
channel, and each lane-to-lane net starts at a buffer 2 um from its driving
pin (143 nets), so that it need not take M6.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at global route, SS (ps)
     - hold SS / FF (ps)
     - overflowing gcells
     - cells (place / tree / global route)
   * - 11
     - run 10's lanes, repair at global route
     - -50.2
     - +10.2 / +8.5
     - 814
     - \- / \- / 34,565
   * - 12
     - trunks and taps, split 178/199/200, wings of 40%, lane hops
     - -48.1
     - +11.3 / +12.2
     - 636
     - 25,383 / 30,999 / 31,031
   * - 12b
     - as 12, with the rank regions spread: fill 0.25, wings of 70%
     - +2.6
     - +10.4 / +10.0
     - 1,585
     - 25,666 / 31,155 / 31,222

Every overflowing gcell of run 12 lies at a crossing of a stream rank with
N or S (x 175 to 225 and 600 to 625 um). Peak use there reaches 113.8% on M2
in N and 124.2% on M2 in S, while the channels' mean use is 77 to 78%, and 207
of the 477 reported tiles have no horizontal capacity at all (gcells at the
edge of a lane row). Spreading the rank regions along their channels (12b)
doubled the overflow, so the peak comes from the bits that enter and leave
a rank at its crossing, not from the density of its cells. The setup of 12b
is better by 50 ps on a command-router path whose placement changed, which
says more about the spread of placement than about the change.

Run 12's worst setup path runs from ``cmd_data[86]`` through the command
router's lane decode to ``u_cmd_router/held_lane[1]`` (-48.1 ps), and two
pins of the ring controller remain over the slew limit (341.5 ps).

Left open
=========

The channel budget has now resisted three different attempts (runs 10, 11
and 12), so finding R8 stays open with 636 overflowing gcells as its best
figure. A fix needs the ranks' bits to cross the lane rows on M7 rather than
at the crossings, or wider channels, which the frozen outline does not
allow. No run here was routed, and the clock figures rest on interim lane
views.
