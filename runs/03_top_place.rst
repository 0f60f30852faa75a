.. ----------------------------------------------------------------------------
.. 03_top_place.rst : placement of the top and its three fixes
.. ----------------------------------------------------------------------------

==================================
Run 03: placement of the top level
==================================

The top was placed three times with ``make top-place THREADS=4``, each with
the lane's abstract and slow-corner view written from the placed lane. Timing
is at SS with ideal clocks and ``constraints/sts_top_func.sdc``.

The first run (commit cdac38a) missed by 167 ps. Its worst paths ran from the
command router's contract match into the per-lane command registers, which
stand beside the far lanes: the 16-bit compare against eight binding entries
and the wire to the far lane shared one cycle. The stream ranks missed by 43
to 71 ps, because each rank's load enable came from a port with 620 ps of
input delay and fanned out to 577 registers across the channel. The chain's
return from ``u_lane7`` crossed the die. The top also held 31,562 cells
against the 28,000-cell ceiling, most of them enable multiplexers of the
stream ranks.

Commit 056c19d moved the contract match into the first stage, writing a
registered lane select, wrote the stream registers through one clock gate for
each 64 bits, and registered the chain's return. The second run then missed by
225 ps on that return register alone:

.. code-block:: text

   -225.3 Startpoint: chain_return_valid$_SDFF_PN0_
          Endpoint:   u_ring_ctrl/reply_data[19]$_DFFE_PP_

A single register cannot split a wire from the south-east lane to the west
channel. Commit ad2faae runs the chain east along the north row and back
west along the south row (lanes 0, 1, 2, 3, 7, 6, 5, 4), so that it ends at
``u_lane4`` beside the ring controller.

==================================  =========  =========  =========
figure                              cdac38a    056c19d    ad2faae
==================================  =========  =========  =========
setup WNS, SS (ps)                  -167       -225.3     +1.8
setup TNS, SS (ps)                  -16,700    -6,689     0
synthesized cells, lanes excluded   26,220     20,173     20,125
placed cells, taps excluded         31,562     not read   25,461
SLVT share of placed cells          not read   not read   0.09%
==================================  =========  =========  =========

The die is 813.3 x 305.7 um with 11.9 um channels, derived from the placed
lane (188.5 x 135.0 um). Hold, the clock trees, scan at the top and routing
were not run. A trial global route of the first placement showed that the
router treats M7 over each lane as blocked, because the lane is a block
master, so the planned M7 drops over the lanes are not modelled yet; channel
use at that trial reached 111 to 125% at the peak of N, C and S on M4. Finding
R8 stays open until the channels are judged on a routable top.
