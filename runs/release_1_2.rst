.. ==========================================================================
.. release_1_2.rst   Release 1.2: output arcs of the timing views
.. ==========================================================================

==================================================
Release 1.2: the timing views' output arcs
==================================================

1. Runs
=======

Release 1.2 keeps release 1.1's database (``runs/release_1_1.rst``) and
changes how the timing views are written (``flow/views_timing.tcl``) and
how ``make check-views`` reads them back (``scripts/check_views.py``).
Release 1.1's build folder was copied, and ``make`` reran the views
stage alone, since no other stage's inputs changed.

==================  =======================================================
Run                 What was run
==================  =======================================================
Tracing             OpenROAD sessions on release 1.1's final database and
                    the views' own SS and FF parasitics: the model's tables
                    against the database timed at 0, 1.44, 10 and 23.04 fF
                    on the outputs, one session a load (section 2).
Model trials        ``flow/views_timing.tcl`` in a scratch build folder:
                    with ``set_load 0`` on the outputs after the
                    constraints, with ``unset_timing_derate`` before the
                    model, with the outputs' loads kept out while the
                    constraints are read, and with the output arcs timed
                    again (section 3).
Pin buffer trial    round 1 of ``flow/eco.tcl`` with
                    ``runs/pin_buffer_trial.patch`` applied, stopped before
                    its detailed route (``ECO_TRIAL=1``), 8 threads, on
                    release 1.1's routed database (section 4).
Store clock trial   ``runs/store_clock_trial.tcl`` on release 1.1's final
                    database in variants ``as_built`` and ``parent``, 2
                    threads each (section 5).
Views               ``make views THREADS=8`` on the copied build (8.5
                    minutes), then ``make check-views`` and ``make
                    check-views-fails``.
Record              ``signoff run --record`` on this build, with the new
                    timing models copied into ``views/``; its figures are
                    ``runs/signoff.csv``.
Release             ``make signoff THREADS=8`` in a clean clone at the
                    release commit with this build folder (section 6).
ECO by make        ``make views THREADS=8`` in a clean clone at cae9965
                    with a copy of the build folder whose ECO outputs and
                    stamp were deleted (2 hours 19 minutes; section 8).
==================  =======================================================

2. What the timer's model leaves out
====================================

Release 1.1's views failed one read-back item: the SS model's
clock-to-output of ``mem_wr_dat_data[251]`` at the constraints' 10 fF was
704.9 ps against 690.7 ps in the database (+2.1%), and 462 of 740 memory
output arcs lay more than 2% off, from -6.1% to +6.0%. Release 1.1 took
long port wires for the likely cause. Grouping the arcs by the distance
from the port's driver to its pin showed the opposite first: the arcs of
ports whose buffer stands at the pin were the worst.

=================  ======  ==================  ==================
Driver to pin      Ports   mean / worst, SS    over 2%, SS
=================  ======  ==================  ==================
0 to 10 um         85      5.07% / 5.99%       170 of 170 arcs
10 to 20 um        45      3.63% / 4.92%       90 of 90
20 to 30 um        73      2.89% / 4.59%       128 of 146
30 to 45 um        99      1.42% / 4.00%       48 of 198
45 to 60 um        56      1.04% / 6.06%       15 of 112
60 to 100 um       12      1.74% / 3.54%       11 of 24
=================  ======  ==================  ==================

Two causes were then measured, on ``mem_rd_req_addr[33]`` (a buffer
1.6 um from its pin) and ``mem_wr_dat_data[135]`` (a BUFx2 whose port
net carries 32.9 fF over the banks). The database was timed with the load
set before the first timing, one session a load, since a ``set_load``
after it left the arrivals unchanged (the timer keeps the load that it
reduced a net's wires with).

- **The constraints' output load is counted twice.** The model's table of
  ``mem_rd_req_addr[33]`` reads 564.4 ps at its least load (1.44 fF),
  where the database gives 560.2 ps at 10 fF: the table starts from the
  arrival at the constraints' load and adds the driver's delay from no
  load on top. ``set_load 0`` after the constraints, and
  ``unset_timing_derate`` before the model, each gave a model identical
  byte for byte. With the outputs' loads kept out while the constraints
  are read, the table reads 535.5 ps at 1.44 fF against the database's
  536.1 ps, and 592.4 ps at 23.04 fF against 594.5 ps.
- **The port net is left out.** With the loads kept out,
  ``mem_wr_dat_data[135]``'s table reads 440.7 ps at 1.44 fF against the
  database's 503.5 ps, and 496.7 ps at 23.04 fF against 603.8 ps: its
  slope is the driver's alone (2.6 against 4.6 ps/fF), and the wire's
  delay is missing at every load. The transition tables are the
  driver's too: in release 1.1's views they lay 4.1% to 84.2% below the
  pin's transition at 10 fF at SS, for every output.

With only the first cause removed, every arc lies below the database, by
up to 14.8% at SS, and the error follows the distance:

=================  ==================  ==================
Driver to pin      mean / worst, SS    over 2%, SS
=================  ==================  ==================
0 to 10 um         0.27% / 1.21%       0 of 170 arcs
10 to 20 um        1.78% / 3.07%       25 of 90
20 to 30 um        2.57% / 4.14%       120 of 146
30 to 45 um        3.89% / 6.47%       194 of 198
45 to 60 um        5.66% / 14.83%      112 of 112
60 to 100 um       6.97% / 9.15%       24 of 24
=================  ==================  ==================

The FF model behaves alike (at most 1.17% within 10 um, up to 15.98%
beyond 45 um). In release 1.1's views the two errors partly cancelled,
which is why the ports with long wires looked the best.

3. The fix: output arcs timed on the extracted wires
====================================================

The read return and write data pins lie under the staging banks, which
stand flush with the south edge, and their first registers stand in the
channels or the band above (the architecture's floorplan section), so
their port nets are long by design. ``flow/views_timing.tcl`` now:

- reads the constraints with the outputs' loads kept out (as it already
  kept the drivers off the clock ports), so that a table's load is the
  whole external load;
- writes the model with ``write_timing_model``, then times every output
  again on the extracted wires at each of the table's seven loads (1.44
  to 92.16 fF), one read of the parasitics a load, without derates as
  the rest of the model, and puts the latest arrival from each clock and
  the pin's transition into that output's four tables. An output table
  that was not timed stops the stage (FLW 92).

Both sessions timed 1,948 tables (487 outputs); the largest change to a
table value was 988.8 ps at SS, the fall transition of
``mem_wr_dat_data[135]`` at 92.16 fF.

``scripts/check_views.py`` now judges every output, not only the worst:
each clock-to-output arc and each transition at the constraints' load
must lie within 2% of the database (release 1.1 only counted the memory
outputs' clock-to-output arcs, in a note). Results on release 1.1's
database:

=========================================  ==================  ==================
Item, SS and FF                            release 1.1 views   release 1.2 views
=========================================  ==================  ==================
``mem_wr_dat_data[251]`` rise, SS, 10 fF   704.92 ps (+2.1%)   690.69 ps (-0.0%)
``mem_wr_dat_data[251]`` rise, FF, 10 fF   386.57 ps (+1.7%)   380.10 ps (-0.0%)
clock-to-output arcs over 2%, SS           681 of 974          0 of 974 (-0.1% to +0.1%)
clock-to-output arcs over 2%, FF           630 of 974          0 of 974 (-0.0% to +0.0%)
transition arcs over 2%, SS                974 of 974          0 of 974 (-1.7% to +0.5%)
transition arcs over 2%, FF                974 of 974          0 of 974 (-1.0% to +0.5%)
``make check-views``                       22 of 27 passed     27 of 27 passed
=========================================  ==================  ==================

The release 1.1 column is the new check run on release 1.1's views, so
the check is seen to fail on a model that leaves the wire out; ``make
check-views-fails`` also refused the broken copy of the new views with
every expected line. The setup arcs of the inputs were not changed; they
matched the database to 0.0% before and after.

The tables are now the database's own figures at their loads, so the
read-back at 10 fF, between two of those loads, checks that the tables
were written for the right pins, clocks and edges and that they
interpolate, not that the timer models the wires right: that rests on
the extraction, which sign-off checks.

4. Trial not taken: buffers at the output pins
==============================================

Before the model was timed again, a buffer at each output pin was tried,
since the timer's model is right where the driver stands at the pin.
Round 1 of the ECO (``runs/pin_buffer_trial.patch``, which applies to
``flow/eco.tcl`` at commit 90c9aed) gave every output whose driver stood
more than 10 um from its pin a BUFx2 at the pin's projection into the
core, legalized with every other cell locked, ahead of its repairs. It was
stopped before the detailed route.

- 341 buffers were added. After legalization 175 of the 492 outputs'
  drivers still stood more than 10 um from their pins, up to 42.0 um
  (``mem_wr_dat_data[124]``): no row reaches the pins under the banks.
- The repair's estimates were those of release 1.1's round 1: +0.7 ps of
  setup at SS and +10.0 ps of hold at FF, with 749 cells changed.
- With the repair's parasitics estimated from global routes, as round 1
  then did, ``repair_design`` stopped with RSZ-0074 on a net by the
  south edge (``u_stage._5344_``'s, guides to 1 of its 2 loads), both
  before and after the buffers were legalized; with placement estimates,
  as the later rounds use, it ran.

The trial was not taken: under the banks it cannot bring a driver to its
pin, and it would have cost a new ECO stage of about two hours. Timing
the tables again fixes the model for every port as placed.

5. The insertion miss and the descriptor store
==============================================

The trunk report's insertion miss (352.4 ps at SS against 350) is one
pin: the descriptor store's clock pin, at the store's north end,
49.1 um from its leaf driver (``clkbuf_4_10_0_clk_gate_fetch_gated_4``,
whose output arrives at 316.2 ps); every other flop and SRAM clock pin
reads 339.1 ps or less. ``runs/store_clock_trial.tcl`` times release
1.1's final database on its extracted parasitics, with the store's leaf
net and its parent net estimated from placement (M5, as the tree stage
estimates):

==================================  ==============  =====================
Figure, SS unless named             as built        store pin on the
                                                    parent net
==================================  ==============  =====================
store clock pin, SS / FF            318.1 / 203.5   297.2 / 190.8 ps
latest other sink of the two nets   318.1 ps        319.3 ps
worst setup into the store          -5.0 ps         -22.5 ps
worst setup, all paths              -5.0 ps         -22.5 ps
worst hold, FF                      +8.0 ps         +7.6 ps
==================================  ==============  =====================

The worst setup path at SS on these estimates is the store's write data
(``u_fetch._6519_/QN`` to ``u_fetch.store.ram/wd_in[106]``), and moving
the store's clock 20.9 ps earlier cost that path 17.5 ps. Sign-off reads
setup at SS +0.7 ps on the same database, and the store's clock pin at
352.4 ps: its lateness is the write data's setup margin. Insertion at
the store can come down only with faster write data into the store,
which is a placement or RTL change for a later pass. The placement
estimate of the store's leaf net is 34 ps short of the extracted figure
(318.1 against 352.4 ps), since the routed wire to the pin takes about
36 ps over 49 um.

6. Verdicts
===========

``signoff run --record`` on this build (23 minutes) ended ``SIGNOFF
OPEN``, 28 passed, only the goals open, with every figure of
``runs/signoff.csv`` unchanged from release 1.1: the database is the
same. ``make signoff THREADS=8`` at the release commit cae9965, in a
clean clone with this build folder, reran no stage, ran the sign-off and
the project's own checks, and took 34 minutes (``signoff_time.txt``):

- ``signoff run``: ``SIGNOFF OPEN edgero_pme (not signed off): 29
  passed; open: goals; not applicable: frozen, antenna, levels,
  faults``. The one open item is the die-area goal (38,213 um2 against
  32,000), on its pending row; ``record`` passed its 23 figures and
  ``rebuilt`` its three views, the new timing models among them.
- ``signoff run --release`` was not run: the release bars allow nothing
  open, so the die-area goal fails it.

The sign-off figures are release 1.1's (``runs/release_1_1.rst``,
section 4): setup +0.7 ps at SS; hold +28.4, +16.6 and +8.5 ps at SS, TT
and FF in func and +8.9 ps at FF in shift; clock slew 58.8 ps at TT;
signal slew 0.317 ns; static IR drop 2.36% and 2.06%; 93.3 mW.

``make signoff`` ended with status 1, from the trunk report alone:

- ``make trunk-report``: insertion 352.4 ps (FAIL against 350), skew
  59.6 ps (PASS), taps 24.4 ps (FAIL against 15), port registers 24.7 ps
  (FAIL against 20), gated share 95.2% (PASS). The broken tree was
  refused.
- ``make check-views``: 27 of 27 items passed; every output's
  clock-to-output arc within -0.1% to +0.1% at SS and -0.0% to +0.0% at
  FF, every transition within -1.7% to +0.5% and -1.0% to +0.5%. The
  broken views were refused.
- ``make scan-shift``: 11,854 scan flops, 18 of 18 chains passed; the
  broken chains were refused.
- ``make reset-sim`` on the final netlist: passes.
- ``make check-floorplan`` on the final database: 79 passed, 1 open (the
  starting utilization, 45.1% against 54%), 0 failed.

7. Open items
=============

Each is a row of ``signoff/pending``:

- eng_clk insertion, 352.4 ps at SS against 350, on the descriptor
  store's clock pin alone. Attempts: the trunk with spines (pass 1,
  476.4 ps), gate copies on their own taps with the upper tree levels on
  M6 and M7 (pass 3, 362.7 ps), bounded leaf clusters (release 1.0,
  352.5 ps), a buffer of its own for the store's clock pin and a stronger
  leaf driver (release 1.1 trials, 369.1 and 354.7 ps), and the pin one
  stage earlier (section 5: 20.9 ps earlier, setup into the store 17.5 ps
  worse). What limits it is the store's write data, whose setup takes
  the store clock's lateness. Tap balance (24.4 ps) and port-register
  spread (24.7 ps) miss the plan's budgets; sign-off's port skew passes.
- Die area and starting utilization: the descriptor store stands
  upright (``runs/desc_store_trial.rst``).
- The trunk keeps the least width at double spacing, since the kit's deck
  refuses double-width M6 and M7 wires.

Weaknesses:

- The output tables are the timer's figures at their loads, so the
  read-back checks their writing and interpolation, not the extraction.
- The FF model's clock-to-output is the fast corner's latest arrival, as
  ``write_timing_model`` gives, not its earliest; hold at the top against
  it is not timed on the earliest arrival.
- The models now carry the pins' transitions, up to 325.7 ps at
  ``mem_wr_dat_data[135]`` at SS and 10 fF; sign-off's electrical check
  passed with 0.317 ns worst on its own parasitics, and the two readings
  were not reconciled.
- Release 1.1's weaknesses stand: 1.2 ps of clock slew margin at TT and
  the ECO's clock slew bound from a ratio on two nets. Its third, the ECO
  recipe's loop not run by ``make`` itself, is closed by section 8.

8. The ECO stage rebuilt by make
================================

Release 1.1's ECO rounds were run by hand with the recipe's commands,
round 1 in the first form of the script (``runs/release_1_1.rst``,
section 1). To show that the committed recipe rebuilds them, release
1.2's build folder was copied, the ECO stage's outputs and stamp
(``route/eco.sha256``, ``eco.odb``, ``eco_round_*``, ``eco.rpt``,
``eco.log``) were deleted, and ``make views THREADS=8`` was run in a
clean clone at cae9965. ``make`` reran the ECO stage alone, from
``route/route.odb``, through its loop of rounds:

- round 1 (extraction, repair, detailed route, 0 violations) wrote
  ``eco_round_1.odb`` identical byte for byte to release 1.1's, and an
  extraction that differs from release 1.1's only in its date line;
- round 2 (41 hold buffers, 0 violations) wrote ``eco_round_2.odb``
  identical byte for byte to release 1.1's;
- round 3 found every bound met and wrote ``eco.odb``, identical byte for
  byte to release 1.1's.

``route/eco.rpt`` matched release 1.1's in every figure; only the global
route's time (1.2 against 1.1 minutes) differed. The final stage and the
views were not rerun, since the content of their inputs did not change.
The stage took 2 hours 19 minutes on 8 threads, with a peak resident
size of 32.7 GiB.
