.. ==========================================================================
.. first_pass.rst   First full pass of edgero_pme to GDS and sign-off
.. ==========================================================================

=====================================
First full pass to GDS and sign-off
=====================================

1. Runs
=======

The first pass took the netlist of the frozen RTL (``runs/rtl_freeze.rst``)
through every stage to GDS and ran the full sign-off, in two runs.

==========  ================================================================
Run         What was run
==========  ================================================================
Pass 1      ``make signoff THREADS=8`` in a clean clone at f4cdb82, from an
            empty build folder. Synthesis through detailed routing ran
            there. The ECO round stopped on its repair (below); with the
            repair turned off (26480c1) the same build folder went on from
            the ECO round through fill, GDS, the views, ``signoff run`` and
            the project's own checks.
Pass 2      ``make signoff THREADS=8`` at f58bd21, on a copy of pass 1's
            build folder up to detailed routing, whose stages' content
            stamps matched, so that only the ECO round (now with repair),
            fill, GDS, views, sign-off and the own checks run again. Its
            ECO round stopped in detailed routing (section 9).
==========  ================================================================

Between the two stops of pass 1, the scripts of the route stage and of
flow/config.tcl were changed and changed back (26480c1), so that their
content equals what routing ran from; synthesis's stamp, which one
interrupted restart had rewritten, was restored by hand to the content of
its inputs, which had not changed. Nothing from a stage that ran with
other inputs was kept.

2. Runtime
==========

The stages of pass 1 took the following times on 8 threads, from the log
of ``make signoff`` and the files' times.

==============================================  ==========
Stage                                            Minutes
==============================================  ==========
synthesis to stitched placement                  12
trunk, regional trees, timing repair             11
global route (5.4) and detailed route (87.6)     93
ECO round, report only                           2
fill and GDS                                     2
views, one session a corner                      4
``signoff run``, both modes, three corners       23
trunk report, its bad case, scan shift and
its bad case, reset simulation, floorplan
checks                                           about 16
total, from a clean checkout                     about 160
==============================================  ==========

The ECO round with repair takes much longer: in pass 2 it ran 78 minutes
and stopped in its detailed route (section 9).

3. Clock trunk and regional trees
=================================

The trunk stage built the eng_clk trunk from a root beside the pin in the
middle of the south edge, on M6 and M7 under the rule
``trunk_double_spacing``, with 9 taps (a gated and an ungated tap per
region, and port taps). The tree stage built the regional trees below the
taps and padded the leaf groups. From ``cts/cts.rpt``, placement
estimates, clocks propagated:

::

    Leaf groups after balance (ps, late)
      spread of means              18.6
      pads added                    105

                                  SS setup      SS tns   SS hold  FF setup   FF hold
      after the trees               -180.6   -409922.9     -54.3     275.2     -40.6
      after setup repair               0.0         0.0     -54.3     275.2     -40.6
      after hold repair                0.1         0.0      16.5     275.2       5.0
      after detailed placement        -1.0        -1.5      -5.6     234.0     -34.7
      after the last hold repair      -1.1        -2.8      17.2     234.7       3.8

    Cells
      before repair                         69268
      added by hold repair                   2192
      tree buffers                           1419
      SL cells                               1618    2.3%

4. Routing
==========

From ``route/route.rpt``:

::

    Global route: total overflow 0 (M2 40.7%, M3 33.4%, M4 31.0%,
                  M5 11.2%, M6 21.0%, M7 1.7% used), 5.4 min
    Detailed route: violations 0, 87.6 min
    Signal wire length: 588,016 um (M2 103,921, M3 174,102, M4 158,030,
                        M5 54,811, M6 90,110, M7 7,041)
    Trunk wire off M6 and M7: 18.1 um (pin access at each cell)

No signal wire lies above M7. The layout picture is ``layout.png``
(``make layout-image``): routing on M2 to M7, the SRAMs in grey, and the
eng_clk trunk in red, from the root at the middle of the south edge west
along the strip at mid-height and east into the band above the banks.

5. ECO round
============

The round read the routed database, took its parasitics from an
extraction in a session of its own, and reported:

::

    Routed, extracted
      SS   setup wns   -112.4  tns    -4443.0  hold wns      6.6  tns        0.0 ps
      FF   setup wns    232.6  tns        0.0  hold wns    -26.9  tns    -1077.2 ps

Its repair stopped with RSZ-0074: a database read back after detailed
routing holds no global routes, and ``repair_timing`` builds the nets that
it changes from them. Pass 1 went on with the repair off. The round now
runs the global router once more (1.1 min) before the incremental session;
a trial on pass 1's routed database then took SS setup to 0.0 and FF hold
to +10.0 ps with 1,008 changed cells (changed nets estimated). Pass 2 runs
the round so.

6. Sign-off of pass 1
=====================

``signoff run`` of the final database, both modes, SS, TT and FF, in
23 minutes. Its verdict was ``SIGNOFF FAIL``: 10 checks passed, and 13
failed only because ``signoff/pending`` still listed them from before
routing ("nothing fails under the pending row: remove the row"):
placement, macros, grid, routing, antenna, drc, lvs, equiv, rtl,
structure, crossings, corners and parasitics. The items that did fail:

==========  ================================================================
Check       Items that failed in pass 1
==========  ================================================================
gatesim     the synthesized and final netlists have one escaped port per
            bit (synthesis runs ``splitnets -ports``), so the bench cannot
            be built on them
power, ir   the same, on the final netlist
slack       setup func SS -112.4 ps (217 endpoints, at the write-data port
            registers); hold func FF -26.9 ps (161 endpoints) and TT
            -3.7 ps (3); hold in shift -222.8 ps SS (into synchronizer
            first stages, which are not scan flops); output hold in shift
            -100.8 ps SS at ``cmt_data`` and ``scan_out[16]`` (101 ports)
electrical  slew on all 11,859 scan-enable pins, up to 715 ns: case
            analysis holds ``scan_en`` constant in every stage's
            constraints, so no stage buffered it
clocks      port skew 83.1 ps SS against 44.45 (51 of 683 port
            registers, at ``mem_wr_dat_data``); clock slew 160.6 ps at TT
            against 60 on 111 pins, at the same registers
record      ``runs/signoff.csv`` did not exist yet
==========  ================================================================

With the pending rows settled (2b2693d, the record row left out), the
same final database was signed off again with ``--record``, in 26 minutes
beside a CI run:

::

    SIGNOFF OPEN edgero_pme (not signed off): 22 passed; open: gatesim,
    power, ir, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every failing item lies under a row of ``signoff/pending``, and the run's
20 figures were written to ``runs/signoff.csv``.

DRC ran the deck on 80 of the die's 396 windows and passed; LVS traced the
GDS's metal and vias to the cells' pins (the kit has no LVS deck);
equivalence was proved with ``scan_en`` at 0.

7. Project's own checks on pass 1
=================================

Trunk report, on the extracted final database (``final/final_trunk.rpt``):

::

    region         sinks   SS latest   SS skew   FF latest   FF skew
    completion      2428       411.7      45.3       260.6      36.3
    fetch           1634       434.8      70.9       281.0      62.7
    staging         4160       476.4     117.8       329.6     123.0
    window          3267       416.8      42.7       266.7      37.9
    all            11489       476.4     117.8       329.6     123.0

                   count   SS latest SS spread   FF latest FF spread
    taps               9       142.5       8.7        89.2       5.4
    port regs        652       476.4     117.8       329.6     109.8

    Flops behind a regional gate: 10930 of 11480 (95.2%)

    FAIL insertion: 476.4, target 350.0 ps at most
    FAIL skew: 123.0, target 80.0 ps at most
    PASS taps: 8.7, target 15.0 ps apart at most
    FAIL port registers: 117.8, target 20.0 ps apart at most
    PASS gated share: 95.2, target 85.0 % at least

The broken tree of ``tests/cases/trunk_bad`` failed the report as
expected. The scan shift simulation of the final netlist passed
(``scan_shift: 11854 scan flops, 18 of 18 chains passed, 0 findings``),
and the broken chain failed as expected. The four-state reset simulation
of the final netlist, chains stitched, passed with no control output
unknown after reset. The floorplan and scan checks on the final database
gave 78 passed and 1 open (starting utilization 45.1% against 54%); among
them, signal routing lies on M2 to M7 and all 18 chains run from
``scan_in`` to ``scan_out`` within their clock domains.

8. Diagnosis
============

* The worst setup path (sign-off's ``timing/func/SS/setup.rpt``) runs
  from the drain's bank register ``u_stage.drain_data_bank[0]`` through a
  buffer of fanout 121 and an ``AO21x1`` that drives 30 fF at a 485 ps
  slew into the write-data port register ``mem_wr_dat_data[126]``, whose
  clock arrives 69 ps before the launching register's. The ECO round's
  repair resizes such drivers; in its trial 25 resized gates took the
  slack to 0.0 on estimates.
* The port-register spread and the clock slew sit on the write-data port
  registers (``mem_wr_dat_data``), which hang on the staging port leaf
  groups at the east end. On placement estimates the tree stage had the
  leaf-group means within 18.6 ps, and the widest group,
  ``staging_port_gated_2``, spread over 33.5 ps; extracted, the port
  registers spread by 117.8 ps at SS. The insertion, 476.4 ps at SS, is
  set by the latest leaf groups, whose own trees came to about 390 ps on
  estimates (``cts/cts.rpt``); the other groups are padded up to them. So
  the tree stage balances on estimates that read these trees short, and
  the latest groups' trees are too deep for the 350 ps budget. Both are
  the next pass's work, not done here.
* Hold in shift mode: the crossings into the synchronizers' first stages,
  which are timed in shift because all clocks are then ``scan_clk``, and
  the ``cmt_*`` and ``scan_out[16]`` outputs, launched on the ``cxl_clk``
  tree. The ECO round repairs hold in func only.
* The netlists' ports: synthesis keeps ports split per bit, which the
  project's scripts expect. Keeping vector ports through the flow is the
  next pass's work.

9. Pass 2: the ECO round with repair
====================================

Pass 2 runs the ECO round with its repair on (f58bd21) on pass 1's routed
database. Its report (``route/eco.rpt``):

::

    Global routes read, extracted parasitics
      SS   setup wns   -112.4  tns    -4443.0  hold wns      6.6  tns        0.0 ps
      FF   setup wns    232.6  tns        0.0  hold wns    -26.9  tns    -1077.2 ps
      global route for the repair               1.4 min
      changed cells                            1008
      rerouted nets                            2024
    Repaired, changed nets estimated
      SS   setup wns      0.0  tns        0.0  hold wns     28.8  tns        0.0 ps
      FF   setup wns    232.6  tns        0.0  hold wns     10.0  tns        0.0 ps

Its incremental detailed route ran its first iteration over the whole die
(about 45 minutes, 8,981 violations), its second (780), and stopped in its
third, 78 minutes after the round began:

::

    [ERROR DRT-1231] Pin u_fetch.landing_data\[2\]\[254\]$_DFFE_PP_/SI does not have access point

That pin's net was not among those that the repair touched. The remedy
that the sign-off tool's help on closing gives for this stop (section
"asap7, at 20,000 cells and more"), destroying the wires of such nets too
and routing again, is not built yet, so pass 2 has no final
database and no sign-off, and pass 1's stands.

The round's ``scan_en`` tree (298 leaf buffers of at most 82 scan flops,
15 middle buffers, a spine of 8 repeaters and a root at the port) met the
slew limit at every pin when checked alone on placement estimates. Inside
the incremental routing session ``insert_buffer`` crashed in the detailed
placer's legality check (``Opendp::pointOffMacro``); built ahead of it,
the round's global route left a net routed in part and the repair stopped
on it (RSZ-0074, twice). The tree is off (``scan_enable_tree`` in
``flow/eco.tcl``) until that is solved.
