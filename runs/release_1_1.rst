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
                minutes).
Record          ``signoff run --record`` on this build @@
Release         ``make signoff THREADS=8`` in a clean clone at the release
                commit, with this build folder @@
==============  ==========================================================

Rounds 2 and 3 were run by hand with the commands of the ECO recipe
(``ECO_ROUND=N openroad ... flow/eco.tcl``), after which the ECO stage's
stamp was written by ``make`` for the committed inputs, so that the
final stage and the views followed from ``make views``. A clean rebuild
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
saw 7 ps more hold than sign-off did on every input port path of
eng_clk. The constraints are now read after the parasitics.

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

@@

5. Verdicts
===========

@@

6. Open items
=============

@@
