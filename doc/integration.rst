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
and all three together at power-up. Each reset may also be asserted
alone, with the effects that the interface specification gives. The
memory fabric must share ``eng_rst_n`` and discard its
requests, credits and returns with it. The register port may be accessed
from the first ``fab_clk`` cycle after ``fab_rst_n`` rises. The full rules
are in the interface specification, section 6.

The top's clock tree must allow for the block's own insertion delay from
each clock pin to its registers, which the timing models carry as clock
latency. The latency of the final database of release 1.3 is given in the
following table (``doc/trunk_report.rst``, extracted parasitics).

===========  =======  =======
Clock        SS (ps)  FF (ps)
===========  =======  =======
``eng_clk``  338.8    221.1
``cxl_clk``  312.2    192.1
``fab_clk``  318.5    197.4
===========  =======  =======

These are the latest arrivals at the registers.

In shift mode ``cxl_clk`` and ``fab_clk`` carry pads at their roots that
bring their mean insertion to that of ``eng_clk``, because ``scan_clk``
drives all three ports from one source and the paths between the domains
are then timed. Their functional budgets count from their own mean
arrival, so the pads cost the functional interfaces nothing.

3.1 Scan
--------

Scan is shifted with ``scan_en`` high, the three resets held high and
``scan_clk`` on all three clock pins, at a period of 10 ns or more. Every
regional clock gate is open while ``scan_en`` is high. The 18 chains and
their lengths are given in the design specification, section 7. Every
stage inverts, so the data on ``scan_out`` after a chain of even length
equals the data shifted in. Chains 0 to 15 enter and leave at the north
edge above their part of the strip, chain 16 beside the commit channel and
chain 17 at the west end. ``make scan-shift`` shifts every chain of the
final netlist.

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
``scan_*``          3000 ps           ``scan_clk``, shift mode
``scan_*``          360, 450, 1100    the chain's clock, func mode
==================  ================  ===================================

In func mode the scan ports are idle, but each ``scan_out`` follows the last
flop of its chain, so it carries the budget of the interface whose clock the
chain uses: 360 ps for the 16 ``eng_clk`` chains, 450 ps for the ``cxl_clk``
chain and 1100 ps for the ``fab_clk`` chain.

Hold inside the block is repaired with a margin, so that flat timing at
the top, which read a block's hold a few ps worse than the block alone,
does not fail. The hold slack left at each corner is given in the README.
In release 1.3 it is 1.4 ps at FF (``scan_in[13]`` into a scan input), less
than that margin, so the top must check hold at FF flat.
The timing models leave out the on-chip variation derates of the
constraints (5% on cells and nets, 10% on the SRAMs), because
``write_timing_model`` does not carry them, so the top must apply its own.

5. Power
========

The block's grid runs from M1 rails through straps on M5 (5.4 um pitch),
M6 (10.8 um) and M7 (10.8 um) to M8 and M9. Its supply pins are the M9
straps, 1.6 um wide at a pitch of 5.4 um, with VDD and VSS alternating
every 2.7 um (VSS at x = 7.08 um, VDD at x = 9.78 um, then every 5.4 um).
M8 carries straps of the same width and pitch across them.

The drop analysis assumes 16 feed points a rail, each a pad of 16 um that
the top lands on one M9 strap of that rail: two rows at y = 22.05 and
66.15 um, points 27 um apart along each row, VDD and VSS alternating
along a row and swapped between the rows, so that each rail is fed every
54 um along the strip. Each pad is modelled as three points 7 um apart
along its strap. The points are listed under ``[power] sources`` in
``signoff/edgero_pme.toml``; the top must feed each rail at least there.

The SRAM powers used for the drop analysis are 5 mW for the descriptor
store, 4 mW for each staging bank and 2 mW for each scoreboard SRAM. The
drop limit is 3% of the supply on each rail, to be shared with the levels
above, and the block's own drop from those points is given in the
README. The SRAM Liberty views are typical-only, so every figure that rests
on them is an estimate.

6. Hand-off views
=================

``make views`` writes the hand-off views of the final database into
``build/edgero_pme/views/``, and ``make final`` the layout into
``build/edgero_pme/final/``.

==============================  ==================================================
File                            Contents
==============================  ==================================================
``final/final.gds``             layout, streamed with the platform's layer map;
                                the SRAMs are abstracts, to be merged at the top
``final/final.def``             the final database as DEF, with fill
``views/edgero_pme.lef``        abstract with pins and obstructions
``views/edgero_pme.v``          the final netlist
``views/edgero_pme_SS.lib``     timing model at SS, the setup view, with the clock
                                latency inside
``views/edgero_pme_FF.lib``     timing model at FF, the hold view, with the clock
                                latency inside
``views/edgero_pme_SS.spef``    parasitics extracted from the final database
``views/edgero_pme_FF.spef``    the same, written in the FF session
``views/edgero_pme_func.sdc``   constraints of mode func
``views/edgero_pme_shift.sdc``  constraints of mode shift
==============================  ==================================================

Each timing model is written in an OpenROAD session that loads only its own
corner, because with both corners loaded the fast model takes the slow
corner's clock-to-output and hides hold misses at the top. The models are
written with no driving cell on the clock ports, so that the top's own clock
driver is not counted twice, and with no external load on the outputs, so
that an output table's load is the whole load that the top puts on the pin.
The platform has one set of extraction rules, so both SPEF files hold the
same resistance and capacitance.

The clock-to-output and transition tables of every output are timed on the
extracted wires of the final database, at each load of the table, and
replace the tables of ``write_timing_model``, which times an output's
driver alone and leaves the wire to the pin out. The read return and write
data pins lie under the staging banks, so their nets run up to about 60 um
over the banks: on release 1.1's slow model, written by the timer alone,
``mem_wr_dat_data[135]`` came out 62.8 ps early at the least load of its
table, and its transition 84% short at the constraints' 10 fF
(``runs/release_1_2.rst``). The tables carry no derates, like the rest of
the model.

A Liberty arc holds one delay table, and OpenSTA takes a library for min
or max analysis only as a whole (``read_liberty -min`` or ``-max``), so
one model cannot give an output both its earliest and its latest
arrival. The SS model is therefore the setup view and the FF model the
hold view. The arcs of each are given in the following table.

======================  ==================================  ==================================
Arc                     SS model (setup view)               FF model (hold view)
======================  ==================================  ==================================
output clock-to-output  latest arrival                      earliest arrival
output transition       slowest at the pin                  fastest at the pin
input setup             latest data, earliest capture       latest data, earliest capture
                        clock                               clock
input hold              earliest data, latest capture       earliest data, latest capture
                        clock                               clock
clock tree path         least and greatest insertion        least and greatest insertion
======================  ==================================  ==================================

The input constraints and clock tree paths are ``write_timing_model``'s
own. The top must time setup against the SS model and hold against the
FF model. Setup at FF against the FF model is optimistic by the spread
between the latest and earliest arrival, which on release 1.1's database
was 6.1 to 54.3 ps at 10 fF, with a median of 8.4 ps over the 974 arcs
and the largest at ``ahb_hresp``; it was not measured on release 1.3's
database. Hold at SS against the SS model is
optimistic by the same spread at SS, which was not measured. The netlist
and SPEF among the views serve flat timing, which has neither limit. The
FF session also writes the model with the latest arrivals into
``views/latest/``, which is not handed off.

The trunk report (``make trunk-report``) gives insertion delay and skew per
region at both corners, and ``make trunk-report-doc`` turns it into
``doc/trunk_report.rst``. ``make check-views`` reads the LEF and both
timing models back against the final database, each model in a session
of its own corner. Every output's clock-to-output arc (latest at SS,
earliest at FF) and transition at the constraints' load, and every
input's hold, must lie within 2% of the database's figure or 0.1 ps.
``make check-views-fails`` requires it to refuse a broken copy of the
views whose FF model is the one with the latest arrivals.
