.. ----------------------------------------------------------------------------
.. design_review.rst : review findings and the tests that cover them
.. ----------------------------------------------------------------------------

=====================
Design review record
=====================

The plan was reviewed before design work against concrete cases, and each
fault that could be shown was fixed in the plan. A second set of cases was
raised against the plan later, and case S7 against the laid-out design, where
the RTL was changed. The table below gives each case, its severity,
the fix and the test or run that covers it. Test names are the runs of the
lane testbench (``sts_lane_tb``) and the top testbench (``sts_top_tb``), given
as ``+test=NAME``.

1 Findings
==========

The findings are listed below in the order in which they were raised.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Cancelled copies stay in the heap. A stop amended 1,364 times behind
       one live root fills its side and every insert is refused. A handle
       cancelled 16 times while a stale copy rests matches that copy again.
     - high
     - A stale pop gives a drop notice. An idle scrub removes stale copies in
       place with a drop notice. The host's rule on a sixteenth cancel is
       stated in the interface specification, section 4.6.
     - lane ``r1_scrub``
   * - R2
     - One watermark per side triggers an insert on a price that traded
       before it was accepted: event 108 leaves root 110 uncrossed, event 104
       follows, and a stop at 106 inserted next is released at once.
     - high
     - The watermark is cleared when the root is found uncrossed, and a
       command issues only then.
     - lane ``r2_r3``
   * - R3
     - A queued insert misses an event that arrives while it waits: a stop at
       105 accepted fourth in the queue, then events 106 and 101.
     - high
     - Each event is merged into the youngest queued command of the side and
       applied when that command issues.
     - lane ``r2_r3``
   * - R4
     - Pops overtake a cancel accepted before the crossing event: a cancel of
       the root's handle behind three inserts, event one cycle later.
     - high
     - Events queued behind a command take effect only after it issues, so
       the cancel reaches the generation table first.
     - lane ``r4_r5``
   * - R5
     - Both sides claim the last release-queue entry in consecutive cycles
       and a ninth release is written.
     - high
     - One credit counter over both sides, taken at issue. The sides issue
       on opposite cycle parities, so only one can take a credit in a cycle.
     - lane ``r4_r5``
   * - R6
     - A reset of one domain alone breaks the ring handshake's toggle
       parity: a ring reset replays the last access, a core reset leaves an
       access waiting for ever.
     - high
     - Both resets are synchronized into both domains, both halves are held
       in reset while either is asserted, and an access caught by a core
       reset gets an error reply.
     - top ``reset_ring``, ``sweep_ring``, ``reset_core``, ``sweep_core``,
       ``reset_both``
   * - R7
     - A sequence compared modulo 2\ :sup:`20` keeps equal-price order for
       only 1.17 ms at the full rate.
     - medium
     - 20-bit offset from a base price with a band check, 24-bit sequence,
       2\ :sup:`23` inserts of window, counters writable for test.
     - lane ``r7_sequence``
   * - R8
     - Channel N was planned at 360 of 437 tracks with no reserve.
     - medium
     - Stream bits split 141, 201 and 237 over N, C and S, about 306 tracks
       each.
     - top global route, overflow by channel (runs record 07): N and C
       within their tracks on M2 and M4, S over by about 5% at the first
       stream rank, so R8 stays open
   * - R9
     - The lane's cell estimate was low, about 30,000 cells against 26,000.
     - medium
     - Outline corrected; the first synthesis decides.
     - first synthesis, cells by unit (runs record)
   * - S1
     - One watermark cannot order a cancel that falls between two events:
       ten orders at 95 and X at 105, event 100, a cancel of X during the
       pops, then event 110.
     - high
     - Commands issue only while the root is uncrossed, and events are
       merged into the youngest queued command of each side.
     - lane ``watermark_band``
   * - S2
     - The scrub can delete a slot that an earlier operation still in flight
       has changed, raising the vacancy of a full subtree.
     - high
     - Scrub reads are probes that travel through the level pipeline in
       issue order, and a delete is abandoned if any other operation of the
       side has issued since its probe.
     - lane ``scrub_race``
   * - S3
     - A price event can overtake a command waiting in the top's register
       slice, so the host cannot predict whether the insert is triggered.
     - high
     - Commands and events reach the lane with one fixed two-cycle latency.
       The lane takes every command and gives a credit with three cycles of
       slack, and the top's ``cmd_ready`` follows the credits. A command and
       an event taken in one cycle take effect command first.
     - top ``order``
   * - S4
     - Clamping an out-of-band event price triggers orders that it did not
       reach.
     - high
     - The rise side ignores prices below the band and the fall side prices
       above it.
     - lane ``watermark_band``
   * - S5
     - Scrub drop notices reserve no release-queue entry.
     - high
     - A scrub delete takes a credit when it issues, as pops and refusals do.
     - lane ``scrub_race``
   * - S6
     - No minimum reset length, so a short core reset can replay a register
       write over the ring.
     - high
     - Core and ring resets are at least 100 ns (ten ring cycles), the stream
       reset at least 10 ns.
     - top ``reset_core``, ``reset_ring``, ``sweep_ring``
   * - S7
     - An insert priced below the base price is stored when the band runs
       past 2\ :sup:`32`: at base 0xFFFFFF00, inserts at 0x10 on both sides
       are stored with offset 0x110. No event releases the rise order, and
       an event at 0xFFFFFF80 releases the fall order.
     - high
     - The insert's band test takes the difference of price and base as
       numbers, as the event path does. An insert below the base, or at
       base plus 2\ :sup:`20` or more, is refused with status 3
       (interface specification, section 4.1).
     - lane ``band_wrap``
