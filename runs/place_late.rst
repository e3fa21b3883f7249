.. ==========================================================================
.. place_late.rst   Last placements before the first full pass
.. ==========================================================================

==============================================
Run record: issue and slot offer paths
==============================================

1. Descriptor read and line issue
=================================

The placement of ``floorplan_upright.rst`` (WNS -99.2 ps) failed 400
endpoints in staging and 207 in the window on one path family::

    u_fetch.drd_addr[7]  ->  u_stage.occupied_slots[7]     -99.2 ps  20 levels
    u_fetch.drd_addr[7]  ->  u_window.entry_lines[0][12]   -87.4 ps  16 levels

The line read issue waited for the descriptor read's grant, which takes the
credit level of the descriptor's queue through a 16:1 multiplexer, and the
issue then steers the slot counters in staging and the line counters in the
window. Line issue now pauses in every cycle in which a descriptor read
waits, granted or not. The picks always leave the descriptor's queue one
credit, so the pause is one cycle per descriptor line. The bench figures
did not move, except the tier-swap batch (145.8 to 148 cycles a page).

2. Slot offer
=============

The next run (WNS -96.6 ps, TNS -5.6 ns) left the slot offer as the worst
path::

    u_stage.offer_slot[4]  ->  u_stage.offer_slot[4]       -96.6 ps  19 levels

The offer masked the offered slot out of the 128 free bits before the
per-bank search, so the offer register fed its own decoder. The search now
leaves the offered slot's bank out while an offer stands, and takes every
bank in the cycle after an offer could not be replaced. The path left the
worst list. The run after it shows the drain search as the worst path::

    u_stage.drain_queue[0]  ->  u_stage.candidate_pick[2][30]   -105.9 ps  17 levels
    u_fetch.cand_descriptor[54] -> u_window.entry_wait[1][64]    -49.3 ps  14 levels

The drain search masks the slots of a queue whose last write credit the
previous pick took, through a 4-bit compare per slot, ahead of the 32-bit
round-robin search of each bank. The hazard compare of the window moved
between -15.4 and -49.3 ps with placement alone.

3. Figures
==========

The following table gives both runs at the slow corner with ideal clocks
and parasitics estimated from placement (``make place``, 8 threads).

=========================  ==========  ==========  ==========  ============
Run                        WNS (ps)    TNS (ns)    Hold (ps)   Cells placed
=========================  ==========  ==========  ==========  ============
Before (upright store)     -99.2       -12.8       +17.1       9,337.8 um2
Issue pauses               -96.6       -5.6        +17.3       not kept
Slot offer without mask    -105.9      -12.7       +19.3       9,223.8 um2
=========================  ==========  ==========  ==========  ============

A third run took the credit mask out of the search stage and skipped, in
the pick stage two cycles after an exhausting pick, every candidate of that
queue. The bench still passed (tier swaps 152.9 cycles a page), but the
compare then sat behind the pick stage's 32:1 queue multiplexer and lengthened
the pick itself::

    u_stage.candidate_pick[0][21]  ->  u_stage.last_row[2][0]   -137.6 ps  18 levels

=========================  ==========  ==========  ==========
Run                        WNS (ps)    TNS (ns)    Hold (ps)
=========================  ==========  ==========  ==========
Mask in the pick stage     -137.6      -34.7       +16.6
=========================  ==========  ==========  ==========

That change was reverted. The next run registered, in the cycle after an
exhausting pick, which slots hold the exhausted queue (128 flops), and the
pick two cycles later skips such candidates with a 32-bit AND-OR of its
one-hot row. The search no longer waits for the per-slot compare, and the
worst path moved to the round-robin start::

    u_stage.last_row[0][4]  ->  u_stage.candidate_pick[0][27]   -77.2 ps  13 levels

A last run kept the rows above each bank's last pick as a registered mask
instead of the row number, formed from the picked one-hot row. The mask
then waited for the pick's bank choice and a 32-bit prefix OR::

    u_stage.candidate_pick[3][4]  ->  u_stage.row_above[3][27]  -285.0 ps  23 levels

It was reverted. The following table gives both runs.

==========================  ==========  ==========  ==========
Run                         WNS (ps)    TNS (ns)    Hold (ps)
==========================  ==========  ==========  ==========
Exhausted slots registered  -77.2       -4.8        +17.1
Mask of rows above          -285.0      -24.8       +19.2
==========================  ==========  ==========  ==========

Placed timing therefore stays outside the bar of about -45 ps, at
-77.2 ps on the drain search start and -31.9 ps on the window's hazard
compare. A mask of rows above formed per bank ahead of the bank choice, so
that only a 4:1 multiplexer follows the pick, is the next change. Not run:
clock tree, routing, extraction.
