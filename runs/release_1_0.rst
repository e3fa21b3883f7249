.. ==========================================================================
.. release_1_0.rst   Release 1.0: pass 4, its sign-off and the release run
.. ==========================================================================

=======================================
Release 1.0: pass 4 and its sign-off
=======================================

1. Runs
=======

Release 1.0 is commit 2468d3e. Its flow is pass 4, built in a clean clone
with an empty build folder; the release commit adds only that build's
views and record to it, so ``make signoff`` at 2468d3e reran no stage
(every stage's stamp is the content of its inputs) and ran the sign-off
and the project's own checks on pass 4's database. The runs are listed in
the following table.

============  ============================================================
Run           What was run
============  ============================================================
Pass 4        ``make views THREADS=8`` in a clean clone at d802ca2, from an
              empty build folder, 02:06 to 05:54 (227 minutes, synthesis to
              the hand-off views, the ECO round included). Detailed routing
              was held for 5 minutes at its start while a trial of the ECO
              stage on pass 3's routed database still held 27 GB; that trial
              was then stopped. CI ran beside detailed routing for 19
              minutes.
Record        ``signoff run --record`` on pass 4's build at d802ca2 (28
              minutes): ``SIGNOFF FAIL``, only because the committed views
              were pass 3's (``rebuilt``) and three pending rows were stale;
              its figures are ``runs/signoff.csv``.
Release       ``make signoff THREADS=8`` in the same clone at 2468d3e, and
              ``signoff run --release`` beside it; verdicts in section 5.
============  ============================================================

2. Changes since pass 3
=======================

==================================================  ====================================================
Change                                              Reason (pass 3 figure)
==================================================  ====================================================
M5 straps at 5.4 um, M7 at 10.8, M8 and M9 at       IR drop 23.1% VDD, 9.6% VSS; causes and trials in
5.4; core straps 1 um from macros; feed pads        ``runs/ir_grid.rst``
alternating every 27 um (91820ff)
Each region's enable register on a leaf of its      clock slew 80.9 ps at TT on 8 pins: the fetch enable
own at its gate (91820ff)                           register hung on a leaf net 92 um long
repair_design at global route with 20% slew         signal slew up to 0.378 ns against 0.32 after
and 10% capacitance margin (91820ff)                extraction
repair_design in the ECO round, and slew or         the ECO round judged only slack
capacitance misses as a reason for it (91820ff)
Leaf clusters of at most 10 sinks within 20 um      insertion 362.7 ps at SS; the latest sinks hung on a
(d802ca2)                                           leaf net of 13 sinks and 58.5 fF at 92 ps of slew
Slack table, trunk-net list and report line         ``duplicates``
procedures in ``flow/common.tcl`` (91820ff)
==================================================  ====================================================

3. Flow figures
===============

Global route left no overflow (4.8 minutes); its repair took 4.5 minutes
(``route/global.rpt``). Detailed routing ended with 0 violations after
99.2 minutes, 5 of them held (section 1), and 597,145 um of signal wire.
The ECO round read the extracted parasitics, repaired 408 cells and
rerouted 815 nets, and its detailed route ended clean on its first
attempt (``route/eco.rpt``; the stage took 70 minutes, most of it the
router's passes over the whole die). The figures in ps are given in the
following table, with sign-off's beside them.

=================================  ========  =======  ========  ========
Step                               SS setup  SS hold  FF setup  FF hold
=================================  ========  =======  ========  ========
tree stage, placement estimates    +0.9      +17.6    +272.4    +4.9
global route, after repair         +10.3     +17.9    +251.0    +5.1
routed, extracted (ECO's reading)  -8.9      +10.2    +263.7    -7.3
ECO repair, on its estimates       +0.7      +28.4    +263.7    +10.0
sign-off, func                     +0.5      +28.4    +261.3    -1.6
sign-off, shift                    +6,342.5  +28.4    +6,648.3  -2.5
=================================  ========  =======  ========  ========

Sign-off's hold at TT is +10.0 ps in func and +9.4 ps in shift. The one
endpoint that misses at FF is the scan input of
``u_complete.st_committed[31]``, fed from ``scan_in[0]``; the ECO round
had brought it to +10 ps on its estimates of the new buffers' wires, and
the routed wires gave back 11.6 ps. Its flat-timing margin of 5 ps is not
met at FF.

4. Sign-off and own figures
===========================

=====================================  ================================  ====================
Item                                   Release 1.0                       Pass 3
=====================================  ================================  ====================
setup, func SS                         +0.5 ps                           -4.1 ps
hold, func FF / shift FF               -1.6 / -2.5 ps, 1 endpoint        -11.8 / -12.5 ps
static IR drop, VDD / VSS              2.36% / 2.05% (at most 3)         23.1% / 9.6%
clock slew at TT                       75.0 ps on 20 pins (60)           80.9 ps on 8 pins
signal slew                            0.317 ns worst (0.32), met        0.378 ns on 73 pins
power, TT                              93.2 mW                           97.3 mW
eng_clk insertion, SS / FF             352.5 / 238.2 ps (350)            362.7 / 241.3 ps
eng_clk skew, SS / FF                  59.6 / 53.4 ps (80)               63.3 / 55.3 ps
taps, port registers (spread)          24.4 ps, 24.8 ps                  26.2 ps, 25.5 ps
gated share                            95.2%                             95.2%
port skew (sign-off, eng_clk SS)       16.7 ps (44.45)                   passed
routing, DRC, LVS, equivalence         pass                              pass
gate-level simulation, bench, mutants  pass                              pass
=====================================  ================================  ====================

The clock slew misses are on two leaf nets in the completion region that
carry a scoreboard SRAM's ``wclk`` and ``rclk`` with ten commit-FIFO
flops on one BUFx8 (``clknet_leaf_32_clk_gate_completion_gated_3``):
the tree builder's clusters put the SRAM's two clock pins, about 20 um
from the flops, on the flops' leaf. The enable registers of pass 3 now
pass.

The trunk report (``doc/trunk_report.rst``) misses its insertion target
by 2.5 ps in the fetch region, and the architecture's own budgets for tap
balance (15 ps) and port-register spread (20 ps); sign-off's port skew
(44.45 ps) passes with 16.7 ps.

5. Verdicts
===========

``make signoff THREADS=8`` at 2468d3e reran no stage and ran the sign-off
and the own checks, with ``signoff run --release`` (33 minutes) beside it:

- ``make signoff``: ``SIGNOFF OPEN edgero_pme (not signed off): 27
  passed; open: slack, clocks, goals; not applicable: frozen, antenna,
  levels, faults``. The open items are the pending rows of section 6:
  hold at FF in func and shift on one path, clock slew at TT in func and
  shift, and the die area. ``record`` passed its 23 figures against
  ``runs/signoff.csv`` and ``rebuilt`` its three views.
- ``signoff run --release``: ``SIGNOFF FAIL edgero_pme (not signed off):
  27 passed; failed: slack, clocks, goals``, on the same items, since the
  release bars allow nothing open. Release 1.0 therefore stands as not
  signed off.

The whole ``make signoff`` took 45 minutes (``signoff_time.txt``) and
ended with status 1, from the project's own checks that follow it:

- ``make trunk-report``: insertion 352.5 ps (FAIL against 350), skew
  59.6 ps (PASS), taps 24.4 ps (FAIL against 15), port registers 24.8 ps
  (FAIL against 20), gated share 95.2% (PASS); ``doc/trunk_report.rst``
  regenerated from it. The broken tree of ``tests/cases/trunk_bad`` was
  refused.
- ``make check-views``: 22 of 23 items passed; the SS model's rise
  clock-to-output of ``mem_wr_dat_data[251]`` at 10 fF is 704.8 ps against
  690.6 ps in the final database (+2.1%, limit 2%). Its fall is +1.7% and
  the FF figures +1.6% and +1.7%; the cause is not traced. Because that
  target failed, make did not go on to ``check-views-fails`` in this run;
  it was run by hand on the same build afterwards (``make check-views-fails``)
  and refused the broken views as expected.
- ``make scan-shift``: 11,854 scan flops, 18 of 18 chains passed; the
  broken chains were refused.
- ``make reset-sim`` on the final netlist: passes.
- ``make check-floorplan`` on the final database: 79 passed, 1 open (the
  starting utilization, 45.1% against 54%), 0 failed.

6. Open items
=============

Each is a row of ``signoff/pending``:

- Hold at FF, -1.6 ps in func and -2.5 ps in shift, on one scan-input
  path. Attempts: a hold margin of 25 ps at global route and at the tree
  stage (pass 3, three runs, none ended or RSZ-0060), and the ECO round
  on extracted parasitics (release 1.0), which left -1.6 ps.
- Clock slew, 75.0 ps at TT against 60, on the two leaf nets above. The
  fix at the cause is a leaf of its own for each SRAM clock pin; it is
  not in this release.
- eng_clk insertion, 352.5 ps at SS against 350. Attempts: the trunk with
  spines (pass 1, 476.4 ps), gate copies on their own taps with the upper
  tree levels on M6 and M7 (pass 3, 362.7 ps), and bounded leaf clusters
  (release 1.0, 352.5 ps). The latest sinks are now in the fetch region.
- Tap balance and port-register spread, the architecture's budgets, as
  given above.
- The views' read-back: the SS clock-to-output of one memory output lies
  2.1% from the database's, against 2% (section 5).
- Die area and starting utilization: the descriptor store stands upright
  (``runs/desc_store_trial.rst``).
- The trunk keeps the least width at double spacing, since the kit's deck
  refuses double-width M6 and M7 wires.
