.. ----------------------------------------------------------------------------
.. integration.rst : requirements on the chip that carries the block
.. ----------------------------------------------------------------------------

===================
Integration notes
===================

Each engine chip carries two ``sts_top`` blocks, one for each matching core.
The block is delivered as GDS, a netlist, SPEF and SDC by mode, and it
contains eight copies of the hardened lane partition. This document states
what the chip must provide.

1 Placement and pins
====================

The block is a long east-west rectangle. Its pins sit on the edges named
below, and the chip's routing to them must arrive from those sides.

==============================  =======  ==================================
interface                       edge     remarks
==============================  =======  ==================================
commands, price events          north    centre of the edge
releases                        south    centre of the edge
stream in (``feed_in_``)        west     split over three channel rows
stream out (``feed_out_``)      east     split over three channel rows
ring, ``ring_clk``              west
``feed_clk``                    west
``core_clk``, resets            north
scan                            north
==============================  =======  ==================================

Signal routing inside the block uses M1 to M7. The chip may route over the
block only on M8 and M9 and only where it keeps clear of the block's supply
straps.

2 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, on horizontal M8 and
vertical M9 straps over the whole block. The chip must feed each rail from
bump sites on a 50 um pitch, ``VDD`` and ``VSS`` interleaved, each bump
landing on the M9 straps under a 16 um pad. The block's static IR drop budget
of 2.5% of the supply on each rail is shared as 1.7% at the top and 0.8%
inside each lane, and assumes this bump pattern.

3 Clocks and resets
===================

The three clocks are asynchronous to each other and need no phase
relationship. Each reset is asynchronous at the pin, active low, and must be
held low for at least the time below, on a running clock.

============  ========  ==========
reset         clock     minimum
============  ========  ==========
core_rst_n    core_clk  100 ns
ring_rst_n    ring_clk  100 ns
feed_rst_n    feed_clk  10 ns
============  ========  ==========

After ``core_rst_n`` rises, ``cmd_ready`` stays low until every lane has
cleared its memories, about 260 ``core_clk`` cycles.

4 Test
======

In shift mode ``scan_en`` is high and every clock runs at 10 ns. The block
has eight scan chains, each in one clock domain: chains 0 to 3 on
``core_clk``, 4 to 6 on ``feed_clk`` and 7 on ``ring_clk``. Chain lengths and
order are given in the scan report of each build.
