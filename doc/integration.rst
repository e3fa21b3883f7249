.. ==========================================================================
.. integration.rst   Notes for integrating Edgero-PME in the expander
.. ==========================================================================

==================================
Edgero-PME integration notes
==================================

1. Block
========

``edgero_pme`` is one flat hard block for the slot between the CXL
controller (north) and the memory fabric (south). Its outline is a 5:1
rectangle with a core of 430.65 x 86.13 um. The height is set by the
upright descriptor store, which cannot be turned (design specification,
section 5.1). Routing uses M1 to M7, and M8 and M9 carry power.

2. Pins by edge
===============

The pins are placed by interface, as the following table gives.

==================================  ============  ===========================================================================
Interface                           Edge          Notes
==================================  ============  ===========================================================================
``mem_*`` read and write ports      south         return and write data under the staging row
``eng_clk``                         south         middle of the edge, root buffer beside it
``cmt_*``, ``cxl_clk``              north         above the commit queue
``ahb_*``, ``fab_clk``              west          into a band of rows west of the store
``scan_*``                          north, west   eng_clk chains above their part of the strip; fab_clk chain and ``scan_en`` west
==================================  ============  ===========================================================================

3. Clocks and resets
====================

The three functional clocks are asynchronous to each other, and no clock
group is declared; every crossing is bounded by ``set_max_delay
-ignore_clock_latency`` of 889 ps. In shift mode the clock generator must
drive ``scan_clk`` onto ``eng_clk``, ``cxl_clk`` and ``fab_clk``; the block
has no clock multiplexer. ``scan_en`` must be 0 in functional operation.

Every reset must be held low for at least 20 ns with all clocks running,
and all three together at power-up. The memory fabric must share
``eng_rst_n`` and discard its requests, credits and returns with it. The
register port may be accessed from the first ``fab_clk`` cycle after
``fab_rst_n`` rises. The full rules are in the interface specification,
section 6.

4. Budgets assumed at the boundary
==================================

Port budgets count from the mean clock arrival at the port registers, as
the constraints in ``constraints/`` state. Every input is taken as driven
by ``BUFx2_ASAP7_75t_R`` and every output as loaded by 10 fF.

==================  ================  ===================================
Interface           Delay outside     Clock
==================  ================  ===================================
``mem_*``           360 ps            ``eng_clk``
``cmt_*``           450 ps            ``cxl_clk``
``ahb_*``           1100 ps           ``fab_clk``
``scan_*``          3000 ps           ``scan_clk``, shift mode only
==================  ================  ===================================

5. Power
========

The SRAM powers used for the drop analysis are 5 mW for the descriptor
store, 4 mW for each staging bank and 2 mW for each scoreboard SRAM. The
drop limit is 3% of the supply on each rail, to be shared with the levels
above. The SRAM Liberty views are typical-only, so every figure that rests
on them is an estimate.

6. Hand-off views
=================

The GDS, LEF abstract, Liberty timing model with clock latency, netlist,
SPEF and SDC, and the trunk report of insertion delay and skew per region
at both corners, are produced by the full flow, which does not yet go past
placement. Until then only the constraints and the RTL are final inputs
for integration.
