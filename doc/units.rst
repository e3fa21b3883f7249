.. ==========================================================================
.. units.rst   Edgero-PME unit boundaries and internal signals
.. ==========================================================================

===============================
Edgero-PME unit interfaces
===============================

1. Hierarchy
============

The top level ``edgero_pme`` holds only instances and wires. Each unit below
is one module in one file under ``rtl/``.

====================  ================  =============================================================
Module                Clock             Contents
====================  ================  =============================================================
``pme_regs``          fab, eng          AHB-Lite slave, settings, forwarding and status copy
``pme_fetch``         eng, fetch gate   descriptor reads, landing buffer, descriptor store, candidate
``pme_window``        eng, window gate  entries, hazard check, admission, line read issue, read credits
``pme_stage``         eng, stage gate   return pipeline, slot allocation, drain, write port, write credits
``pme_complete``      eng, compl. gate  scoreboard, scanner, commit metadata, commit queue write side
``pme_commit_cdc``    cxl               commit queue read side, commit channel, lost count
``pme_clock_gate``    eng               region enable register and ICG cell
``pme_sync``          any               two-stage synchronizer, parameter ``WIDTH``
``pme_reset_sync``    any               reset synchronizer: asynchronous assertion, two-stage release
``pme_sram_desc``     fetch gate        wrapper of ``fakeram_256x128``
``pme_sram_stage``    stage gate        wrapper of ``fakeram7_64x256``
``pme_sram_score``    compl. gate       wrapper of ``fakeregfile_128x64``
====================  ================  =============================================================

The parameter ``WINDOW_ENTRIES`` (24 to 48) is set on ``edgero_pme`` and
passed to ``pme_window``, ``pme_stage`` and ``pme_complete``. ``ENTRY_BITS`` is
``$clog2(WINDOW_ENTRIES)``.

2. Clocks and resets inside the block
=====================================

Each unit receives the ungated ``eng_clk`` as ``clk`` and its region's gated
clock as ``gclk``. Registers that must see every edge (port input registers
without a ready, Gray pointers, synchronizers) use ``clk``; all others use
``gclk``.

``pme_reset_sync`` turns each raw reset into an active-high reset of its own
domain (``eng_reset``, ``cxl_reset``, ``fab_reset``) that asserts
asynchronously and releases after two edges. Every other register uses it as
a synchronous reset, except one flop in each unit that drives port valids
(``port_reset_q`` in ``pme_window``, ``pme_stage`` and ``pme_commit_cdc``).
That flop is set asynchronously by the reset and cleared at the first edge
after it, and it masks the unit's valid outputs, so no valid stands at an
edge while the reset is asserted. The register block also reads the fab
synchronizer's first stage (``fab_reset_first``), which is high from the
fall of ``fab_rst_n`` to the first edge after its rise, to tell an AHB
address phase sampled while ``fab_rst_n`` was low from one sampled during
the release.

A raw reset of another domain enters a domain through ``pme_sync`` sampling
the inverted raw pin, so both its assertion and its release are synchronous
there. These foreign resets are ``fab_reset_in_eng``, ``eng_reset_in_fab``,
``cxl_reset_in_eng`` and ``eng_reset_in_cxl``.

Each ``pme_clock_gate`` holds ``enable_q <= reset | busy | wake`` on the
ungated clock and feeds an ICG cell (``SE`` from ``scan_en``). Its output
``running`` is ``enable_q``. A region's clock edge at the end of cycle ``t``
occurs exactly when ``running`` is high in cycle ``t``, so ``running`` is the
region's ready toward every producer. A unit presents a transfer to a gated
consumer only in a cycle in which that consumer's ``running`` is high, and
qualifies every ready or valid that it gives with its own ``running``.

3. Signals between units
========================

All signals below are registered at their source unless marked comb.

3.1 pme_regs to the engine (``clk`` domain)
-------------------------------------------

===========================  =======  =========  ======================================================
Signal                       Width    From       Meaning
===========================  =======  =========  ======================================================
``cfg_ring_base``            46       regs       ring base line address (byte address 51:6)
``cfg_ring_log2``            5        regs       log2 ring size, already clamped to 2..16
``cfg_producer``             16       regs       producer index
``cfg_start``                16       regs       start index
``cfg_enable``               1        regs       ``CTRL.ENABLE`` as forwarded; 0 after ``eng_reset``
``st_consumer``              16       fetch      ring index of the next descriptor to admit
``st_running``               1        fetch      fetch is running
``st_committed``             32       complete   commit records pushed into the commit queue
``fetch_busy``               1        fetch      comb, fetch region busy
``window_busy``              1        window     comb, window region busy
``stage_busy``               1        stage      comb, staging region busy
``complete_busy``            1        complete   comb, completion region busy
``lost_gray``                16       cdc        lost count, Gray code, ``cxl_clk`` domain
===========================  =======  =========  ======================================================

3.2 Fetch and window
--------------------

The window owns the read request port and all read credits. It gives a
descriptor read priority over a line read in the same cycle.

===========================  =======  =========  ======================================================
Signal                       Width    From       Meaning
===========================  =======  =========  ======================================================
``drd_valid``                1        fetch      a descriptor line read is wanted
``drd_addr``                 46       fetch      its line address
``drd_tag``                  8        fetch      its tag, bit 7 set
``drd_grant``                1        window     comb, the read is taken this cycle
``cand_valid``               1        fetch      a descriptor is presented for admission
``cand_source``              40       fetch      source page
``cand_destination``         40       fetch      destination page
``cand_batch``               16       fetch      batch number
``cand_tag``                 32       fetch      commit tag
``cand_index``               16       fetch      ring index
``cand_take``                1        window     comb, the candidate is admitted this cycle
===========================  =======  =========  ======================================================

3.3 Stage and fetch
-------------------

Descriptor beats leave the ungated return port register in ``pme_stage``
one cycle after the pin. Fetch accepts one in every cycle.

===========================  =======  =========  ======================================================
Signal                       Width    From       Meaning
===========================  =======  =========  ======================================================
``dret_valid``               1        stage      a descriptor beat (tag bit 7 set)
``dret_tag``                 7        stage      tag bits 6:0
``dret_beat``                1        stage      beat index
``dret_data``                256      stage      beat data
===========================  =======  =========  ======================================================

3.4 Window and stage
--------------------

===========================  =======  =========  ======================================================
Signal                       Width    From       Meaning
===========================  =======  =========  ======================================================
``slot_avail``               1        stage      a free staging slot is offered (qualified by running)
``slot_id``                  7        stage      the offered slot; a different free slot is offered
                                                 in the cycle after a take
``rd_issue``                 1        window     a line read takes the offered slot this cycle
``rd_issue_entry``           EB       window     window entry of the line
``rd_issue_line``            6        window     line number
``rd_issue_queue``           4        window     destination bank queue of the line
``slot_release``             1        stage      a slot was freed after its write
``slot_release_queue``       4        stage      destination bank queue of the freed slot
``wr_lookup_entry``          EB       stage      window entry whose destination is wanted
``wr_lookup_destination``    40       window     comb, destination page of that entry
``rd_req_sent``              1        window     ``mem_rd_req_valid`` (any read, for outstanding count)
===========================  =======  =========  ======================================================

``EB`` is ``ENTRY_BITS``. ``rd_issue`` is formed in the window from its
registered pick, ``slot_avail`` and the absence of a waiting descriptor
read, and takes the slot offered in that same cycle; it is high only while
``slot_avail`` is high. A line read's tag is ``{1'b0, slot_id}``, and a
line write's tag is ``{4'b0, entry, line}`` with the entry zero-extended to
six bits, so completion takes the entry from tag bits ``6+EB-1:6``. The window counts, for each destination queue,
the slots issued and not released, and issues no line whose destination
queue holds 16.

3.5 Window and completion
-------------------------

===========================  =======  =========  ======================================================
Signal                       Width    From       Meaning
===========================  =======  =========  ======================================================
``admit_valid``              1        window     comb, a page is admitted this cycle (``cand_take``)
``admit_entry``              EB       window     comb, its window entry
``admit_ready``              1        complete   completion is running
``retire_valid``             1        complete   a page's commit entered the commit queue
``retire_entry``             EB       complete   its window entry
===========================  =======  =========  ======================================================

Completion takes ``cand_batch``, ``cand_tag`` and ``cand_index`` directly
from fetch on ``admit_valid``.

3.6 Completion and commit channel
---------------------------------

===========================  =======  =========  ======================================================
Signal                       Width    From       Meaning
===========================  =======  =========  ======================================================
``fifo_words``               8 x 64   complete   commit queue storage, written on ``gclk``
``fifo_wptr_gray``           4        complete   write pointer, Gray, on ``clk``
``fifo_rptr_gray``           4        cdc        read pointer, Gray, on ``cxl_clk``
===========================  =======  =========  ======================================================

The read side discards entries one per cycle while it sees ``cxl_reset`` or
``eng_reset_in_cxl``, except a record already presented while only
``eng_reset_in_cxl`` is seen, which completes its handshake first. The
write pointer is cleared only after its side has seen both resets for 7
``eng_clk`` cycles. The read pointer follows the synchronized write pointer
while its side sees both resets and for 7 ``cxl_clk`` cycles after. A
pointer therefore never jumps while the other side is running, even when the
two resets overlap only briefly. The 7-cycle margins cover a synchronizer
delay of up to 3 cycles on either side. A record withdrawn by ``cxl_reset``
counts as lost.

The lost count is cleared from the first cycle in which both resets are
seen, by taking its highest set Gray bit off at one edge at a time, so
``lost_gray`` never changes by more than one bit at an edge. The clear ends
when the count is zero, at most 16 cycles after both resets were last seen,
and the read side neither loads nor discards until then.

4. Region busy terms
====================

The following table gives what keeps each region's clock running.

==============  ================================================================  =====================
Region          Busy                                                              Wake
==============  ================================================================  =====================
fetch           start pending, running with producer ahead, descriptor reads       none
                outstanding, landing buffer or store not empty, candidate valid
window          any valid entry, any read credit out                               ``cand_valid``,
                                                                                   ``drd_valid``
stage           any read outstanding, any slot occupied, any write credit out,     ``window_busy``
                write in progress
completion      any admitted page not yet retired, done vector, acknowledgement    ``cand_valid``
                pipeline, commit queue not empty
==============  ================================================================  =====================
