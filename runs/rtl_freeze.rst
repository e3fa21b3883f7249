.. ==========================================================================
.. rtl_freeze.rst   RTL freeze of edgero_pme
.. ==========================================================================

==========
RTL freeze
==========

The RTL is frozen at commit 592eb79, the last RTL change before the first
full pass to GDS. Every later change to ``rtl/`` must name the report,
review finding or failing test that calls for it, in its commit message
and in this record.

The frozen RTL was measured as follows, on ``signoff run --only
lock,design,bench`` and ``--only mutants,coverage`` at 592eb79.

======================  ============================================
Figure                  Value
======================  ============================================
Bench runs              17 of 17 items passed
page_cycles             128 (tier swaps 152.9, chains 135.6,
                        hot destinations 124.9)
Commit latency          6,488 ps
Line coverage           851 of 851 (100%)
Branch coverage         357 of 357 (100%)
Mutants                 28 of 30, and 17 of 20 in control logic
Cells after synthesis   65,148 (58,205 without buffers), 11,892 flops
======================  ============================================

No coverage exclusion is used. Coverage runs in CI from this commit on,
with the bench (``make test``).

The last RTL changes before the freeze were each called for by a
report or a test:

* The drain search's mask of rows after the pick and the window's
  registered match vector, for the placed setup slack at the slow corner
  (``place_drain_search.rst``).
* The completion unit's count of cycles with both resets, made a
  thermometer because the four-state reset simulation of the synthesized
  netlist showed ``cmt_valid`` unknown after reset. A binary counter that
  powers up unknown stays unknown there, although it reaches its end from
  any start value in silicon.
