.. ==========================================================================
.. design_review.rst   Findings against the plan and their cover
.. ==========================================================================

=============================
Edgero-PME design review
=============================

1. Scope
========

The plan was read against the requirements before the RTL was written. Each
finding below is a fault that was shown with a concrete case, and each row
names the fix and the bench run, model or flow run that covers it. The first
twelve rows (R1 to R12) come from the first reading of the plan, the rows
marked S from a second reading of the plan and the requirements, and the row
marked T from the trial that the plan asked for before the floorplan, and the
rows marked U from a reading of the clock gate copies of section 6 of the
design specification against the requirements, before they were built. Bench runs
are named by their plusargs (``test=NAME``), Murphi models by their file
under ``murphi/``, and flow runs by their record under ``runs/``.

2. Findings
===========

The findings are listed in the following table. Severity is high where the
case loses or duplicates data, hangs the engine or misses a sign-off bar.

.. list-table::
   :header-rows: 1
   :widths: 5 22 30 25 8 20

   * - Row
     - Finding
     - Failing case
     - Fix
     - Severity
     - Covered by
   * - R1
     - A page that matches a page in flight blocks admission of every later
       page.
     - In a tier-swap batch, each move into a fast page matches the move out
       of it. Admission stops at the first match, so only two pages are
       active and the batch runs at 230 to 600 cycles a page.
     - A matching page is admitted as waiting, with a mask of the entries it
       matched. Later pages compare against waiting entries too, so a page
       that depends on a waiting page waits behind it and an independent
       page passes both.
     - high
     - ``test=tierswap``, ``test=chain``, ``murphi/window.m``
   * - R2
     - The scoreboard's ports are used twice in one cycle.
     - The last two acknowledgements of a page arrive back to back. The
       read-back of the first and the write of the second address one row on
       one edge, so the page commits twice or with a line missing. The clear
       at admission also competes with acknowledgements for the write port.
     - The first acknowledgement of a page writes its whole row, which
       removes the clear at admission. Of two back-to-back acknowledgements
       to one row, only the later read-back judges the row. The SRAM model
       returns unknown data for a read of the row being written.
     - high
     - ``test=collide``
   * - R3
     - Inputs that have no ready signal arrive in a gated region.
     - The engine is idle and the producer index moves. Descriptor beats
       return while staging is gated, and fetch waits for ever. A read credit
       that returns after the last acknowledgement reaches a gated window and
       is lost.
     - Each region stays on while any transfer toward it is outstanding. The
       input registers of the read return, credit and acknowledgement ports
       are on ungated clock taps.
     - high
     - ``test=collide``, ``test=workload``
   * - R4
     - The drain scheduler looks one cycle too few ahead.
     - A return beat at the pin in cycle 10 writes bank 2 at the end of
       cycle 12. A pick registered in cycle 10 reads bank 2 in cycles 11 and
       12, and its second read meets the write.
     - Return data passes three register stages, and the registered pick
       sees the bank of every beat in them.
     - high
     - ``test=collide``, ``test=stress``
   * - R5
     - Gated registers miss the synchronous reset.
     - From a random start, the enable registers come out of reset idle and
       close all four gates during ``eng_rst_n``. Window valid bits and
       counters keep their power-up values, and control outputs are unknown
       in a four-state simulation.
     - Every regional gate is held open while the synchronized engine reset
       is active. The minimum reset length covers the gate's latch and two
       gated edges.
     - high
     - ``test=resets``, gate-level runs from random starts (sign-off
       ``gatesim``)
   * - R6
     - ``cxl_rst_n`` alone replays commits.
     - Five commits were sent and completion is asleep. The commit channel
       reset clears the read pointer while the write pointer behind the
       closed gate stays at five, so records 0 to 4 are sent again.
     - The commit queue pointers are on ungated taps. A one-sided reset
       empties the queue by discarding entries on the read side, and the
       pointers are cleared only while both sides see a reset.
     - high
     - ``test=resets``
   * - R7
     - A toggle handshake breaks on a one-sided reset.
     - With request and acknowledge both high, ``fab_rst_n`` alone returns
       the request to zero, and the engine side takes the falling edge as a
       write of zero to address zero. ``eng_rst_n`` alone replays the last
       write.
     - Register forwarding uses a four-phase handshake whose reset level is
       idle, and a reset of either side clears both ends.
     - high
     - ``test=resets``, ``test=regs``
   * - R8
     - AHB stalls or loses writes during an engine reset.
     - Software writes three registers while ``eng_rst_n`` is low. The
       second write either holds HREADY low for the whole reset or overwrites
       the first before it is taken.
     - The register block never waits on the engine. Each setting is held
       with its own pending bit and forwarded after the reset, and engine
       state is read from a copy in the register block.
     - high
     - ``test=regs``, ``test=resets``
   * - R9
     - The east end of the strip cannot hold completion.
     - Staging was given 160 um for four 33.25 um banks, two channels and
       halos, which need at least 163 um, and completion was left 25 um for
       two scoreboard SRAMs and about 2,500 flops, or 90 to 105% of its free
       area.
     - Registers, fetch and completion share the west region, with the
       descriptor store along the south edge and the scoreboard SRAMs above
       it. The window follows, and staging takes the east half. Each region's
       extent is derived from its synthesized area at no more than 65% of its
       free area.
     - high
     - ``runs/floorplan_upright.rst`` (region derivation)
   * - R10
     - The bank channels cannot hold their pins and registers.
     - 523 data pins under two 12 um channels need 523 M5 tracks where 24 um
       holds 500. The channels also need about 405 um2 of registers and hold
       buffers in 374 um2, under a blockage that keeps placement out.
     - Data pins are spread along the south edge under the staging row and
       reach the channels over the banks on M5 to M7. Channels are about
       20 um wide with a partial density limit.
     - high
     - ``runs/floorplan_upright.rst``; ``scripts/check_floorplan.py``
       (channel widths, pin sides)
   * - R11
     - The insertion budget is spent before derates.
     - The middle of the south edge lay inside bank 0, so the root buffer
       could not stand at the clock pin. The pin driver takes about 33 ps and
       an LVT clock gate about 50 ps, which brought insertion to 353 ps
       nominal and about 370 ps derated.
     - No macro lies within 10 um of the middle of the south edge. Trunk
       buffers and clock gates are SLVT, and the budget is checked on
       derated arrivals from the port with its SDC driver.
     - high
     - ``scripts/check_floorplan.py`` (south-edge keep-out); trunk
       report (not yet written)
   * - R12
     - Port registers fall outside sign-off's port skew.
     - Memory-port registers in three regions were 65 ps apart under the
       old skew split, which put 77 registers 57.5 ps from the mean against
       the 44 ps allowed.
     - Every memory-port register hangs in a leaf group padded to one
       arrival within 20 ps at both corners.
     - high
     - trunk report (not yet written)
   * - S1
     - An engine reset alone repeats old moves or skips aborted ones.
     - The ring holds 256 entries, producer and consumer are 40, and the
       engine is enabled and idle. ``eng_rst_n`` pulses alone. If the engine
       reloads its enable and restarts at index 0, it repeats moves that
       committed long ago. If it restarts from its last index, descriptors
       that were fetched and aborted are skipped without notice.
     - The engine leaves reset disabled and the enable is not forwarded
       again. Software writes ``START`` and then ``CTRL.ENABLE``. A register
       reset alone leaves the engine running with its own indices.
     - high
     - ``test=resets``
   * - S2
     - A foreign reset asserts asynchronously into running synchronous
       logic.
     - ``eng_rst_n`` falls while the commit channel runs, with both queue
       pointers at Gray 0110. The reset's synchronizer in ``cxl_clk`` clears
       just before an edge and one pointer bit clears while another does
       not, so the queue looks non-empty and a stale record is sent, or a
       presented record is withdrawn without ``cmt_ready``.
     - Every foreign reset enters a running domain through a plain
       two-stage synchronizer, so both its edges are synchronous there.
       Queue pointers move only one Gray step at a time, and a record
       already presented completes its handshake.
     - high
     - ``test=resets`` (reset in each cycle of a commit crossing)
   * - S3
     - A few busy destination queues fill the staging store.
     - Page ``i`` reads queue ``i mod 8`` and writes queue
       ``floor(i/4) mod 8``. Issue takes the oldest page per source queue,
       whose lines all go to two destination queues, so the 128 slots fill in
       about 341 cycles and the rate falls to 512 cycles a page.
     - Each destination queue may hold at most 16 staging slots, counted
       from read issue to the slot's release, and issue skips a page whose
       destination queue is at its limit.
     - high
     - ``test=hotdest``
   * - S4
     - The completion clock gate closes while finished pages wait.
     - ``cxl_rst_n`` is held low while the last pages of a batch finish.
       The commit queue cannot accept, so the finished pages wait in the
       done vector. With no write outstanding and the queue empty, the gate
       closes, and nothing wakes it when the reset ends.
     - Completion stays on while any admitted page has not retired.
     - high
     - ``test=resets``
   * - T1
     - The turned descriptor store cannot be routed.
     - The plan turns the 256 x 128 store a quarter so that it lies along
       the south edge of a 72.5 um strip. Its 24 nm M4 pins then stand at
       the M4 pitch on a horizontal edge, where no via to M5 fits between
       neighbours, and the detailed router finds no access point on any
       pin (DRT-0073), with the pins on tracks and with the obstruction cut
       back alike.
     - The store stands upright as the west wall of the west region, pins
       east on the M4 tracks, and routes clean in the trial. The 5:1 core
       takes the store's height (86.13 um), so starting utilization falls
       to 44.7% against 54%, a listed miss.
     - high
     - ``runs/desc_store_trial.rst``, ``runs/floorplan_upright.rst``
   * - U1
     - One enable register must reach every copy of its region's gate in
       the same cycle.
     - The enable register stands beside the region's original gate, and
       its output now runs to copies up to about 200 um away. If the
       farthest copy misses its clock-gating setup at SS, its slice opens a
       cycle after the others. The producer holds its transfer for the one
       wake-up cycle only, so that slice misses the first transfer, and
       during reset it misses one of the two gated edges that the reset
       length allows. At FF a copy's tap can lie 15 ps later than the
       enable register's clock, which narrows the hold at ENA.
     - The enable register is placed at the middle of its region's copies,
       not beside one gate, and its net is buffered to all of them. Each
       copy's ENA carries the ICG's setup and hold checks at both corners,
       and section 6.2 gives the time left after the route to the farthest
       copy in place of the present 700 ps. The register is not duplicated
       per copy, because equivalence would then have to match the
       duplicates.
     - medium
     - Clocking review of the gate copies (specification, section 6.2)
   * - U2
     - The copy rule puts port registers that have no ready behind a gate.
     - The proposal gives each memory-port register slice of a region a
       copy of the region's gate. The read-return, credit and
       acknowledgement port registers have no ready and stand outside the
       gates. Sliced with the others, they lose descriptor beats and
       credits that return while their region is gated, which is the case
       of row R3.
     - Copies serve the gated port registers only (read request, write
       request and write data). The ungated port registers keep ungated
       taps, and their groups are padded to the arrival of the port copies.
     - high
     - Clocking review of the gate copies (specification, section 6.2)
   * - U3
     - The spine delay moves into the trunk, so the insertion table does
       not close.
     - The outer slices of the end regions hung on spines of two or three
       repeaters at about 60 um, so their copies need taps about 120 to
       180 um of trunk beyond the gate taps that set the 130 ps trunk row.
       The trunk row grows by two or three stages, each new branch and its
       pads load the stage it hangs on, and the balance pads pass the
       growth to every tap. Only the leaf driver stage leaves the path. A
       700-sink tree still takes three levels at a fanout of nine
       (9^3 = 729), so the 120 ps tree row does not fall, and the 20 ps
       margin cannot take two trunk stages at SS. Trees balanced on
       placement estimates also read short, as in the first pass
       (476.4 ps against 350 ps).
     - The trunk row is derived to the farthest copy tap from the first
       pass's stage delay. The sink limit is set per slice from its tap's
       arrival, so that trunk, gate and tree stay within 330 ps, and far
       copies take smaller slices whose trees lose a level (40 ps at the
       table's 120 ps for three levels). Copy trees are balanced on
       extracted figures. The change is used only once this table closes.
     - high
     - Clocking review of the gate copies (specification, section 6.1)
   * - U4
     - Copies built as separate trees add skew between slices of one
       region.
     - A port copy whose slice is small enough for two levels (81 sinks or
       fewer at fanout nine) arrives about one level, or 40 ps, ahead of a
       700-sink copy of the same region. With the 15 ps tap balance and
       the 50 ps tree spread this gives about 105 ps against 80 ps. The
       gate delay also differs with each copy's load. The clock paths of
       two slices now split at the trunk branch, so OCV applies to the
       branch, pads, gate and tree of each, and setup and hold across a
       slice boundary lose the common-path credit that the shared gate
       gave. The window's one-cycle hazard check crosses such boundaries.
     - Every copy's tree is built to one target arrival below its gate, and
       short trees are padded on the gated side. The skew split is restated
       as 15 ps between taps, 50 ps over all copies' gates and trees across
       regions, and 15 ps margin, at both corners. Port copies and the
       ungated port groups are held within 20 ps of one arrival, as before.
     - high
     - Clocking review of the gate copies (specification, section 6.1)
   * - U5
     - Pads balance the 25 taps at one corner only.
     - The taps nearest the root are padded to the arrival of taps near
       the strip ends, so some tap paths are mostly pad buffers and others
       mostly repeated M6 and M7 wire. Buffer and wire delays scale
       differently from SS to FF, so taps matched within 15 ps at SS spread
       at FF. The first pass's worst skew was at FF (123.0 ps), and the
       change widens the range of pad depth from the old farthest tap to
       the strip ends.
     - Every tap path has the same number of buffer stages with similar
       wire per stage, with near branches delayed by a detour on M6 and M7
       rather than by extra pads. Tap balance is reported at SS and FF and
       must be within 15 ps at each.
     - medium
     - Clocking review of the gate copies (specification, section 6.1)
   * - U6
     - The ungated clock load that toggles in idle grows.
     - With all four enables low, the trunk, its pads and taps, the ungated
       trees and the gates' clock pins still toggle at 1.125 GHz. The
       change adds about 16 taps, each with a branch to its slice, pads up
       to the latest tap's arrival, and the clock pin and latch of one more
       SLVT ICG, while the spine wire that it removes was gated and still in
       idle. The plan gives no idle power or ungated capacitance limit, so
       the growth cannot be checked against the budget that the
       requirements name as the reason for the gates.
     - Section 6 states an ungated clock capacitance limit, and the clock
       tree stage reports it. Balance pads go below the copies where the
       enable timing of U1 allows, because a pad behind a gate stops in
       idle, and two neighbouring slices of one region share a tap.
     - medium
     - Clocking review of the gate copies (specification, section 6.2)
   * - U7
     - One gate per enable in the RTL meets several ICG cells in the
       netlist.
     - The RTL has one ``pme_clock_gate`` per region, and the netlist after
       clock tree synthesis has about 20 ICG cells on one ENA net and one SE
       net per region. If the equivalence run keeps the ICG as a black box or
       matches it by instance, a register moved to a copy is clocked by an
       output with no counterpart, and the proof fails or needs a waiver.
       The requirements name four regional gates, and the gated share, the
       trunk report per region and the flow's queries look for those four.
     - Copies are made of the wrapper instance and named after it with a
       copy number, so queries, the gated-share count and the trunk report
       find them through the wrapper. The equivalence run reads the ICG by
       its function (latch and AND), so a register behind any copy is
       proven to see ``eng_clk`` gated by its region's enable. Section 6.2
       and the integration notes say that each regional gate is built as
       several cells on one enable register.
     - medium
     - Clocking review of the gate copies (specification, section 6.2)
   * - U8
     - A copy left off ``scan_en`` can pass the shift simulation.
     - In shift mode SE holds each copy open whatever its ENA. The enable
       register is itself a scan flop, so a copy whose SE is not on
       ``scan_en`` corrupts its chain only while that register holds 0. A
       shift pattern that keeps a region's enable register at 1 hides the
       fault. The serpentine chains also cross slice boundaries, so shift
       hold now depends on the copy-to-copy skew of U4.
     - The shift simulation uses a pattern that puts 0 in every enable
       register for part of the shift (an alternating pattern does), and
       shift hold across copies is repaired with functional hold.
     - low
     - Clocking review of the gate copies (specification, section 7)
   * - U9
     - Sections 6.1 and 6.2 do not describe what the change replaces or
       what it builds.
     - The plan shows one gate per region at a tap near its centroid, and
       neither the 110 um slices nor the spines appear in it. After the
       change these statements are false: the gate's place and the count
       of taps, trees built below the region's taps only, port leaf groups
       padded within 20 ps, the trunk and tree rows of the budget table,
       the skew split, one clock gate per region, and the enable register
       beside the gate with its 700 ps.
     - Section 6.1 gains the slice rule (at most 110 um and 700 sinks, cut
       by count along the strip, with the 700 derived from three levels at
       fanout nine) and the copy rule, and its table and skew split follow
       U3 and U4. Section 6.2 follows U1 and U7. Sections 4.1, 4.2 and 7
       hold if each clock gate is read as each copy, and the reset length
       of section 4.2 holds once U1 is met.
     - low
     - Clocking review of the gate copies (specification, sections 6.1 and
       6.2)
