.. ==========================================================================
.. release_1_1.rst   Release 1.1: ECO rounds on pass 4's routed database
.. ==========================================================================

============================================
Release 1.1: ECO rounds on pass 4's database
============================================

1. Runs
=======

Release 1.1 keeps pass 4's database up to detailed routing (release 1.0,
``runs/release_1_0.rst``) and changes only the ECO stage
(``flow/eco.tcl``) and ``make signoff``'s order of calls. Every stage's
stamp is the content of its inputs, and no input of synthesis to
detailed routing changed, so the build folder of pass 4 was copied and
``make`` reran the ECO stage and what follows it. The runs are listed in
the following table.

==============  ==========================================================
Run             What was run
==============  ==========================================================
ECO round 1     in a first form of the script, which ran its rounds in
                one session (08:22 to 09:25, 63 minutes, 53 of them in
                detailed routing). Its round 1 performs the same steps as
                the committed script's round 1, and wrote
                ``route/eco_round_1.odb``; its round 2 then stopped in
                ``repair_design`` with RSZ-0074.
ECO round 2     the script of 2ea8507, one session a round, started from
                ``eco_round_1.odb``: stopped with the same RSZ-0074 (one
                net's guides reach 2 of its 3 pins), so the message does
                not come from running two rounds in one session.
ECO round 2     the script of 7b2af9a, in which later rounds estimate the
                nets that they change from their placement, from
                ``eco_round_1.odb`` (09:52 to 10:58, 66 minutes, 57 of
                them in detailed routing): 41 hold buffers, 0 router
                violations.
ECO round 3     the same script's check of round 2's database (2 minutes):
                every bound met, so it wrote that database as ``eco.odb``
                unchanged.
Views           ``make views THREADS=8`` (final stage and views, 5
                minutes), then ``make layout-image``.
Record          ``signoff run --record`` on this build, with the new views
                copied into ``views/`` (21 minutes): ``SIGNOFF OPEN``, 28
                passed, only the goals open; its figures are
                ``runs/signoff.csv``.
Release         ``make signoff THREADS=8`` in a clean clone at the release
                commit 26c25aa with this build folder (35 minutes), and
                ``make trunk-report-doc`` once more there to name the run
                in ``doc/trunk_report.rst``; verdict in section 5.
==============  ==========================================================

Rounds 2 and 3 were run by hand with the commands of the ECO recipe
(``ECO_ROUND=N openroad ... flow/eco.tcl``). The ECO stage's stamp was
then written by ``make`` for the committed inputs and ``eco.odb``'s date
set after it, so that the final stage and the views followed from
``make views``. A clean rebuild
runs all rounds from the recipe.

2. Findings
===========

2.1 Port references chosen before the parasitics
-------------------------------------------------

The ECO round read the constraints before the extracted parasitics. The
port budgets take their reference register from ``at_mean_arrival`` when
the constraints are read, so the ECO chose it on wires without
parasitics, while sign-off chooses it on extracted ones. The registers
and their latest arrivals at FF, on pass 4's routed database with its
extracted parasitics, are given in the following table, in ps.

==============================================  ==========  ================
eng_clk reference register                      FF arrival  Chosen by
==============================================  ==========  ================
``u_window.mem_rd_req_tag[0]``                  208.9       ECO, release 1.0
``u_window.credit_level[5][0]``                 202.0       ECO, release 1.1
``u_window.entry_destination[0][296]``          202.1       sign-off at FF
==============================================  ==========  ================

The hold slack of ``scan_in[0]`` into ``u_complete.st_committed[31]/SI``
at FF on the routed, extracted database is -7.3 ps with the first
reference and -14.5 ps with the second. The ECO of release 1.0 therefore
saw about 7 ps more hold at FF than sign-off did on the input paths
timed against eng_clk's reference. The constraints are now read after
the parasitics.

2.2 Clock slew on the scoreboard's leaf nets
--------------------------------------------

The 20 pins over sign-off's 60 ps at TT (75.0 ps) are the registers on
the two leaf nets that also carry a scoreboard SRAM's ``wclk`` and
``rclk``. Their slews at SS on pass 4's extracted wires were 101.1 and
93.8 ps, 1.35 times sign-off's typical figure. Two fixes were tried on
that database in a scratch session (``/tmp`` scripts, not kept):

- A buffer of its own for each SRAM clock pin (BUFx8, placed at the
  pins): the leaf nets' slew fell, but the SRAMs' clocks came 16 to 25 ps
  later, and the descriptor store's to 369.1 ps at SS, above the
  insertion target. Not taken.
- A stronger leaf driver: BUFx12f, BUFx16f and BUFx24 in place of the
  BUFx8 gave 79.8, 73.9 and 69.9 ps on one net and 68.0, 57.2 and 51.5 ps
  on the other at SS, with the sinks 14 to 16 ps earlier. Taken.

The ECO now resizes each leaf driver whose register clock pins exceed
75 ps at SS (about 56 ps at TT) up BUFx12f, BUFx16f and BUFx24 until it
meets that bound. Round 1 took the first net to BUFx16f (101.1 to 64.9 ps)
and the second to BUFx12f (93.8 to 68.0 ps).

2.3 Hold given back by the routed wires
---------------------------------------

Round 1 repaired hold to +10.0 ps at FF on its estimates (403 hold
buffers), and its extracted database gave -1.8 ps on the same
``scan_in[0]`` path: the new buffer's routed wires gave back 11.8 ps, as
in release 1.0 (11.6 ps). Round 2 repairs on round 1's extracted wires,
so that only its own 41 buffers carry estimates.

3. Figures
==========

The ECO report (``route/eco.rpt``) gives the following figures in ps;
sign-off's are in section 4. Every row from "routed, extracted" on reads
the port references on the extracted wires.

=================================  ========  =======  ========  ========
Step                               SS setup  SS hold  FF setup  FF hold
=================================  ========  =======  ========  ========
routed, extracted                  -8.9      +0.4     +261.2    -14.5
round 1, on its estimates          +0.7      +28.4    +261.2    +10.0
round 1, extracted                 +0.5      +28.4    +261.3    -1.8
round 2, on its estimates          +0.5      +28.4    +261.3    +10.0
round 2, extracted                 +0.7      +28.4    +261.3    +8.7
=================================  ========  =======  ========  ========

Round 1 resized the two leaf drivers, added 403 hold buffers and two slew
buffers and changed one cell's threshold flavour (408 cells, 815 nets
rerouted); its detailed route ended with 0 violations after 53 minutes.
Round 2 added 41 hold buffers (82 nets rerouted) and ended with 0
violations. No slew, capacitance or clock slew miss was left at either
round's extraction.

4. Sign-off and own figures
===========================

The sign-off figures below are those of ``signoff run --record`` on this
build (``runs/signoff.csv``), which ``make signoff`` at the release commit
repeated (section 5).

=====================================  ================================  ====================
Item                                   Release 1.1                       Release 1.0
=====================================  ================================  ====================
setup, func SS                         +0.7 ps                           +0.5 ps
hold, func SS / TT / FF                +28.4 / +16.6 / +8.5 ps           +28.4 / +10.0 / -1.6
hold, shift FF                         +8.9 ps                           -2.5 ps
clock slew at TT                       58.8 ps worst, 0 of 11,892 pins   75.0 ps on 20 pins
                                       over (60)
signal slew, capacitance               0.317 ns, 12.9 fF worst, met      0.317 ns, met
static IR drop, VDD / VSS              2.36% / 2.06% (at most 3)         2.36% / 2.05%
power, TT                              93.3 mW                           93.2 mW
cell area                              10,071 um2                        10,068 um2
eng_clk insertion, SS / FF             352.4 / 238.2 ps (350)            352.5 / 238.2 ps
eng_clk skew, SS / FF                  59.6 / 53.4 ps (80)               59.6 / 53.4 ps
completion region, SS latest / skew    331.2 / 32.9 ps                   345.4 / 48.1 ps
taps, port registers (spread)          24.4 ps, 24.7 ps                  24.4 ps, 24.8 ps
gated share                            95.2%                             95.2%
port skew (sign-off, eng_clk SS)       17.1 ps (44.45)                   16.7 ps
=====================================  ================================  ====================

The worst hold at FF stays on ``scan_in[0]`` into
``u_complete.st_committed[31]/SI``, now with 8.5 ps, which keeps the 5 ps
that the top's flat timing may take. The worst clock slew, 58.8 ps, is on
a staging port register's leaf (63.1 ps at SS, under the ECO's 75 ps
bound); it passes with 1.2 ps to spare. The resized leaf drivers brought
the completion region's latest sink 14 ps earlier; the fetch region,
whose descriptor store clock pin reads 353.1 ps at SS in the ECO's
session 49.3 um from its leaf driver, still sets the insertion.

5. Verdicts
===========

``make signoff THREADS=8`` at 26c25aa reran no stage, ran the sign-off
and the project's own checks, and took 35 minutes
(``signoff_time.txt``):

- ``signoff run``: ``SIGNOFF OPEN edgero_pme (not signed off): 29
  passed; open: goals; not applicable: frozen, antenna, levels,
  faults``. The one open item is the die-area goal (38,213 um2 against
  32,000), on its pending row. ``record`` passed its 23 figures against
  ``runs/signoff.csv`` and ``rebuilt`` its three views.
- ``signoff run --release`` was not run: the release bars allow nothing
  open, so the die-area goal fails it, as in release 1.0.

``make signoff`` ended with status 1, from the project's own checks:

- ``make trunk-report``: insertion 352.4 ps (FAIL against 350), skew
  59.6 ps (PASS), taps 24.4 ps (FAIL against 15), port registers 24.7 ps
  (FAIL against 20), gated share 95.2% (PASS). The broken tree of
  ``tests/cases/trunk_bad`` was refused.
- ``make check-views``: 22 of 23 items passed; the SS model's rise
  clock-to-output of ``mem_wr_dat_data[251]`` at 10 fF is 704.9 ps
  against 690.7 ps in the database (+2.1%, limit 2%). ``make
  check-views-fails`` now runs on its own and refused the broken views.
- ``make scan-shift``: 11,854 scan flops, 18 of 18 chains passed; the
  broken chains were refused.
- ``make reset-sim`` on the final netlist: passes.
- ``make check-floorplan`` on the final database: 79 passed, 1 open (the
  starting utilization, 45.1% against 54%), 0 failed.

6. Open items
=============

Each is a row of ``signoff/pending``:

- eng_clk insertion, 352.4 ps at SS against 350. Attempts: the trunk with
  spines (pass 1, 476.4 ps), gate copies on their own taps with the upper
  tree levels on M6 and M7 (pass 3, 362.7 ps), bounded leaf clusters
  (release 1.0, 352.5 ps); in this release two trials on the descriptor
  store's clock pin, which alone reads 353.1 ps at SS in the ECO's
  session, 49.3 um from its leaf driver: a buffer of its own (369.1 ps)
  and a stronger leaf driver (354.7 ps with BUFx16f, 359.0 with BUFx24).
  Neither was taken. Tap balance (24.4 ps) and port-register spread
  (24.7 ps) miss the plan's budgets; sign-off's port skew passes.
- The views' read-back, section 5. In the database at SS, the arcs that
  differ most are ports whose output buffer stands far from its pin:
  ``mem_wr_dat_data[135]``'s BUFx2 drives 32.9 fF, with 84.2 ps of wire
  delay and 325.7 ps of slew at the pin, and the model lies 6.1% below
  the database there. The likely cause is that the model takes the
  driver at a lumped load and leaves the wire out; it was not confirmed,
  since the timer's source is not on this machine.
- Die area and starting utilization: the descriptor store stands
  upright (``runs/desc_store_trial.rst``).
- The trunk keeps the least width at double spacing, since the kit's deck
  refuses double-width M6 and M7 wires.

Weaknesses found in this work:

- The worst clock slew, 58.8 ps at TT on a staging port register's leaf,
  leaves 1.2 ps to the limit, and the ECO's bound of 75 ps at SS stands
  for about 56 ps at TT through a ratio read on two nets only.
- The 325.7 ps of slew at ``mem_wr_dat_data[135]``'s pin was read in the
  views' SS session with the views' parasitics; sign-off's electrical
  check, on its own parasitics, passed with 0.317 ns worst. The two
  readings were not reconciled.
- The ECO recipe's loop over rounds was not run by ``make`` itself: its
  rounds 2 and 3 were run by hand with the recipe's command, and round 1
  by the first form of the script (section 1). A clean rebuild runs the
  recipe as committed.
