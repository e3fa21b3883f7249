.. ==========================================================================
.. design.rst   Edgero-PME design specification
.. ==========================================================================

===================================
Edgero-PME design specification
===================================

1. Design
=========

Edgero-PME is the page-move engine of a CXL tiered memory expander. It moves
4 KB pages between the fast and capacity tiers of the device memory on
behalf of host software, which hands it batches of descriptors in a ring.
Each page is copied as 64 line reads and 64 line writes of 64 bytes and
reported to the CXL controller once every write has been acknowledged. What
is seen at the ports and registers is given in the interface specification
(``doc/interface.rst``), and the signals between units in
``doc/units.rst``.

The block is one flat level, ``edgero_pme``, on ASAP7 at 1.125 GHz. Its main
figures are listed in the following table.

=====================================  =============================================
Item                                   Value
=====================================  =============================================
Engine clock (``eng_clk``)             889 ps, sign-off at SS 0.63 V 100 C with OCV
Commit channel clock (``cxl_clk``)     1000 ps, asynchronous
Register clock (``fab_clk``)           2500 ps, asynchronous
Scan clock (``scan_clk``)              10 ns, on all three clock ports in shift mode
Throughput target                      131 ``eng_clk`` cycles a page (36 GB/s)
Descriptor store                       256 descriptors
Window                                 ``WINDOW_ENTRIES`` active pages (section 2.3)
Staging store                          128 lines of 64 bytes
Commit queue                           8 records
Memories                               seven kit SRAM macros (section 3)
Scan chains                            16 on ``eng_clk``, 1 on ``cxl_clk``, 1 on ``fab_clk``
=====================================  =============================================

2. Units and pipeline
=====================

2.1 Data flow
-------------

Descriptors flow from the memory read port into the descriptor store, one at
a time into the reorder window, and out as line reads. Read data lands in the
staging store and drains to the write port. Write acknowledgements fill the
completion scoreboard, and finished pages leave through the commit queue into
the ``cxl_clk`` domain. The units are placed along the strip from west to
east in the same order (section 5).

==================  ============  =================================================================
Unit                Region        Function
==================  ============  =================================================================
``pme_regs``        fab_clk       AHB-Lite slave, settings, forwarding to the engine, status copy
``pme_fetch``       fetch         descriptor line reads, landing buffer, descriptor store, candidate
``pme_window``      window        hazard check, admission, line read issue, read credits
``pme_stage``       staging       read return pipeline, slot allocation, drain, write port
``pme_complete``    completion    scoreboard, scanner, commit metadata, commit queue write side
``pme_commit_cdc``  cxl_clk       commit queue read side and commit channel
==================  ============  =================================================================

2.2 Fetch
---------

Fetch reads descriptors in whole 64-byte lines of four. A line read is
wanted while the engine runs, the producer index is ahead of the fetch
index, one of two landing lines is free and the store has room for the line.
The read takes only the pending descriptors of the line that have not yet
been taken, and the fetch index moves past them when the window grants the
read. Descriptor reads use the memory read port and its credits, with
priority over line reads. Return beats land in a two-line buffer and are
written two descriptors a beat into the descriptor store, whose slot is the
ring index modulo 256. The store presents the descriptor at its head, in
ring order, through a register as the candidate for admission. A start or
restart waits until the store and the landing buffer are empty and no
descriptor read is outstanding, then loads the fetch and head indices from
``START``.

The store has one port. A read for the candidate takes it before a write
from the landing buffer. A granted write is registered with its slot and
written in the next cycle, and no read is granted in that cycle. A
descriptor can therefore be read two cycles after its write is granted at
the earliest, and slots are written in ring order because the landing
lines drain in turn. The write register keeps the choice of landing line
and half out of the cycle in which the data crosses to the store's pins.

2.3 Window
----------

The window holds ``WINDOW_ENTRIES`` pages. Each entry keeps its source and
destination page, a wait mask with one bit for every other entry, a count of
lines issued, and its age relative to every other entry.

A candidate is compared in one cycle on its source and destination page
against the source and destination page of every valid entry, active or
waiting. The four 40-bit comparisons of each entry and the OR over entries
form the block bit within the cycle, so the next candidate sees a page
admitted in the cycle before without a bypass. A candidate that matches no
entry is admitted as active. One that matches is admitted as waiting, with
the mask of the entries it matched, and issues no line until every bit of
the mask has cleared. A page that depends on a waiting page therefore waits
behind it, and an independent page passes both. An entry retires when its
page's commit record enters the commit queue, and its bit is cleared in every
wait mask in that cycle. An entry that retires in the cycle of a comparison
does not count as a match, and it is free for admission from the next cycle.
Admission stops only when the window is full or completion is not running.

The window issues at most one line read a cycle, from the oldest active entry
that has lines left, whose source bank queue holds a read credit and whose
destination bank queue holds fewer than 16 staging slots, while staging
offers a free slot. The pick is registered, and the address multiplexer
feeds the read request port register in the next cycle. A granted
descriptor read takes the port first. Line issue pauses when a waiting
descriptor read's queue held two credits at the end of the previous cycle,
a registered bound of the grant that keeps the credit multiplexer off the
issue path, so a descriptor read that waits for a credit holds up no other
queue. Picks leave each queue one credit for a descriptor read, so the
pause is a cycle per descriptor line. Read credits are held per queue as a
four-bit thermometer code, so every credit test is one flop, and the next
free entry is kept in a register computed from the next cycle's valid bits,
so that neither search lies on the admission or issue path. About 16 pages must
be active at full rate, because each bank queue gives an eighth of the
channel and every line of a page uses one queue.

The destination limit keeps a few busy destination queues from filling the
staging store. With eight active destination queues at full rate each holds
16 slots, so the limit costs nothing in the balanced case, and 96 slots stay
free for other destinations when two queues stall.

2.4 Staging
-----------

The staging store holds 128 line slots of two 256-bit beats in four
single-port 64 x 256 banks. Slot ``k`` lives in bank ``k mod 4``, rows
``2(k div 4)`` and ``2(k div 4) + 1``. A return beat is never stalled, so its
bank write has priority. Return data passes three register stages (pin,
channel and bank input) before the bank write. The pin register is on an
ungated clock tap, and descriptor beats leave it for fetch.

The drain pick is registered and sees the bank of every beat in the three
return stages, so it knows every bank write until after both beats of the
line that it starts. It starts a line only in a bank that is free for both
read cycles and only when the line's destination queue holds a write credit.
Slot allocation rotates over the banks, so ready lines stand in more than
one bank in steady state. The destination page of a line is read from the
window entry at drain time, so a slot keeps only its entry, line and
destination queue.

2.5 Completion
--------------

Completion keeps, for each window entry, the batch number, commit tag and
ring index written at admission, a flag that the entry's scoreboard row is
still stale, an admitted bit and a done bit. A write acknowledgement carries
the window entry and line in its tag. The scoreboard is split over two
128 x 64 two-port SRAMs by bit 0 of the entry, with the row given by the
remaining bits.

The first acknowledgement of a page writes the whole row with an all-ones
mask and one-hot data and clears the stale flag, so admission never needs
the write port and no sweep is needed after reset. Later acknowledgements set
their bit by a masked write. The scanner reads the row back in the next cycle
and pushes a commit record when all 64 bits are set. When two consecutive
acknowledgements hit one row, the earlier read-back is dropped and the later
one judges the row, so a read and a write never address one row in one cycle.
The project's model of the two-port SRAM returns unknown data for such a
read. Finished pages that find the commit queue full wait in the done vector.

2.6 Commit queue and channel
----------------------------

The commit queue holds eight 64-bit records. Its storage and Gray write
pointer are written in ``eng_clk``, and its Gray read pointer, output
register and commit channel run in ``cxl_clk``. The read side loads the
output register from the record at its read pointer once the synchronized
write pointer shows it, so the record is held stable for at least two
``cxl_clk`` edges before it is read.

The commit latency is five engine cycles from the acknowledgement at the pin
(acknowledgement register, masked write, read-back, row check into the
commit register, queue write with the Gray pointer) and three or four link
cycles (two synchronizer stages and the output register, and one cycle of
phase uncertainty), against the six and five that the interface
specification allows. The plan's budget was four engine cycles; the row
check was given a cycle of its own to keep the 64-bit AND of the SRAM
output off the queue write. The bench measures 6,488 ps in a quiet case
(run ``test=latency``), against 10,334 ps allowed.

2.7 Registers
-------------

The register block never waits on the engine. Each setting is held in
``fab_clk`` with a pending bit and forwarded to an engine-side copy one at a
time by a four-phase handshake whose reset level is idle, with held data.
Engine status is copied back by a second four-phase handshake that refreshes
continuously. One handshake round trip takes at most 11 ``fab_clk`` cycles,
so a write reaches the engine within 7 and a status read is at most 16
cycles old, against the 16 and 32 that the interface specification states.

An AHB address phase sampled while the register block is in reset is kept
with its address, direction and legality. If the first stage of the
``fab_rst_n`` synchronizer shows that ``fab_rst_n`` had risen by that edge,
``HREADYOUT`` is held low and the access is replayed at the first edge
outside reset, as if it were sampled there. A write then takes ``HWDATA``,
which the wait states hold. Otherwise the access is dropped. An access in
the two release edges therefore completes after one or two wait states, and
an illegal one gets the ERROR response.

3. Memories
===========

Seven kit macros are used, each behind a wrapper module, with behavioral
models of the project's own in ``models/``, because the kit's models are
missing or have other ports. Their placement is given in section 5.

=================  ======================  ==============  ======  =====================
Instance           Macro                   Size (um)       Count   Wrapper
=================  ======================  ==============  ======  =====================
descriptor store   ``fakeram_256x128``     16.72 x 84.00   1       ``pme_sram_desc``
staging banks      ``fakeram7_64x256``     33.25 x 46.80   4       ``pme_sram_stage``
scoreboard         ``fakeregfile_128x64``  8.36 x 33.60    2       ``pme_sram_score``
=================  ======================  ==============  ======  =====================

The macros' Liberty files are typical-only, so every figure that depends on
them is an estimate and carries the sign-off's 10% typical-view derate.
Their clock-to-output is 218 ps and their setup 50 ps, so every SRAM output
is registered before heavy logic. The single-port macros are read and
written in separate cycles by their units, and the models return the
previous output on a write cycle.

4. Clocks, resets and crossings
===============================

4.1 Clocks and modes
--------------------

The three functional clocks are asynchronous to each other and enter as
ports. Setup uncertainty is 27 ps and hold uncertainty 10 ps on every clock.
In shift mode the expander's clock generator drives ``scan_clk`` onto all
three clock ports, so the block has no clock multiplexer in any tree, and
``scan_en`` holds every clock gate open. Scan chains never cross a clock
domain.

4.2 Resets
----------

Each domain has an active-low reset that is asserted asynchronously and
released through a two-stage synchronizer in ``pme_reset_sync``. Every other
register uses a synchronous reset, except the flop in each of the three units
with port valids that masks them, which the reset sets asynchronously (unit
interfaces, section 2). The registers with a synchronous reset are scan flops,
and no ASAP7 scan flop has an asynchronous reset or set. The nine flops that
have one, the two stages of each reset synchronizer and the three port-valid
masks, are plain flops outside the scan chains (section 7). Every regional
clock gate is held open while the synchronized engine reset is active, so
each gated register sees reset edges.

A raw reset that reaches another domain enters it through a plain two-stage
synchronizer, so both its assertion and its release are synchronous there.
This keeps a foreign reset from clearing some bits of a running register and
not others. The four such signals are ``fab_reset_in_eng``,
``eng_reset_in_fab``, ``cxl_reset_in_eng`` and ``eng_reset_in_cxl``.

What each reset alone does, and the minimum length of 20 ns, are given in the
interface specification, section 6. The length is derived as follows, for
the slowest case, an engine reset that must be seen in ``fab_clk``.

===========================================  ==========  ===========
Step                                          Cycles      Time (ns)
===========================================  ==========  ===========
release synchronizer in its own domain        2 eng        1.8
gate enable register and ICG latch            1 eng        0.9
two gated edges                               2 eng        1.8
foreign synchronizer into ``fab_clk``         3 fab        7.5
clear of the register handshake               1 fab        2.5
margin for the first edge after assertion     1 fab        2.5
total                                                      17.0
===========================================  ==========  ===========

The specification rounds this up to 20 ns for every reset.

4.3 Crossings
-------------

Crossings use three schemes. Register writes and status reads cross between
``fab_clk`` and ``eng_clk`` by a four-phase request and acknowledge with held
data, both ends cleared by a reset of either side. A reset drops the status
request without its acknowledgement, so the engine side loads no new status
snapshot until its resets end, by which time the register side has long
seen the request fall. Commits cross from ``eng_clk`` to ``cxl_clk`` by the
eight-entry queue with Gray pointers. The lost-commit count crosses from
``cxl_clk`` to ``fab_clk`` as a Gray code. It changes by one bit at an edge
when it counts and when it is cleared, one Gray bit an edge.
Every crossing and every reset input is bounded by ``set_max_delay
-ignore_clock_latency`` of at most 889 ps, with the hold check removed. No
clock group is declared.

A one-sided reset empties the commit queue by discarding records on the read
side, one a cycle, so each pointer still moves one Gray step at a time. The
pointers are cleared only while both sides see a reset, when neither side
reads the other's pointer.

5. Floorplan
============

5.1 Outline
-----------

The outline is a 5:1 rectangle whose height is set by the descriptor store.
The plan turned the store a quarter so that it would lie along the south
edge of a 72.5 um strip. A trial showed that the turned store cannot be
routed with the kit's abstract: its 24 nm M4 pins then sit on a horizontal
edge at the M4 pitch, where no via to M5 fits between neighbours, and the
detailed router finds no access point on any pin (record
``runs/desc_store_trial.rst``). Upright, with its pins on the M4 tracks, it
routes clean. The store therefore stands upright, and the core height is
its 84.00 um plus the lift onto the tracks and its 2 um halo, 86.13 um in
whole rows. The core is 430.65 x 86.13 um.

Starting utilization is the synthesized cell area plus the macro area over
the core area. The derivation is given in the following table, from the
placement run of ``runs/floorplan_upright.rst``.

=================================  =====================
Item                               Value
=================================  =====================
Synthesized cell area              8,383.2 um2
Macro area                         8,190.7 um2
Core area                          37,091.9 um2
Starting utilization               44.7%
Core height at 54% and 5:1         78.30 um
Core height for the upright store  86.13 um
=================================  =====================

The 54% target would need a core 78.3 um high, which the upright store
does not fit, so starting utilization is a listed miss. The neighbors to
the north (the CXL controller) and to the south (the memory fabric) fix the
strip's orientation, so the memory ports lie on the south edge, the commit
channel on the north edge and AHB-Lite on the west end.

5.2 Regions and macros
----------------------

The regions are laid out along the strip in data-flow order, from west to
east: registers, fetch and completion; window; staging. Each region's
extent is derived from its own synthesized cell area so that every region
fills the same share of its free area (33% in that run, against at most
65%). Region fences made the timing-driven placer diverge (record
``runs/place_regions.rst``), so the extents are reported and the units
fall into them through their pins and macros.

The macros stand as given in the following table (die coordinates).

================  ====  ============  ==========  ====
Macro Orient x    (um)  y             (um)        Pins
================  ====  ============  ==========  ====
Descriptor store  MY    17.2..33.9    1.1..85.1   east
Scoreboard 0      MY    69.4..77.8    53.6..87.2  east
Scoreboard 1      R0    96.1..104.4   53.6..87.2  west
Staging bank 0    MY    254.7..288.0  1.1..47.9   east
Staging bank 1    R0    308.0..341.2  1.1..47.9   west
Staging bank 2    MY    345.2..378.5  1.1..47.9   east
Staging bank 3    R0    398.5..431.7  1.1..47.9   west
================  ====  ============  ==========  ====

The store blocks M1 to M4 over the full height, so a band of rows 14.15 um
wide west of it holds ``pme_regs`` and the AHB port cells, and the settings
cross the store on M5 to M7. The scoreboard SRAMs stand in the north part
of the west region with their pin edges facing a shared channel of
18.3 um. The staging banks stand upright and flush with the south edge in
two mirrored pairs whose pin edges face a channel of 20 um. Every macro
keeps a halo of 2 um, and every row segment beside a macro is at least
14 um long or absent, so that it gets taps. Upright macros are moved by
less than one M4 track so that their pins lie on the tracks.

No macro lies within 10 um of the middle of the south edge, where the
``eng_clk`` pin and the root buffer stand (bank 0 is 38.3 um east of it).
The 523 read-return and write-data pins are spread along the south edge
under the staging row. Their first register stands in the channels or in
the band above the banks, reached over the banks on M5 to M7, because the
SRAM obstruction covers M1 to M4 only. The port buffer of a pin under a
bank stands in the first row above the bank, over its pin, so that M5
reaches the pin straight across the bank. Placed freely, such a buffer
stood up to 79 um from its pin, and its route went round the banks on M2
to M4. The channels carry a partial
placement density limit during global placement, not a full blockage, so
they take their registers and each SRAM input's hold buffers.

6. Clocking
===========

6.1 Trunk
---------

The ``eng_clk`` trunk is built by script before clock tree synthesis. A root
buffer stands beside the pin in the middle of the south edge. The west arm
runs at mid-height through the window into the west region, and the east arm
climbs into the band above the banks. Both use M6 and M7 with SLVT buffers
and repeaters about every 60 um. The plan asks for a double-width,
double-spacing rule on the trunk. The kit's rule deck refuses M6 and M7
wires at an even multiple of the least width (M6.W.3, M7.W.3) and vias
narrower than their wire, so the rule as built doubles the spacing and
keeps the least width; the double width is a listed miss.

Each region's registers are cut into slices along the strip, by kind
(gated, ungated, gated port registers, ungated port registers). A slice is
at most 110 um wide and holds at most 700 sinks, and a gap of more than
15 um between registers, such as a bank between two channels, always ends
a slice. The regional clock gate stands at a trunk tap near its region's
centroid and drives the gated slice nearest to it. Every other gated slice
has a copy of the gate at its centroid, on a trunk tap of its own, with
the same enable and test enable. Ungated slices hang on ungated taps
through a leaf driver. Shorter arms are padded so that every tap's arrival
is within 15 ps of the others at both corners. Clock tree synthesis builds
a tree below each gate and leaf driver only, with the gates and leaf
drivers held at their taps, and the trees are legalized before their
groups are padded to one common mean arrival within 20 ps at both
corners. Every SRAM clock pin has a buffer of its own at the pin, fed from
the net above its nearest leaf, because the SRAM pins load 25 fF each and
the descriptor store's pin lay 49 um from its leaf driver. A register more
than 45 um from its leaf driver moves to the nearest leaf of its group,
and a tree net whose sinks see more than 40 ps of slew at SS on the tree
stage's estimates is split in two, so that every clock pin stays within
55 ps at TT on the extracted layout against sign-off's 60. Memory-port registers form groups of their own, because
sign-off holds port registers to within 44 ps of their mean (5% of
889 ps).

Insertion is the latest arrival, with the late derate, from the ``eng_clk``
port with its SDC driver to every flop and SRAM clock pin on the extracted
layout. Its budget at the slow corner is given in the following table.

=====================================  ===========
Stage                                   Budget (ps)
=====================================  ===========
driver and pin to root buffer            35
trunk to the farthest tap               130
regional clock gate                      45
regional tree, three levels             120
margin                                   20
total                                   350
=====================================  ===========

Skew is held to 80 ps by tap balance and regional trees within 50 ps. A
sink's arrival is its tap's arrival plus the delay of the tree below the
tap, so the skew is at most the spread of the taps plus the spread of the
tree delays. On the extracted layout the taps may therefore spread by
80 - 50 = 30 ps, of which 5 ps is kept as margin, which gives 25 ps. The
trunk stage pads the taps to within 15 ps on its estimates, and the
remaining 10 ps covers the change to extracted wires (release 1.1 read
24.4 ps on taps that the trunk stage had placed within 15 ps).

Sign-off holds every port register of a clock to within 5% of the period
(44.45 ps for ``eng_clk``) of the mean arrival of those registers. No
register lies farther from the mean of a group than the spread of the
group, so a spread of port register arrivals within 44.45 ps meets the
rule, whatever their distribution. With 4.45 ps kept as margin, the port
registers must arrive within 40 ps of each other on the extracted layout.
Their leaf groups are still padded to one common mean within 20 ps at the
tree stage.

On the extracted layout of the first full pass (``runs/first_pass.rst``)
the insertion was 476.4 ps at SS, the skew 123.0 ps at FF and the port
registers' spread 117.8 ps, against the budgets above. Most of the
insertion lay in the gate and spine stages and in tree buffers that
legalization had moved off the banks (``runs/clock_depth.rst``). With the
gate copies, the legalized trees and the upper tree levels on M6 and M7,
the third pass reads an insertion of 382.7 ps at SS, a skew of 60.4 ps at
SS and 53.9 ps at FF, and port registers 28.2 ps apart on global-route
parasitics (``runs/closure_pass.rst``). The taps, now 33 along the whole
strip, arrive from 205 to 231 ps, 66 ps later than the first two rows of
the budget allow, and the insertion and tap balance stay listed misses.

6.2 Regional gates
------------------

Each of the four regions (fetch, window, staging, completion) has one clock
gate in the RTL, ``pme_clock_gate``, an SLVT ICG cell behind a wrapper. The
layout adds copies of that cell, one for each further gated slice of the
region (section 6.1), named after the gate with a number. Every copy shares
the gate's enable and test enable nets, so the netlist is the RTL's gate
repeated. Its enable is a register on the region's ungated tap, placed
beside the gate. The register
is launched late and captured early, so it has about 700 ps at the slow
corner. The enable is the region's busy state ORed with the synchronized
engine reset and with a wake request from the unit upstream. A region's busy
state covers every transfer outstanding toward it, as ``doc/units.rst``
section 4 lists. Completion in particular stays on while any admitted page
has not retired, so pages that finish while ``cxl_rst_n`` holds the commit
queue closed are sent when it ends. A producer sees a gated consumer's
``running`` low for the one wake-up cycle and holds its transfer.

Registers outside the four gates are the enable registers, the synchronizers
and reset synchronizers, the register forwarding and status handshakes, the
engine-side settings, the commit queue pointers and the port registers of
the read return, credit and acknowledgement channels, which have no ready.

7. Scan
=======

Every register is a scan flop (SDFH, with a multiplexed scan input and an
inverted output) except the synchronizers' first stages and the nine flops
with an asynchronous reset or set (section 4.2). The flops are
swapped after synthesis and stitched after global placement by the
project's own scripts, because the tools' scan insertion does not serve
ASAP7. The chains are given in the following table.

==========  ===========  ===========  ==========================================
Chains      Clock        Length       Pins
==========  ===========  ===========  ==========================================
0 to 15     ``eng_clk``  725 or 726   north edge, above the part of the strip
                                      that each chain covers
16          ``cxl_clk``  116          north edge, beside the commit channel
17          ``fab_clk``  240          west end, beside the register port
==========  ===========  ===========  ==========================================

The engine flops are split into 16 runs of equal length by x, and each run
is ordered as a serpentine, so the chain wire stays short. A chain never
crosses a clock domain, and the gated and ungated engine registers count as
one domain because they share ``eng_clk`` ahead of the gates. Every stage
inverts, so a chain of even length returns its input unchanged. With
``scan_en`` high every regional clock gate is forced on. Shift paths are
timed and hold-repaired in the flow like functional paths, so no lockup
latch is used. The lengths are those that the stitching stage reported for
release 1.3's netlist (11,964 scan flops).

8. Power and timing plan
========================

Power is carried on M8 and M9, with M1 rails, M2 followpins and sparse M5
to M7 straps joining them. Signals route on M1 to M7. The SRAM powers for
the drop analysis are 5 mW for the descriptor store, 4 mW for each bank and
2 mW for each scoreboard SRAM, and the drop limit is 3% of the supply on
each rail.

Synthesis maps to RVT and LVT. Repair may use SLVT, which is held to 32% of
cells. Scan replacement and stitching are done by the project's own
scripts. The hazard check, the issue pick, the drain pick and every macro
output path are each designed to close in one cycle at the slow corner with
scan flops, clock gates, 5% OCV and uncertainty in.

9. Verification
===============

9.1 Protocol models
-------------------

The ordering rules were model-checked in Murphi before the window's RTL was
written, with the two models under ``murphi/`` (``make model``, Rumur with
4 threads). Both check ownership (no two admitted, non-waiting pages touch
one page number, and no line is read while a write to it is outstanding),
data (page versions against one-at-a-time execution in ring order), order
(a page commits after every earlier page that it depends on, and exactly
once) and deadlock. A message that a state does not expect is an error, and
every collision that the plan names is a cover that must be reached.

==================  ==========================  ==========================
Item                ``messages.m``              ``window.m``
==================  ==========================  ==========================
Level               messages, any timing        pipeline, cycle by cycle
Descriptors         3 over 3 page numbers       4 over 2 page numbers
Lines per page      2                           2
Bank queues         2                           1
Window entries      3                           3
Staging slots       2                           2
States              1,940,374                   4,809,375
Run time            46 s                        175 s
==================  ==========================  ==========================

The models settled the following points, which the RTL follows.

* The hazard comparison and the free-entry choice read the entry registers
  at the start of the cycle, so a candidate is never compared against the
  entry that it is being written into.
* The free entry is the lowest one whose valid bit is clear at the start of
  the cycle, so an entry that retires is free from the next cycle. A
  variant that admits into the retiring entry holds every property too, so
  this one-cycle wait is a choice and not a necessity.
* A credit received in cycle ``t`` is usable by an issue decision in
  ``t+2``, and a credit and an issue of one queue in one cycle both count.
* Of two back-to-back acknowledgements to one scoreboard row, the earlier
  read-back is dropped, and the first acknowledgement of a page writes the
  whole row. With either rule removed, the model reads an unknown row.

No counterexample showed a fault of the plan. Five deliberate faults (no
wait-mask clear at retirement, comparison against active entries only, a
retiring entry counted as a match, no read-back drop, a masked first write)
each make their model fail (``make -C murphi faults``).

The models leave out resets, clock gating, the commit queue's clock
crossing, register forwarding and the two beats of a line, so staging bank
conflicts are covered by the testbench alone. ``messages.m`` has no cycle
timing and lets any eligible entry issue. ``window.m`` leaves out
descriptor fetch, write credits, the return pipeline and the drain
scheduler, and takes at most one read-side and one write-side event a
cycle. Sizes are far below the real 64 lines, 16 queues, 128 slots and 24
entries.

9.2 Testbench
-------------

The top-level testbench is written from the interface
specification by an author other than the RTL's, and checks the final
memory image and the set of commits against the reference model in
``model/``. Its sustained workload prints ``FIGURE page_cycles N``, the mean
engine cycles per committed page in steady state, on a batch of independent
pages spread over exactly eight bank queues, with the fabric model of the
interface specification, section 5.3.
