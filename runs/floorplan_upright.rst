.. ==========================================================================
.. floorplan_upright.rst   Floorplan with the upright descriptor store
.. ==========================================================================

================================================
Run record: floorplan with the upright store
================================================

1. Floorplan
============

The descriptor store (``fakeram_256x128``, 16.72 x 84.00 um) could not be
routed turned a quarter (``desc_store_trial.rst``), so it now stands
upright over the full height of the west region. It is mirrored (MY) so
that its pin edge faces east toward fetch, its pins lie on the M4 tracks
and it keeps a halo of 2 um. The strip keeps its 5:1 outline, so the store
sets the core height: 84.00 um of macro, up to one M4 track (0.048 um) of
lift onto the tracks and the 2 um halo to the north come to 86.05 um, which
is 319 rows (86.13 um). At 54% the height would have been 78.30 um. The
width is five times the height.

The store blocks M1 to M4 over the strip's height, so the AHB pins on the
west end reach ``pme_regs`` in a band of rows west of the store. The band
is one row segment that takes taps (14 um) plus two sites, because
``cut_rows`` removed a segment of 261 sites (14.094 um) beside the store
and kept one of 262 (14.148 um). At 18.0 um the scoreboard channel lost
its rows in the same way, so it is now 18.3 um wide and keeps rows of
14.256 um.

The outline of the placement run (section 4) is derived as follows
(``floorplan.rpt``).

=================================  =====================
Item                               Value
=================================  =====================
Synthesized cell area              8,383.2 um2
Macro area                         8,190.7 um2
Core                               430.650 x 86.130 um
Core area                          37,091.9 um2
Starting utilization               0.4468
Core height at 0.54                78.300 um
Register band                      14.148 um, 319 rows
``pme_regs`` in the band           263.8 um2, 0.217
=================================  =====================

Starting utilization is the synthesized cell area plus the macro area over
the core area, 16,573.9 um2 over 37,091.9 um2. It misses the 54% target and
``check_floorplan.py`` reports it as failing.

The macros stand as follows, in die coordinates (the core starts at
1.080 um). Every pin edge faces logic or a shared channel.

=============================  ======  =========  =========  =========  =========  ======
Macro                          Orient  x0 (um)    y0 (um)    x1 (um)    y1 (um)    Pins
=============================  ======  =========  =========  =========  =========  ======
Descriptor store               MY      17.228     1.104      33.948     85.104     east
Scoreboard 0                   MY      69.395     53.568     77.755     87.168     east
Scoreboard 1                   R0      96.055     53.568     104.415    87.168     west
Staging bank 0                 MY      254.730    1.104      287.980    47.904     east
Staging bank 1                 R0      307.980    1.104      341.230    47.904     west
Staging bank 2                 MY      345.230    1.104      378.480    47.904     east
Staging bank 3                 R0      398.480    1.104      431.730    47.904     west
=============================  ======  =========  =========  =========  =========  ======

The scoreboard pair still fits beside the store in the north part of the
west region. It is centred in the part of the region east of the store,
and the rows between the store's halo and the scoreboard's are 31.4 um
long. The staging banks stand flush with the south edge at the east end
in two mirrored pairs with channels of 20 um. Bank 0 is 38.3 um east of
the middle of the south edge, where ``eng_clk`` enters.

The region extents are derived from each region's synthesized cell area,
as before, so that each region's cells fill the same share of its free
area. The following table gives them, in core coordinates. Blocked area
is that of the macros, their halos and the scoreboard channel. The west
region holds the register band, the store and the scoreboard pair.

========  ========  ========  ============  ============  ===========  ======
Region    x0 (um)   x1 (um)   Area (um2)    Blocked       Cells (um2)  Util
========  ========  ========  ============  ============  ===========  ======
west      0.000     136.782   11,781.0      3,173.7       2,851.9      0.331
window    136.782   242.082   9,069.5       0.0           3,003.5      0.331
staging   242.082   430.650   16,241.4      8,637.6       2,516.7      0.331
========  ========  ========  ============  ============  ===========  ======

The macro grid of the upright store leaves one M5 strap at its pin edge
without vias to the M4 rails on VDD (109 PDN-0110 warnings, as in the
trial). ``check_power_grid`` still finds every supply shape connected.

2. Early sign-off
=================

Before this run ``make early`` failed ``sdc`` only, because the locked
limits give no ``[[timing.port]]`` for the clock and reset ports in
``func`` nor for the functional ports in ``shift``::

    fail driver/func: cxl_clk, cxl_rst_n, eng_clk and 3 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail input_delay/shift: ahb_haddr[0], ahb_haddr[1], ahb_haddr[2] and 333 more: no [[timing.port]] gives input_ns (the SDC has [0, 3] ns as written at SS)

``signoff/edgero_pme.toml`` now adds entries after its include. The clock
and reset ports take the driver that every input has (BUFx2_ASAP7_75t_R)
in both modes, and the resets keep their ``set_max_delay`` with no input
delay. In ``shift`` the memory, commit and AHB ports take the scan ports'
budget (0 to 3.0 ns both ways, BUFx2_ASAP7_75t_R, 10 fF). ``signoff
validate`` accepts the file, and the early run then passes every check
that it runs, both on the global placement and on the legal one::

    PASS  sdc          24 of 24 items passed, 81 s
    SIGNOFF PARTIAL edgero_pme (not signed off): 5 passed; not run: ...

3. CI flow
==========

``make flow-ci`` runs synthesis, scan replacement, floorplan, power grid
and taps, and global placement, which ``flow/global.tcl`` now does as a
stage of its own (``global/global.odb``). It then runs the early sign-off,
``check-floorplan`` and ``check-floorplan-fails`` on that database. Each
stage stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply. Every one of those
checks was made to fail once, on a scratch copy of the power grid
database::

    [ERROR FLW-0001] ...fault.sdc: Error: fault.sdc, 68 get_ports cmt_ready_renamed matches nothing
    [ERROR FLW-0002] check_setup is not clean
    [ERROR FLW-0006] macro u_stage.gen_bank\[1\].u_sram.u_macro overlaps u_stage.gen_bank\[0\].u_sram.u_macro
    [ERROR FLW-0009] 1 supply pins are unconnected

Global placement leaves cells in macro halos until legalization (528 in
one run), so the halo item of ``check_floorplan.py`` is judged on the legal
placement only, by ``make check-floorplan`` after ``make place``. Every
other item is judged on both. The cells of the global placement are off
their rows, so the global stage checks the grid without them
(``check_power_grid -floorplanning``). The full check runs after
legalization.

From an empty build folder with ``THREADS=8``, while other jobs shared the
machine, the target took 7 min 2 s of wall time. The stages took the
following times.

=================================  ==========
Step                               Time
=================================  ==========
Synthesis                          41 s
Scan replacement                   8 s
Floorplan                          7 s
Power grid and taps                51 s
Global placement                   4 min 7 s
Early sign-off                     63 s
Floorplan checks, good and bad     about 4 s
=================================  ==========

Every step passed except ``check-floorplan`` on the utilization item
(``starting 0.4479 against 0.54``), which stays failing until the miss is
listed in ``signoff/pending`` under ``check_floorplan.utilization``. The
script then prints it as open, and a listed item that passes fails.

4. Placement
============

``make place`` ran every stage with ``THREADS=8`` in 7 min 37 s. Synthesis
gave 63,963 cells (57,192 without buffers), of which 11,487 are flops, and
scan replacement swapped 11,449 of them. Global placement converged at an
overflow of 0.0997 after 413 iterations. ``repair_design`` found no net to
repair, and detailed placement moved no cell more than 37.7 um.
``check_floorplan.py`` passed 71 items on the result, with no cell in a
halo and all 81 cells on AHB ports west of the store, and failed the
utilization.

Timing is at the slow corner with ideal clocks and parasitics estimated
from placement. The following table compares this run with the last one
on the turned store (``place_24.rst``), which had other RTL.

=================================  ==============  ==============
Figure                             Turned store    Upright store
=================================  ==============  ==============
Core (um)                          389.4 x 78.0    430.7 x 86.1
Starting utilization               0.540           0.447
Setup WNS (ps)                     -232.6          -99.2
Setup TNS (ns)                     -27.9           -12.8
Hold WNS (ps)                      +11.6           +17.1
Global placement overflow          0.0999          0.0997
Cell area, placed (um2)            9,219.0         9,337.8
Tap area (um2)                     83.1            124.0
Utilization, placed                0.576           0.476
RVT, LVT, SLVT cells               86.2, 13.8, 0%  87.4, 12.6, 0%
=================================  ==============  ==============

Placed utilization counts cells, taps and macros over the core. SLVT
comes to 4 cells, against the limit of 32%.

The following table gives the worst setup path ending in each failing or
near unit (``worst_paths.rpt``). Depth counts the cells after the
startpoint.

==========  =========  ========  =====  ==================================================================
Unit        Slack ps   Failing   Depth  Start and end
==========  =========  ========  =====  ==================================================================
u_stage     -99.2      400       20     ``u_fetch.drd_addr[7]`` to ``u_stage.occupied_slots[7]``
u_window    -87.4      207       16     ``u_fetch.drd_addr[7]`` to ``u_window.entry_lines[0][12]``
u_fetch     -5.7       1         11     ``u_fetch._6519_`` to ``u_fetch.store.ram/wd_in[38]``
u_complete  +49.3      0         11     ``u_complete.retire_valid`` to ``u_complete.st_committed[30]``
==========  =========  ========  =====  ==================================================================

Every other unit, the clock gate enables and the ports meet setup with at
least 81 ps. The two worst paths start at the descriptor read address
register in fetch (``drd_addr``, placed at x = 110.8 um), whose bank queue
bits the window decodes, and end 41 um east in the window and 103 um east
in staging. The fetch path ends at a data input of the store.

5. RTL
======

The RTL changed while the runs were made. The repository was at commit
5e6298f, with ``rtl/pme_fetch.sv``, ``rtl/pme_stage.sv`` and
``rtl/pme_window.sv`` changed in the working tree. The placement run
synthesized these files::

    b86d43f2142ae0a2ba1343112318e1c7993736595e7bc3971ca585f6eb041b66  rtl/edgero_pme.sv
    a37aa900375b04b6678f46f8291cbe97f400c30460bdcd555af2772bdb6da424  rtl/pme_clock_gate.sv
    a0443e2f722e0fcff6342f946a8bbbd741be08f23c1b24a35cb12f193c3af6ef  rtl/pme_commit_cdc.sv
    6d20f72af016d8214cca2991a48cc8a3826a61011bc9959e3bbe81aa0afee3f4  rtl/pme_complete.sv
    bb2f35559f10d6fd21906035dff741ded1d8a53e7d3e66ffb5896fd109f1d442  rtl/pme_fetch.sv
    1917de653b650a78097d89c534924a8d721b083dc6b1ab05e0ba12d919e150cb  rtl/pme_regs.sv
    a8a47b30d729a84c8fbf4b60927cc8ef19cab14d48b45e5ca1286240cecd1b6d  rtl/pme_reset_sync.sv
    32de2fe96f4c65dd576ce8028f3746cd688ad4b28132306b4a032c890070a36a  rtl/pme_sram_desc.sv
    67ac627115fe64ce0cbd5b2a79fe06fc14940bf162d13d672390f04558adf5bb  rtl/pme_sram_score.sv
    00cb3587e614284da8f609714836efae1ff1a84865b7d600516a279beeaf0b0e  rtl/pme_sram_stage.sv
    5322d6c7ace7a498f29e203ae380b6421e07885f2f15dab44a87813f211c70a6  rtl/pme_stage.sv
    b9b4cd66e98667aa99019a25ae2f2668595a017ba15ff1934012d5a9419c5e30  rtl/pme_sync.sv
    ec79d6e37c59b945d5456fba3a0d58ad427efdef529ce92c5fc051e34f84b0cd  rtl/pme_window.sv

The timed CI run (section 3) read the same files except these two, and
gave 64,403 cells and a starting utilization of 0.4479::

    df9379f487825cab5f3f852a8feec6f92b84155a1eef1d4ae36f22cc844dbbe6  rtl/pme_fetch.sv
    9502286568f699739a8eaf2d303faa446373e38c952ecb6a13633c349efef126  rtl/pme_window.sv

6. Not checked
==============

No clock tree, routing or extraction was run, so the slack carries no
clock skew and no routed wire, and the upright store's pins were routed
only in the trial block. The SRAM views are typical only, so every path
through a macro is an estimate. The starting utilization misses its target
of 54%, and the band above the east banks still holds few cells
(``place.png``), so the staging region is wider than placement uses.
