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

Changes after the freeze
------------------------

Each change after the freeze is listed below with the report that called
for it and the bench figures at its commit.

* Descriptor store write register (issue of release 1.3). On release 1.2's
  extracted final layout, eng_clk insertion at SS was 352.4 ps against
  350 on the descriptor store's clock pin alone, and that pin could not be
  moved earlier: the store's write data took its lateness as setup margin
  (``runs/release_1_2.rst``, section 5). The worst setup path into the
  store's data pins ran 792 ps from the clock pin of ``u_fetch._6519_``,
  a landing select register that synthesis left unnamed, in four parts timed by OpenROAD on sign-off's parasitics at
  SS: clock to output 98 ps, the line and half select and its fanout of
  66 to the data multiplexers 291 ps, the multiplexers 233 ps, and two
  buffers with 71 ps of wire to the store's pins 170 ps. The store's write
  (data, slot and enable) is now registered and written in the next cycle,
  and a read waits while a registered write stands. Specification section
  2.2 states the store's write timing.

* Five defects found after the freeze, each with a test of the bench or a
  probe of the extra bench that failed before the mend and passes after
  it (commits 0d30456 and 20013a7).

  - Port valids. ``mem_rd_req_valid``, ``mem_wr_req_valid``,
    ``mem_wr_dat_valid`` and ``cmt_valid`` stood at the first edge of an
    asynchronously asserted reset, and a commit record withdrawn there was
    both taken and counted in ``LOST``. Each unit's valids are now masked
    by a flop that the domain's reset sets asynchronously.
  - Descriptor read stall. A descriptor read that waited for a second
    credit of its queue held every line read off the port. A line read
    now issues unless a registered bound says that the read's queue can be
    granted.
  - AHB accesses at the ``fab_rst_n`` release. Writes in the last low
    edges were performed, the second of two release-time writes replaced
    the first, and no ERROR was given there. An address phase in reset is
    now kept, told apart by the synchronizer's first stage, and replayed
    with wait states or dropped.
  - Status snapshot. It reloaded during an engine reset while the register
    side could still take it. No snapshot loads during a reset now.
  - ``LOST`` clear. Both resets cleared the Gray bus in one step. The clear
    now takes one Gray bit an edge.

* Occupied-slot count of the staging unit (095c5bf). With the grant bound
  in ``rd_issue``, the placed path from the staging offer through
  ``rd_issue`` into ``occupied_slots`` missed by 57.7 ps at placement,
  through a shared adder behind the issue. Both counts now come from the
  register, and the issue only chooses one.

The bench and coverage at these changes (``signoff run --only
lock,design,bench,coverage``) against the freeze are given below.

======================  ===============  ====================  ====================
Figure                  Freeze           Store write register  Defect mends
======================  ===============  ====================  ====================
Bench runs              17 of 17         17 of 17              17 of 17
page_cycles             128              128                   128
Tier swaps              152.9            146.1                 147.2
Chains                  135.6            135.8                 135.5
Hot destinations        124.9            133.8                 133.8
Commit latency          6,488 ps         6,357 ps              6,357 ps
Coverage items          3 of 3           3 of 3                3 of 3
======================  ===============  ====================  ====================

At the mends, line and branch coverage by the bench of ``design.json``
alone is 100% with one exclusion, the last step of the ``LOST`` clear,
which only an unknown power-up count reaches.
