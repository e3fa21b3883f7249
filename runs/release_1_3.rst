.. ==========================================================================
.. release_1_3.rst   Release 1.3: store write register and clock trees
.. ==========================================================================

==============================================================
Release 1.3: the store's write register and the clock trees
==============================================================

1. Runs
=======

Release 1.3 changes the RTL after the freeze (the descriptor store's
write register), the tree stage, the ECO round's clock slew check, the
output constraints and the placement of the port buffers over the
staging banks, and writes the FF timing model as a hold view. Each change
was judged at the tree stage and on global-route parasitics before
detailed routing. The runs of this record are listed in the following
table.

==================  =======================================================
Run                 What was run
==================  =======================================================
Bench and mutants   ``signoff run --only lock,design,bench,coverage`` and
                    ``--only mutants`` on the new RTL, 4 threads
                    (section 2).
Store path          OpenROAD on release 1.2's final database with
                    sign-off's SS parasitics: the worst setup path into
                    the store's data pins (section 2).
Trees 1 to 4        ``make global-route THREADS=8`` in a clean clone
                    with an empty build folder at 8567604, whose tree
                    stage put the store's clock pin back on a leaf (fixed
                    by 09db4a4) and which was stopped in global route;
                    then the tree stage and global route again at 09db4a4
                    (tree 1), 8bbcf47 (tree 2), 436d6d4 (tree 3, resized
                    drivers, stopped in its tree stage) and 47f4ba1 (tree
                    4), each reusing the earlier stages by their content
                    stamps (section 3).
Tree judgement      ``scripts/trunk_report.tcl`` on each tree stage's
                    database (placement estimates) and on global route;
                    clock pin slews at TT and the store's paths by
                    OpenROAD sessions on the same databases (sections 3
                    to 5).
Tree 4, routed      ``make views THREADS=8`` on tree 4 from global route
                    on, stopped in detailed routing when the port buffer
                    run had passed global route.
Port buffers        ``make global-route THREADS=4`` with the port buffers
                    held over their pins (section 5), from global
                    placement, in a copy of tree 4's build up to the
                    power grid, at ec75f44 (9d693fa and the placement
                    change), then ``make route THREADS=8``, which was
                    stopped in its detailed route.
Release build       ``make views THREADS=8`` in the port buffer build's
                    clone, brought to a79f608 (the commits after ec75f44
                    change records only), from detailed routing on: the
                    routed layout, the ECO rounds, the final stage and
                    the views (section 10).
Reproduction        ``make global-route THREADS=8`` in a clean clone at
                    a79f608 with an empty build folder, on 7 cores beside
                    the release build's detailed route (59 minutes,
                    section 10).
Mend build          ``make global-route THREADS=8`` in a clean clone with
                    an empty build folder at 0d30456, stopped in its
                    trunk stage, and at 095c5bf; then ``make views
                    THREADS=8`` from detailed routing on, stopped by the
                    end of its session, and again in a clean clone at
                    61b03e1 (section 11).
Mend sign-off       ``signoff run --record`` at ded292f and the project's
                    own checks of ``make signoff``, each by its own
                    ``make`` target, on the mend build (section 11).
==================  =======================================================

2. The store's write path
=========================

On release 1.2's extracted layout the worst setup path at SS ran from
``u_fetch._6519_``, a landing select register that synthesis left
unnamed, to ``u_fetch.store.ram/wd_in[106]``. OpenROAD on sign-off's SS
parasitics (no derate) splits its 792 ps as follows.

=======================================  ==========
Part of the path                         Delay (ps)
=======================================  ==========
clock to output                          98
line and half select, fanout of 66       291
data multiplexers                        233
two buffers and 71 ps of wire to store   170
=======================================  ==========

The select and its fanout, not the wire to the store, are the bulk of it,
so bringing the store's clock pin earlier took setup margin from this
path (``runs/release_1_2.rst``, section 5). The store's write (data, slot
and enable) is now registered and reaches the store in the next cycle. A
read is not granted while a registered write stands, so the port is
never asked twice and no row is read in the cycle of its own write; a
descriptor can be read two cycles after its write is granted, and the
slots are still written in ring order. Specification section 2.2 states
this, and ``runs/rtl_freeze.rst`` lists the change.

The bench passed 17 of 17 items with coverage 3 of 3 (100% of lines and
branches), page_cycles 128 against 131, commit latency 6,357 ps against
6,488 at the freeze. The mutants check gave 28 of 30 and 17 of 20, as
before, with the staging gate's survivor renumbered 6. The synthesized
netlist has 12,029 flops, 137 more than release 1.2's.

3. Clock trees
==============

The store's clock pin hung on the nearest leaf of its region's gated
trees, 49.1 um from the leaf driver, and arrived last of every clock pin
(352.4 ps at SS in release 1.2). The tree stage now gives every SRAM clock
pin a BUFx12f of its own, placed at the pin and fed from the net above its
nearest leaf, so that the pin is one level earlier and its wire short.
Registers more than 45 um from their leaf driver move to the leaf of
their group whose driver lies nearest.

The first tree showed two more faults. The tree builder had moved the
ungated groups' leaf drivers toward their sinks, up to 60.9 um
(``leaf_completion_free_1``), which left long unbuffered tap nets: the
taps spread by 32.9 ps at the tree stage where the trunk stage had left
11.4 ps. The drivers are now held firm while the trees are built, and the
stage stops if one has left its place. A window port net of 21 sinks read
47.9 ps at SS on the tree stage's estimates and 62.9 ps at TT on
global-route parasitics. Resized to BUFx24, it lost only 2.1 ps, since
the slew is its wire's (tree 3). Nets over 40 ps at SS on the estimates
are now split: the near half of the sinks keeps the driver, moved to
their centre, and a copy of the driver at the centre of the far half
takes the rest. In tree 4, the four such nets went from 42.9 to 50.7 ps
to 9.2 to 29.5 ps.

The trunk report of each tree is given in the following table, in ps at
SS, the worse corner for every figure. The targets are 350, 80, 25 and
40 ps (section 7).

==============================  ===========  =====  =====  ==========
Tree, parasitics                 Insertion   Skew   Taps   Port regs
==============================  ===========  =====  =====  ==========
Release 1.1, global route        379.6        72.6   31.8   23.7
Release 1.1, extracted final     352.4        59.6   24.4   24.7
Tree 1, tree stage               348.9        31.9   32.9   24.7
Tree 1, global route             364.0        45.2   29.8   38.4
Tree 2, tree stage               343.0        36.9   12.0   24.4
Tree 2, global route             353.7        46.1   12.6   46.1
Tree 4, tree stage               343.0        36.9   12.0   24.4
Tree 4, global route             359.7        52.1   12.8   31.1
==============================  ===========  =====  =====  ==========

Release 1.1 lost 27.2 ps of insertion from global route to the extracted
final layout. In tree 4 the latest pins on global-route parasitics are
four registers (``u_eng_reset.stages``, ``u_fetch.line_sum[5:6]``) on
the copy that the split of ``clk_leaf_fetch_free_1``'s far leaf placed
at their centre, 66 um from the group's other registers, at 359.7 ps; the
staging port registers that were latest in trees 1 and 2 read 344.5 ps
or less. The store's clock pin reads 346.3 ps there, against 379.6 in
release 1.1. The gated share is 95.3% (11,067 of 11,617 flops) in every
tree.

4. Clock slew at TT
===================

Sign-off judged release 1.2's worst clock slew at 58.8 ps at TT against
60, on ``u_stage.mem_wr_dat_data[129]``, a staging port register that the
tree builder had left 77 um from its leaf driver. OpenROAD with the TT
views on sign-off's parasitics reads the SRAM clock pins, which sign-off's
clock slew leaves out, at 81.0 ps (descriptor store) and 72.5 ps (a score
file). The ECO round bounded clock slew at 75 ps at SS, from a ratio of
1.35 read on two of release 1.0's leaf nets, and did not see that
register: it read 63.1 ps at SS and 58.8 ps at TT, because a slew that
the wire sets barely changes with the corner. The ECO round now defines
a TT scene on the same extracted wires, reads every clock pin's TT slew
(SRAM pins included) and resizes the drivers of nets over 55 ps. On
release 1.2's round-2 database (``ECO_ROUND=3``, nothing repaired) it
counted three clock nets over 55 ps at TT: the store's and a score file's
leaves and the staging port leaf.

The worst clock pin slew at TT of each tree is given in the following
table, in ps, on the tree stage's estimates and on global-route
parasitics.

==============================  ==========  ============  ==============
Tree                            Tree stage  Global route  Pins over 55
==============================  ==========  ============  ==============
Tree 1                          50.6        62.9          0 and 15
Tree 4                          35.8        45.4          0 and 0
Port buffers (section 5)        -           42.9          -  and 0
==============================  ==========  ============  ==============

5. Output transitions
=====================

The timing models gave 325.7 ps of transition at ``mem_wr_dat_data[135]``
at SS with the 10 fF port load, and sign-off's electrical check passed at
0.317 ns. Both are right. The 320 ps limit is the cells' own, in their
Liberty, and binds cell pins only. A top-level output has no Liberty, so
sign-off's slew check never judged the port: its worst, 0.317 ns, was at
``u_stage._3780_/A1``. With a limit set on that port in an OpenROAD
session on sign-off's SS parasitics, the check reads the port at
325.74 ps rising (289.77 ps falling), the model's figure. On release
1.2's round-2 database with the limit on every output, that port was the
only slew miss. Note that OpenSTA's ``slew_max`` property of a port gave
the falling figure there; the models and checks use the rising and
falling properties.

The constraints now set the cells' 320 ps limit on every output, so that
repair and sign-off judge the ports with their load. That alone did not
fix them: on tree 4's global routes 8 outputs read over 320 ps at SS, up
to 686.7 ps at ``mem_wr_dat_data[99]``, and the global-route repair left
them. The port buffer of that pin stood 79 um west of it, in front of
bank 0, and its guides ran north over the banks, east on M2 and M4 and
down the 4 um gap between banks 1 and 2 (74 um of M2, 66 of M3, 55 of M4
and 91 of M5 guides). The pins lie on M5 at the south edge, under the
banks. The 394 port buffers of pins under a bank are now held firm above
the bank, over their pins, during global placement, and legalized after,
so that M5 reaches each pin straight across the bank. The pin plan and
the macro rows are unchanged.

The same tree stage with the port buffers held, on global-route
parasitics, is compared with tree 4 in the following table.

=====================================  ========  ============
Figure, SS unless named                Tree 4    Port buffers
=====================================  ========  ============
outputs over 320 ps                    8         0
worst output transition (ps)           686.7     250.8
eng_clk insertion (ps)                 359.7     350.2
eng_clk skew (ps)                      52.1      41.8
tap spread (ps)                        12.8      10.2
port register spread (ps)              31.1      27.9
worst clock slew at TT (ps)            45.4      42.9
setup (ps)                             +10.2     +10.1
hold at FF (ps)                        +5.0      +5.0
setup into the store's data pins (ps)  +380.9    +422.9
setup into the store's write register  +102.5    +91.0
=====================================  ========  ============

With the port buffers held, the latest pin on global-route parasitics is
the descriptor store's clock pin, at 350.2 ps. Its setup margin is now
422.9 ps, so the pin could move one more level up the tree if the
extracted layout needs it.

6. Tap and port register budgets
================================

The plan's budgets of 15 ps for the taps and 20 ps for the port
registers exist to hold the skew within 80 ps and the port registers
within sign-off's port skew. Specification section 6.1 now derives them
from those targets: the taps may spread by 80 less the regional trees'
50 ps and 5 ps of margin, 25 ps, and the port registers by sign-off's
44.45 ps about their mean less 4.45 ps of margin, 40 ps. The trunk stage
still pads the taps within 15 ps on its estimates, and the tree stage
the leaf groups' means within 20 ps. On release 1.1's extracted layout
(24.4 and 24.7 ps) both derived budgets are met; the trunk report of
that layout failed them against 15 and 20.

7. Hold view
============

The FF timing model is now the hold view: every output's tables hold
its earliest clock-to-output and fastest transition at FF, timed on the
extracted wires at each load, one corner a session. Its inputs keep the
hold constraints of ``write_timing_model``, which count from the latest
capture clock and the earliest data path. ``make check-views`` judges
the FF model's output arcs against the final database's earliest
arrivals and every input's hold constraint against the database. On
release 1.2's database it passed 41 of 41 items: earliest arcs within
-0.0% to +0.1%, transitions within -1.0% to +0.5%, and all 708 input
holds equal to the database's to 0.01 ps. The same model with the latest
arrivals, which release 1.2 handed off, is refused with all 974 arcs
over 2% (+2.4% to +23.8%). At 10 fF the latest and earliest arrivals at
FF differ by 6.1 to 54.3 ps. The SS model is the setup view, as before.
A top that checks setup at FF or hold at SS against these models is
optimistic; that is written in the integration notes, section 6.

8. Surviving mutants
====================

Two survivors could break a rule of the specification that no port
shows: the staging clock gate not held open during the engine reset, and
the status request reduced to a pulse. Probes bound into the units
(``tb/pme_tb_probes.sv``) check that the status request holds until it
is acknowledged and that every staging register holds its reset value
after each engine reset, and an idle-looking start (every write credit
at 4, no slot occupied, the window empty, the staging registers off
their reset values) runs the reset sweep. On copies of the RTL with each
mutation, both runs of the extra bench fail and every run of the main
bench passes. Sign-off's design check refuses ``bind`` in the main bench,
so the probes run in an extra bench, and the mutants check simulates each
mutant as a flattened netlist in which the bound units do not exist:
the counts stay at 28 of 30 and 17 of 20, with both survivors listed in
``tests/cases/README.rst``, section 4.

9. SLVT share
=============

``scripts/check_floorplan.py`` now counts the threshold flavours by
master on the database that it is given, as the placement and tree
stages do, and fails above 32% of cells. ``make signoff`` runs it on the
final database. On release 1.2's final database it counted 1,791 SLVT
cells of 73,106 (2.4%), and on its placed database 4 (0.0%). The broken
floorplan case, with cells swapped to SLVT up to 40.0%, is refused.

10. Routing, ECO rounds and the views
=====================================

Both earlier detailed routes of release 1.3 were stopped before they
ended, so that a session could end between runs: tree 4's in its third
iteration (23,345, 2,934 and 2,711 violations) and the port buffer
build's after its second (23,207 and 3,131). The release build took up
the port buffer build's clone at a79f608, whose commits after ec75f44
change records only, so ``make views THREADS=8`` reused every stage up
to global route by its content stamps and started at detailed routing.

Beside it, the reproduction ran ``make global-route THREADS=8`` in a
clean clone at a79f608 from an empty build folder. Every netlist,
database and parasitics file that it wrote, from ``synth/synth.v`` to
``route/global.odb`` and ``route/global_SS.spef``, is identical byte for
byte to the release build's (17 files), although the release build's
placement stages had run on 4 threads and the reproduction's on 8. A
build from an empty folder at the release commit therefore reaches the
same global route as the release build.

The detailed route took 114.2 minutes on 8 threads (peak resident size
30.6 GB) and ended with 0 violations: 23,207, 3,131, 2,342 and then 5,
1, 1 and 0. The signal wires are 607,863 um on M2 to M7, against
596,558 um in release 1.1. The routed layout on the extracted wires,
before any ECO round, read as follows (trunk report with
``PARASITICS=extracted`` on ``route/route.odb``; TT clock slew and the
store's paths by OpenROAD sessions on the first ECO round's extraction).

=====================================  ========  =============
Figure, SS unless named                Routed    Target
=====================================  ========  =============
eng_clk insertion (ps)                 333.8     350, aim 345
eng_clk skew (ps)                      38.9      80
eng_clk insertion at FF (ps)           217.9     350
eng_clk skew at FF (ps)                29.5      80
tap spread (ps)                        15.8      25
port register spread (ps)              19.6      40
gated share                            95.3%     85%
worst clock pin slew at TT (ps)        36.6      55
outputs over 320 ps                    0         0
worst output transition (ps)           204.7     320
setup (ps)                             -7.5      0
hold at FF (ps)                        -0.9      0
setup into the store's data pins (ps)  +454.6    -
setup into the store's write register  +90.5     -
=====================================  ========  =============

The latest pin is still the descriptor store's clock pin, at 333.8 ps,
18.6 ps earlier than release 1.1's 352.4 ps; the next are staging
registers at 324.4 ps. The worst clock pin slew at TT is a staging port
register's, 36.6 ps; no pin of 12,063 is over 55 ps.

The first ECO round changed 374 cells and rerouted 752 nets; on its
estimates of the new nets it read +14.0 ps of setup at SS, +10.0 ps of
hold at FF and no slew, capacitance or clock slew miss.

Its detailed route ran its first two iterations over the whole die (664
violations after 29.8 minutes, 188 after 34.3 more) and stopped at the
start of its third, 65 minutes into the route, on two pins without an
access point:

::

    [ERROR DRT-1231] Pin u_window.entry_source\[0\]\[136\]$_DFFE_PP_/SI does not have access point
    [ERROR DRT-1231] Pin u_stage.channel_valid$_SDFF_PP0_/SE does not have access point

The round's remedy for that stop, rerouting the named net and routing
again, had never run: every earlier ECO route had ended on its first
attempt. It stopped at once with

::

    [ERROR FLW-0084] DRT-1231 names u_window.entry_source\[0\]\[136\]$_DFFE_PP_, which is not in the database

because it took the backslashes off the name, which the database keeps,
and it would have handled only the first of the two pins. It now looks
each name up as the log prints it, takes every pin of the attempt, and
stops with FLW 84 only on a name that the database does not hold (seen on
a made-up log; on this log it found both nets, ``_39543_`` and
``scan_en_leaf_161_net13902``). Since a round takes an hour or more and a
stopped session ends the stage's run, ``make`` now keeps each finished
round's database with a copy of the stage's stamp and takes it up on a
later run with the same stamp (42096b3). The ECO stage was started again
from its first round at 42096b3.

The second run of the round repaired the same 374 cells, and its first
route attempt stopped on the same two pins at the start of its third
iteration (664 and 188 violations after the first two, as before). The
remedy then took both nets' wires off and started a second attempt,
which routes the whole die again. That attempt ran its first two
iterations (891 violations after 31.5 minutes, 382 after 31.3 more) and
stopped at the start of its third on two other scan pins:

::

    [ERROR DRT-1231] Pin u_regs.copy_committed_q\[12\]$_SDFFE_PP0P_/SI does not have access point
    [ERROR DRT-1231] Pin u_complete.entry_record\[23\]\[4\]$_DFFE_PP_/SI does not have access point

Each attempt costs about 65 minutes before the stop, and the pins change
from one to the next, so the remedy did not converge. The run was stopped
there, at the start of the third attempt, so that the session could end
between runs. The ECO stage has no round of release 1.3 to keep.

All four pins are scan pins of ``SDFHx1``, and the stop comes each time at
the start of the router's third iteration on a routed die. The main
detailed route, from guides on an unrouted die, never stopped so. The
sign-off tool's help on closing reports that destroying every wire and
keeping the guides routed an ECO in 20 minutes on its block, with slack
within 7 ps. On this die that would cost about as much as the main route
(114 minutes), once per round, and it has not been tried. Another way is
to leave the routed layout nothing to repair, by a larger setup and hold
margin in the global-route repair: the routed layout lost 17.6 ps of
setup and 5.9 ps of hold at FF against its global-route figures (+10.1
and +5.0 ps). That has not been tried either.

An OpenROAD session that ran the round's repair on 4 threads and wrote
its database before the detailed route (the same 374 changed cells) was
read for the cause. No changed cell lies within 3 um of
``u_window.entry_source[0][136]``; a new hold buffer, ``hold17029``,
stands in the row below ``u_stage.channel_valid``, 0.32 um east of its
origin. Both pins are scan pins (SI, SE) of ``SDFHx1``, like the pin of
pass 2's stop (``runs/first_pass.rst``). The cause inside the router was
not found.

11. The mend build
==================

The mends of five RTL defects (``runs/rtl_freeze.rst``), the staging
count that keeps the issue path's timing, and two flow changes went into
one rebuild from an empty build folder, ``make views THREADS=8`` in a
clean clone. The flow changes follow section 10. The global-route repair
now keeps 25 ps of setup and 12 ps of hold margin, against 10 and 5,
because the routed wires of the release build took 17.6 ps of setup and
5.9 ps of hold off its global-route figures, and an ECO round on the
routed die costs about a full detailed route. After a stop on a pin
without an access point, the ECO route now takes every non-clock signal
wire off and routes again from the guides, once, since rerouting only the
named nets did not converge there.

The first start, at 0d30456, was stopped in its trunk stage: its
placement read -57.7 ps (TNS -0.507 ns), against -15.8 ps for the
release 1.3 port buffer build. Its worst paths ran from the staging
offer through ``rd_issue`` into ``u_stage.occupied_slots`` and the
window's credit levels:

::

    u_stage    -57.7   u_stage.offer_valid/QN -> u_stage.occupied_slots[7]/D
    u_window   -52.2   u_stage.offer_valid/QN -> u_window.credit_level[4][0]/D

``rd_issue`` was ready at 380 ps, and the count behind it ran through a
shared adder, four MAJ stages after the issue. The count's increment and
decrement now come from the register, and the issue only chooses one
(095c5bf). The second start, at 095c5bf, read -4.2 ps at placement.

The rest of the mend build, at 095c5bf (whose flow, constraints and RTL
equal those of every later commit of this session), is given in the
following table, on the figures that each stage prints.

================================  ==========  ===========  ==============
Figure                            Placement   Tree stage   Global route
================================  ==========  ===========  ==============
setup at SS (ps)                  -4.2        +0.2         +24.3
TNS at SS (ns)                    -0.008      0.0          0.0
hold, worse corner (ps)           +17.6       +5.0 (FF)    +10.1 (FF)
overflow                          0.0998      -            0
placed cell area (um2)            9,552.8     -            -
================================  ==========  ===========  ==============

Synthesis gave 65,845 cells (12,005 flops), against 65,141 in release
1.1. The three port flops map to ``DFFASRHQNx1``, which has no scan twin,
so they stay off the chains like the reset synchronizers. At global route
the setup repair reached +24.3 ps against its margin of 25, and the hold
repair +12.0 ps at FF, +10.1 ps after legalization and routing again; it
took 37.9 minutes. The trunk report on global-route parasitics read
353.4 ps of insertion at SS (fail, against 350), skew 37.8 ps, taps
9.3 ps, port registers 27.9 ps and a gated share of 95.2%. Release 1.3's
release build read 350.2 ps there and 333.8 ps on its extracted routed
wires.

The first detailed route, started at 15:30 on 8 threads, was stopped in
its fourth iteration by the end of its session. The stages that
followed were run by ``make views THREADS=8`` in a clean clone at
61b03e1 (record commits only after 095c5bf) with the same build folder,
which took up every stage to global route by its content stamps and
started again at detailed routing. The router gave the same counts as
in the stopped run, as the following lines of ``route/route.log`` show:

::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 23633.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 3168.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 2305.
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The route took 209.5 minutes (peak resident size 29.6 GB) and left
600,670 um of signal wire on M2 to M7. On the extracted wires the ECO
stage's first round found every bound met, so it wrote the routed
database on unchanged and no ECO route was run:

::

    Timing (ps) and electrical misses
                         SS setup  SS hold  FF setup  FF hold
      Routed, extracted       7.1     24.0     307.5      1.5
      slew, capacitance, clock slew   0   0   0
      setup, hold, slew, capacitance and clock slew met at SS and FF:
      this database goes on unchanged

Against global route, setup fell from +24.3 ps to +7.1 ps and hold at FF
from +10.1 ps to +1.5 ps, close to the 17.6 and 5.9 ps that the margins
were set for. The 1.5 ps of hold at FF is less than the 5 ps that the
block keeps for flat timing at the top (integration notes, section 4).
An ECO round for it would cost about a full detailed route on this die
and was not run.

The trunk report on the final database's extracted wires passes every
target, against release 1.1's misses:

================  ===========  ===========  ==========
Figure (SS, ps)   Release 1.1  Mend build   Target
================  ===========  ===========  ==========
insertion         352.4        338.8        350
skew              59.6         39.9         80
taps              24.4         13.4         25
port registers    24.7         32.4         40
gated share (%)   95.2         95.2         85
================  ===========  ===========  ==========

The views were written one corner a session. ``signoff run --record``
at ded292f (8 threads, about 41 minutes beside a CI run) on this build
ended:

::

    SIGNOFF OPEN edgero_pme (not signed off): 28 passed; open: goals;
    not applicable: frozen, antenna, levels, faults, record

Its first run, at edf4bd2, failed ``crossings`` twice. Synthesis keeps the
commit queue read pointer's top Gray bit, which equals the binary
pointer's, under the binary name ``u_commit_cdc.read_pointer[3]``, which
no entry listed. The reset entry still listed ``fab_rst_n`` into its
synchronizer, which the entry of scheme ``other`` had already taken, so
that pair matched nothing. Both entries were corrected in ded292f, and
crossings passed 12 of 12 items, with ``fab_rst_n`` printed as listed
with a reason and not verified.

The sign-off figures are given in the following table, against release
1.1's.

=================================  ====================  ====================
Figure                             Release 1.1           Release 1.3
=================================  ====================  ====================
setup at SS (ps)                   +0.7                  +7.1
hold in func at SS, TT, FF (ps)    +28.4, +16.6, +8.5    +24.8, +9.6, +1.4
hold in shift at FF (ps)           +8.9                  +1.7
worst signal slew (ns)             0.317                 0.315
clock slew at TT (ps)              58.8                  30.7
IR drop VDD, VSS (%)               2.36, 2.06            2.32, 2.38
power at TT (mW)                   93.3                  93.3
cell area (um2)                    10,070.9              10,098.7
cells after synthesis              65,141                65,971
signal wire (um)                   596,558               599,828
=================================  ====================  ====================

The worst hold at FF, in both modes, is ``scan_in[13]`` into the scan
input of ``u_stage.row_above[3][16]``, an input path with the block's
own budget; the worst internal one reads +3.5 ps, into a staging SRAM.
Both are short of the 5 ps that the block keeps for flat timing.

The project's own checks of ``make signoff`` were run one by one on the
same build, each by its ``make`` target:

=========================  ==============================================
Check                      Result
=========================  ==============================================
``trunk-report``           pass: insertion 338.8 ps, skew 39.9 ps, taps
                           13.4 ps, port registers 32.4 ps, gated 95.2%
``check-views``            41 of 41 items
``scan-shift``             18 of 18 chains, 11,964 scan flops
``reset-sim``              pass, RTL and final netlist
``check-floorplan``        81 passed, 1 open (starting utilization 45.3%)
broken cases               each refused (trunk, views, scan)
=========================  ==============================================

CI (``.ci/run`` in a clean clone with an empty HOME) passed at a0c22cd
(``test: 5 passed, 0 failed``) in 34 minutes, beside the sign-off runs.
