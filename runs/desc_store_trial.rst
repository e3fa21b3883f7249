.. ==========================================================================
.. desc_store_trial.rst   Trial of the turned descriptor store
.. ==========================================================================

==========================================
Run record: descriptor store trial
==========================================

1. Purpose
==========

The descriptor store (``fakeram_256x128``, 16.72 x 84.00 um) is taller than
the strip, so the plan turns it a quarter and lays it along the south edge
with its pins facing north. Before the floorplan depends on that, a trial
block proves three things: the store's pins route, its supply pins reach
the grid, and the layout at its edge is clean in the platform's DRC deck.

2. Trial block
==============

``runs/desc_store_trial.tcl`` builds a block of 100 x 45 um with the store
in its south-west corner (R270, as ``flow/floorplan.tcl`` places it), a
flop driving each of its 138 inputs and a flop on each of its 128 outputs.
``flow/pdn.tcl`` then builds the design's own grid and taps on it. The
route step places the flops and runs ``global_route`` and
``detailed_route`` on every net. ``runs/desc_store_trial.py`` streams the
result with the platform's KLayout technology and cell GDS, and clips a
window around the store for ``asap7.lydrc``. The commands were these, from
the repository's root::

    TRIAL_STEP=floorplan BUILD_DIR=build/flow/trial openroad -exit runs/desc_store_trial.tcl
    BUILD_DIR=build/flow/trial openroad -exit flow/pdn.tcl
    TRIAL_STEP=route BUILD_DIR=build/flow/trial openroad -exit runs/desc_store_trial.tcl
    klayout -b -r runs/desc_store_trial.py -rd def=build/flow/trial/route.def \
        -rd gds=build/flow/trial/window.gds -rd window="0 0 95 30"
    taskset -c 0-3 klayout -b -r $PLATFORM/drc/asap7.lydrc \
        -rd in_gds=$PWD/build/flow/trial/window.gds -rd report_file=$PWD/build/flow/trial/window_drc.lyrdb

``STORE_ORIENT``, ``STORE_X``, ``STORE_Y`` and ``STORE_LEF`` set the
variants below. The deck asks for 8 threads, so it is held to 4 cores.
The report path must be absolute, or the deck writes it beside the GDS.

3. Results
==========

The supply pins reach the grid. The M6 straps of the turned macro's grid
cross its north-south M4 rails, and ``check_power_grid`` finds every shape
of VDD and VSS connected, with no unconnected instance::

    [INFO PDN-0001] Inserting grid: macro_turned - store
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The pins do not route. Global routing completes, but the detailed router
finds no access point on any pin and stops::

    [WARNING DRT-0418] Term store/rd_out[0] has no pins on routing grid
    [ERROR DRT-0073] No access point for store/rd_out[0] (fakeram_256x128).

Turned, each 24 x 24 nm M4 pin lies on the north edge, where M4 can only
leave it north against its horizontal direction, and a VIA45 needs M4
beyond the pin inside the macro's M4 obstruction. Moving the store so that
the pins sit on the M5 and M4 tracks removed the DRT-0418 warnings but not
the error. A run-time copy of the LEF with the M4 obstruction pulled back
0.2 um from the pin edge did not help either.

The same block with the store upright (MY, pins east) was routed for
comparison. With the pins off the M4 tracks (store at y = 1.080 um) the
router stopped on 11 nets at the pin edge (DRT-0255, no path). With the
store moved up by 24 nm, so that every pin centre lies on an M4 track, the
route finished with no violation and every store pin wired.

The following table gives each variant.

======================================  ==========  =========================
Variant                                 Supply      Detailed route
======================================  ==========  =========================
R270 at (1.080, 1.080)                  connected   DRT-0073, no access point
R270, pins on M5 tracks                 connected   DRT-0073
R270, pins on M5 and M4 tracks          connected   DRT-0073
R270, on tracks, M4 obstruction cut     connected   DRT-0073
MY at (1.104, 1.080), pins off track    connected   DRT-0255 on 11 nets
MY at (1.104, 1.104), pins on track     connected   0 violations
======================================  ==========  =========================

The DRC deck was run on a window of 95 x 30 um around the turned store
(grid and placed cells, no signal wires, since the route stopped) and on a
window of 30 x 90 um around the routed upright store. Both windows show
the grid's via classes: V7.M8.AUX.2 (147 and 182 markers) and V6.M7.AUX.2
(28 and 42), with a few V4.M5 and V5.M6 markers. Cell layers cut by the
window edge give a few FEOL markers. Only the turned store shows M4.W.3
(2 markers), and only the routed upright one V7.W.1 (7), V1.S.4 (2) and
LIG.S.4-5 (2). The markers are reported in via and cell coordinates, so
they were not yet traced to single shapes.

4. Outcome
==========

The turned store is not routable with the kit's abstract, so the trial
fails its first aim. The store therefore stands upright (MY), as a
full-height macro in the west region with its pin edge facing east toward
fetch, its pins on the M4 tracks and a halo of 2 um. The strip keeps its
5:1 outline, so the core height now follows from the store, and the
starting utilization falls below 54% (``floorplan_upright.rst``). Every macro
is moved onto the M4 tracks by ``flow/floorplan.tcl``. The grid of the
turned store has left ``flow/pdn.tcl`` with this decision, so the R270
variants above can no longer be rebuilt from the current flow.

The upright store's macro grid leaves one M5 strap at the pin edge without
vias to the M4 rails on VDD (109 PDN-0110 warnings, in the trial and in the
design alike). Every supply shape is still connected.

The grid's V6 and V7 via classes are not yet judged against a stock
block's, which the sign-off DRC takes as the bar.
