.. ==========================================================================
.. place_24.rst   First placements at 24 window entries
.. ==========================================================================

==========================================
Run record: placement at 24 entries
==========================================

1. Runs
=======

``make place`` ran every stage from the RTL at ``WINDOW_ENTRIES`` 24:
synthesis, scan replacement, floorplan, power grid and taps, and
timing-driven placement with repair. Timing is at the slow corner with
ideal clocks (no tree is built yet) and parasitics estimated from
placement, with the derates and uncertainties of ``func.sdc``. The RTL
changed while the runs were made, and the flow was run twice on it. The
figures below are those of the later run, unless a table says otherwise.

2. Floorplan
============

Synthesis gave 62,259 cells (55,762 without buffers), of which 11,410 are
flops. Scan replacement swapped 11,372 of them for SDFH cells and kept the
32 first stages of the synchronizers. The floorplan then derived the
outline and regions as follows (``floorplan.rpt``).

=================================  =====================
Item                               Value
=================================  =====================
Synthesized cell area              8,218.0 um2
Macro area                         8,190.7 um2
Starting utilization               0.540
Core                               389.394 x 78.030 um
Width needed by the bank row       374.0 um
=================================  =====================

Each region's free area excludes its macros, halos and channels. The
boundaries give every region the same utilization, within the limit of
0.65.

========  ========  ========  ============  ============  ===========  ======
Region    x0 (um)   x1 (um)   Area (um2)    Blocked       Cells (um2)  Util
========  ========  ========  ============  ============  ===========  ======
west      0.000     120.366   9,392.2       2,988.4       2,803.3      0.438
window    120.366   205.740   6,661.7       0.0           2,913.7      0.437
staging   205.740   389.394   14,330.5      8,637.6       2,490.0      0.437
========  ========  ========  ============  ============  ===========  ======

The first bank stands 17.7 um east of the middle of the south edge. The
upright macros were moved by less than one M4 track, so that their pins
lie on the tracks.

3. Placement
============

Global placement converged at an overflow of 0.0999 after 418 iterations,
and every cell was legalized (largest move 37.3 um). ``check_floorplan.py``
passed all 68 of its items on the result. The figures are these.

=================================  =====================
Figure                             Value
=================================  =====================
Setup WNS                          -232.6 ps
Setup TNS                          -27.9 ns
Hold WNS                           +11.6 ps
Cell area, placed                  9,219.0 um2
Tap area                           83.1 um2
Utilization (cells, taps, macros)  0.576
RVT, LVT, SLVT cells               86.2%, 13.8%, 4 cells
=================================  =====================

4. Worst paths
==============

The following table gives the worst setup path ending in each unit
(``worst_paths.rpt``). Depth counts the cells after the startpoint.

==========  =========  ========  =====  ======================================================================
Unit        Slack ps   Failing   Depth  Start and end
==========  =========  ========  =====  ======================================================================
u_stage     -232.6     141       20     ``u_stage._14802_`` to ``u_stage.candidate_pick[0][27]``
u_fetch     -124.7     22        23     ``u_regs.cfg_ring_base[1]`` to ``u_fetch.drd_addr[44]``
u_window    -30.8      238       12     ``u_fetch.cand_descriptor[69]`` to ``u_window.entry_wait[1][24]``
u_complete  +21.6      0         10     ``u_window.free_select[3]`` to ``u_complete.entry_record[12][34]``
==========  =========  ========  =====  ======================================================================

Every other unit, the clock gate enables and the ports meet setup with at
least 55 ps. The failing paths are logic depth in the RTL. In staging, the
drain pick runs through a chain of four AND5 and three AND3 or AND4 gates
in series, a linear priority search. In fetch, the descriptor address adds
the ring index to the base under the ring-size mask. In the window, the
candidate's descriptor fields pass the hazard compare into the wait mask.
These need a pipeline stage or a shallower form, which placement alone
cannot give. The startpoint ``u_stage._14802_`` is one of five flops (four
in staging, one in fetch) whose RTL name synthesis did not keep, probably
state registers that the FSM pass recoded.

The RTL changed between the two runs. The following table compares them.

==============================  ===========  ===========
Figure                          First run    Later run
==============================  ===========  ===========
Cells after synthesis           62,221       62,259
Setup WNS (ps)                  -215.4       -232.6
Setup TNS (ns)                  -272.0       -27.9
Failing endpoints               5,001        401
u_stage WNS (ps)                -215.4       -232.6
u_complete WNS (ps)             -133.9       +21.6
u_fetch WNS (ps)                -126.7       -124.7
u_window WNS (ps)               -91.8        -30.8
Hold WNS (ps)                   +12.9        +11.6
==============================  ===========  ===========

5. Not checked
==============

No clock tree, routing or extraction was run, so the slack carries no
clock skew and no routed wire. The descriptor store is turned as planned,
and its pins will stop detailed routing (``desc_store_trial.rst``). The
early sign-off run on the placed database passed lock, taps, constraints
and exceptions, and failed ``sdc`` only where the locked limits have no
``[[timing.port]]`` entry: the clock and reset drivers in ``func``, and
every functional port in ``shift``.

Sign-off's crossing and structure checks read the final layout, which does
not exist yet. Run once from a scratch copy of the configuration that
named the placed database instead, crossings passed 11 of 11 items after
one entry was widened: synthesis keeps one register for the top bit of the
lost count and of its Gray code, so ``u_commit_cdc.lost_count[15]`` is
now listed beside ``u_commit_cdc.lost_gray``. Structure then failed only
on the 18 scan inputs that nothing reads and the 18 scan outputs that are
tied low, both of which the chain stitching will rewire.

The band above the east pair of banks holds almost no cells, while the
window and the west region are full to their edges (``place.png``). The
staging region's extent is thus not what placement uses, and the outline
may be longer than the design needs.
