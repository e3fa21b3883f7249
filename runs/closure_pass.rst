.. ==========================================================================
.. closure_pass.rst   Third full pass, with the first-pass findings fixed
.. ==========================================================================

==================================
Third full pass: closure rebuild
==================================

1. Runs
=======

The third pass took every fix that the first pass's reports justified into
one rebuild from synthesis, as the following table gives. The tree stage
was judged first on the trial netlist in the main build (``dev`` below),
and the pass itself is ``make signoff THREADS=8`` in a clean clone with an
empty build folder (``pass 3``).

==========  ================================================================
Run         What was run
==========  ================================================================
dev         The stages from placement to global route run one by one on
            the trial netlist with split ports (main build), 4 to 8
            threads, while the scripts were written. Its tree-stage and
            global-route figures equal pass 3's to the last digit, since
            the vector ports change no cell.
Pass 3      ``make signoff THREADS=8`` in a clean clone at 081bf57, from an
            empty build folder, started 20:18. Synthesis through the tree
            stage and the shift hold repair ran there. Its global-route
            stage was stopped twice and its tree stage once, and the clone
            went on at the commits of section 3: 0bfb585 (global-route
            stage), 205b49c and 0ed3d6e (tree stage, both stopped), and
            709b483, which returned the tree stage to its 081bf57 content.
            That stage's outputs from 081bf57 were kept, with its stamp
            set by hand to the content of its inputs, which again equalled
            081bf57's. Nothing from a stage that ran with other inputs was
            kept.
==========  ================================================================

2. Findings and fixes
=====================

The findings of the first pass and what became of them are listed in the
following table.

====  ==============================  ==============================================================
Item  Finding                         Fix in this pass
====  ==============================  ==============================================================
1     netlist ports split per bit     synthesis keeps the RTL's vector ports; scan shift, reset
                                      simulation and stitching read them (35a5e0f)
2     no scan_en tree                 tree by location at placement before any timing; the flow's
                                      own constraints (``constraints/flow.sdc``) leave scan_en free
                                      and untimed as data
3     trees balanced on estimates     tap nets and upper tree levels (387 nets) routed on M6 and M7
      that routing does not follow    on the trunk rule; trees legalized before the leaf balance;
                                      trunk report on global-route parasitics
4     leaf trees too deep             slices of at most 700 sinks, cut at gaps over 15 um; a copy of
                                      the region's gate on a tap of its own for every further gated
                                      slice (22 copies), in place of the spines
5     shift: three trees, one clock   pads after the cxl_clk and fab_clk root buffers up to
                                      eng_clk's mean insertion; hold repaired in shift
6     no repair after global route    repair_design, setup and hold repair on global-route
                                      parasitics in a stage of its own
7     ECO round stopped (DRT-1231)    the round reroutes the net that DRT-1231 names and runs the
                                      router again; a database that meets timing passes unchanged
8     hold after routing              hold margin of the tree and route stages (section 3)
9     scoreboard drop fault unseen    the register file model fails the bench on a row read and
                                      written on one edge (7456315)
10    IR sources at every strap       feed points on every second M9 strap of each rail
11    ``arrivals`` in three files     one procedure in ``flow/common.tcl``
====  ==============================  ==============================================================

3. Hold repair
==============

Three attempts at a larger hold margin ahead of detailed routing did not
finish, as the following table gives.

==================================  =============================================================
Attempt                             Result
==================================  =============================================================
25 ps on global-route parasitics    5,704 endpoints; each buffer reroutes its nets
                                    (``updateDirtyRoutes`` under ``makeHoldDelay``), and the first
                                    pass had not ended after 20 minutes; stopped
25 ps on placement estimates after  6,783 endpoints; each buffer recomputes every required time
the global route                    (``worstSlack`` under ``repairEndHold``), no pass ended in
                                    9 minutes; stopped
25 ps at the tree stage             7,511 endpoints; ``RSZ-0060 Max buffer count reached`` after
                                    about 7,000 buffers (10% of the cells), with and without the
                                    setup check
==================================  =============================================================

The tree stage therefore repairs hold to 5 ps on placement estimates
(1,532 buffers), shift hold to 25 ps (1,971 buffers), and the global-route
stage repairs hold to 5 ps on its own parasitics.

4. Tree stage
=============

The tree stage's figures on placement estimates are compared with the
first pass's in the following table (ps, late arrivals at SS unless
stated).

===========================================  ==========  ==========
Figure                                        Pass 1      Pass 3
===========================================  ==========  ==========
taps                                          9           33
tap spread, SS and FF                         5.1, 5.0    9.6, 8.8
latest tap                                    145.8       210
leaf groups                                   20          37
latest group mean after the tree builder      391.3       330.0
latest sink after the leaf balance            416.3       357.2
spread of group means after the balance       18.6        19.6
earliest to latest sink, SS                   42.7        40.7
cxl_clk and fab_clk insertion (2)            119, 132    326.9, 308.2
shift hold before its repair, SS and FF       -222.8 (1)  -10.3, -35.4
===========================================  ==========  ==========

(1) pass 1's sign-off figure after extraction; the tree stage did not
time shift. (2) pass 1: latest sink on its extracted final database;
pass 3: mean on estimates after the root pads.

The copies remove the gate and spine stages (tap to leaf driver took
132.5 ps in pass 1, ``runs/clock_depth.rst``), but the taps now lie along
the whole strip, so the latest tap comes 64 ps later than in pass 1. The
window gate's 3,206 sinks are five slices of 410 to 760.

5. Global route
===============

Global route left no overflow (3.9 minutes). The repair on its
parasitics ran as the following table gives (ps, ``route/global.rpt``).

==============================  =========  ==========  =========  =========
Step                            SS setup   SS TNS      FF hold    FF TNS
==============================  =========  ==========  =========  =========
global route                    -82.0      -3,861.9    -10.4      -30.1
after repair_design             -34.1      -3,515.1    -9.8       -39.3
after setup repair              +10.2      0.0         -9.8       -49.0
after hold repair               +10.2      0.0         +5.0       0.0
legalized and routed again      +10.2      0.0         +5.0       0.0
==============================  =========  ==========  =========  =========

SS hold stayed at +21.8 ps and FF setup at +272.9 ps, and the repair took
7.4 minutes. In pass 1 the tree stage's last figures (SS -1.1 ps, FF hold
+3.8 ps on placement estimates) went to detailed routing unrepaired.

The trunk report on the same parasitics is given in the following table.
Its session inside the stage did not run, because
``estimate_parasitics -spef_file`` writes one file a corner and the script
looked for one file; the report was run by hand on the stage's database
with the script as corrected after the run.

==========================  =======  =======  =======  ==============
Figure (ps)                 SS       FF       Target   Pass 1, extracted
==========================  =======  =======  =======  ==============
insertion, latest sink      382.7    256.9    350      476.4, 347.7
skew over all sinks         60.4     53.9     80       117.8, 133.3
taps apart                  25.8     16.4     15       8.7
port registers apart        28.2     19.6     20       117.8
gated share                 95.2%             85%      95.2%
==========================  =======  =======  =======  ==============

The skew is met at both corners and the port registers at FF. The taps,
balanced within 9.6 ps on placement estimates, spread to 25.8 ps on global
routes. The tap nets of the gate copies run up to 93 um from their trunk
node, which is the likely cause; it was not traced.

6. Detailed route, extraction and sign-off
==========================================

Detailed routing ended with no violation after 73.4 minutes (pass 1:
87.6), with 596,888 um of signal wire on M2 to M7. The 387 tree nets on
the trunk rule took 4,733 um of their 5,994 um on M6 and M7, and the trunk
22.9 um off M6 and M7 (its pin and via stacks). The ECO round's
extraction of the routed database read the following slacks (ps, the
flow's constraints).

======  ==========  ==========  ==========  ==========
Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS
======  ==========  ==========  ==========  ==========
SS      -4.1        -4.1        +6.5        0.0
FF      +265.3      0.0         -6.8        -7.9
======  ==========  ==========  ==========  ==========

Against global route, setup lost 14.3 ps at SS and hold 11.8 ps at FF.
The ECO round then ran its repair on these parasitics (411 changed cells,
820 nets to reroute; SS setup +3.1 ps and FF hold +10.0 ps on its
estimates). Its detailed route had reached half of its first iteration
with 214 violations after 11 minutes, far fewer than pass 2's 8,981,
when the kernel's out-of-memory killer stopped it (29.6 GB), because the
sign-off below ran beside it on the same machine. That process had been
given the highest out-of-memory score so that the sign-off would be kept.
Whether the round's route finishes, and the DRT-1231 remedy, are therefore
not shown by this pass.

The sign-off below ran on a copy of the pass 3 build in which the routed
database went on unchanged past the ECO round (its stamp written by hand
for the routed database), so that every check could run in this session:
``make signoff THREADS=7`` from fill and GDS on, at 2d36a34.

The sign-off ended ``SIGNOFF FAIL`` with 21 checks passed, as the
following table gives against pass 1.

===============  =====================================  ==========================================
Check            Pass 1                                 Pass 3
===============  =====================================  ==========================================
gatesim          could not run (split ports)            pass, 24 of 25 (the stale pending row)
power            could not run                          97.3 mW, pass but for the stale row
ir               could not run                          23.1% on VDD, 9.6% on VSS
slack            SS setup -112.4, FF hold -26.9,        SS setup -4.1 (1 endpoint), TT and FF hold
                 shift hold -222.8, output hold -100.8  -7.2 and -11.8 (2), shift hold -12.5 (2),
                                                        output hold met
clocks           port skew 83.1, slew 160.6 at TT       port skew met, slew 80.9 at TT on 8 pins
electrical       715 ns on 11,859 scan_en pins          0.378 ns on up to 73 data pins
equiv, lvs, drc  pass                                   pass, with the 22 gate copies
record           pass                                   fail: figures moved from pass 1's
===============  =====================================  ==========================================

The trunk report on the extracted final database read an insertion of
362.7 ps at SS and 241.3 ps at FF against 350, skew 63.3 and 55.3 ps
against 80, taps 26.2 ps apart against 15, port registers 25.5 ps apart
at SS and 19.9 ps at FF against 20, and a gated share of 95.2%. cxl_clk
and fab_clk reach their registers at 310.6 and 291.3 ps at SS
(``doc/trunk_report.rst``). Extraction read the tree 20 ps earlier than
global route did.

The project's own checks on the final database gave the following results:
scan shift of the final netlist 18 of 18 chains, and its broken chains
refused; reset simulation of the final netlist passed; floorplan checks
79 passed and 1 open (utilization). The trunk report's broken tree was no
longer refused on gated share, because its fault bypassed only the
original fetch gate, and the copies kept the share above 85%; the fault now
bypasses every gate of two regions and is refused (53.3%). The views
check could not read the Liberty models' bus pins, which the vector ports
brought; it now reads them, and passes on pass 3's views (23 of 23) and
refuses the broken copy. Both were rerun by hand on pass 3's build after
the fix. ``make signoff`` took 34 minutes from fill on.

7. Not run or open
==================

- The ECO round's finish, and the DRT-1231 remedy, are not shown: its
  detailed route was stopped by the out-of-memory killer.
- The sign-off was run with the stale pending rows. Run again on the
  same database with the settled list and ``--record``, it ended
  ``SIGNOFF OPEN`` with 23 checks passed and ir, slack, clocks,
  electrical and goals open (``runs/signoff.csv``).
- Static IR drop of 23.1% is not traced to its cause.
- Three attempts at a larger hold margin failed (section 3); the hold and
  setup misses are a few ps on three paths.
- The tap balance on extracted parasitics (26.2 ps) is not traced; the
  latest taps are those of the gate copies furthest from their trunk
  node.
- The ``duplicates`` tool lists the trunk net list read in both routing
  scripts and the slack table in three scripts; merging them changes
  stage inputs and waits for the next flow run.
