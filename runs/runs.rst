.. ==========================================================================
.. runs.rst   Flow runs of edgero_pme
.. ==========================================================================

=================
Flow runs
=================

Every run is listed below, with the stage that it reached. Timing is
setup at the slow corner: with ideal clocks after placement, with the
clock trees propagated on placement estimates after the tree stage, and on
extracted parasitics after routing. Hold is the worst hold slack at the
slow corner after placement, and the worse of both corners later.
Overflow is that of global placement before routing and of global routing
after it; DRC is the detailed router's count for routed runs. A dash
stands for a figure that the run did not reach.

===========================  ==============  ========  ========  =========  ========  ===  ============  ======================
Run                          Stage           WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)    Record
===========================  ==============  ========  ========  =========  ========  ===  ============  ======================
Sizing, 24 to 48 entries     synthesis       -         -         -          -         -    8,137-12,914  window_entries.rst
Store trial, turned          global route    -         -         -          -         217  -             desc_store_trial.rst
Store trial, upright         detailed route  -         -         -          -         248  -             desc_store_trial.rst
32 entries, region fences    global place    -         -         -          0.194     -    -             place_regions.rst
32 entries, no fences        global place    -         -         -          0.099     -    -             place_regions.rst
32 entries, soft channels    placement       -278.7    -989.2    +18.9      0.099     -    -             place_regions.rst
24 entries                   placement       -215.4    -272.0    +12.9      0.0997    -    9,246.7       place_24.rst
24 entries, later RTL        placement       -232.6    -27.9     +11.6      0.0999    -    9,219.0       place_24.rst
Upright store, CI flow       global place    -         -         -          0.0987    -    -             floorplan_upright.rst
Upright store                placement       -99.2     -12.8     +17.1      0.0997    -    9,337.8       floorplan_upright.rst
Issue pauses for descriptor  placement       -96.6     -5.6      +17.3      < 0.1     -    -             place_late.rst
Slot offer without mask      placement       -105.9    -12.7     +19.3      < 0.1     -    9,223.8       place_late.rst
Drain mask in pick stage     placement       -137.6    -34.7     +16.6      < 0.1     -    -             place_late.rst
Exhausted slots registered   placement       -77.2     -4.8      +17.1      < 0.1     -    9,227.6       place_late.rst
Mask of rows above           placement       -285.0    -24.8     +19.2      < 0.1     -    -             place_late.rst
Mask behind candidate        placement       -116.6    -6.0      +12.2      -         -    -             place_drain_search.rst
Mask from the search         placement       -19.5     -0.1      +11.9      -         -    -             place_drain_search.rst
Same, ABC at 721 ps          placement       +2.9      0.0       +16.7      -         -    -             place_drain_search.rst
Stitched chains              placement       -4.6      -0.005    +17.0      0.099     -    9,407.7       place_drain_search.rst
First pass                   tree stage      -1.1      -0.003    +3.8       -         -    -             first_pass.rst
First pass                   detailed route  -112.4    -4.443    -26.9      0         0    9,961.2       first_pass.rst
Pass 2, ECO repair           ECO, estimated  0.0       0.0       +10.0      -         -    -             first_pass.rst
Pass 3                       tree stage      +1.4      0.0       +4.9       -         -    -             closure_pass.rst
Pass 3, hold 25 ps           tree stage      -         -         -          -         -    -             closure_pass.rst
Pass 3                       global route    +10.2     0.0       +5.0       0         -    -             closure_pass.rst
Pass 3                       detailed route  -4.1      -0.004    -11.8      0         0    10,175.5      closure_pass.rst
Pass 3, ECO repair           ECO, estimated  +3.1      0.0       +10.0      -         -    -             closure_pass.rst
Pass 3, grid trials          IR diagnostic   -         -         -          -         -    -             ir_grid.rst
Pass 4                       tree stage      +0.9      0.0       +4.9       -         -    -             release_1_0.rst
Pass 4                       global route    +10.3     0.0       +5.1       0         -    -             release_1_0.rst
Pass 4                       detailed route  -8.9      -0.009    -7.3       0         0    -             release_1_0.rst
Pass 4, ECO repair           ECO, estimated  +0.7      0.0       +10.0      -         -    -             release_1_0.rst
Release 1.0 (pass 4)         sign-off        +0.5      0.0       -2.5       0         0    10,067.8      release_1_0.rst
Pass 4, ECO round 1          ECO, estimated  +0.7      0.0       +10.0      -         -    -             release_1_1.rst
Pass 4, ECO round 1          ECO, extracted  +0.5      0.0       -1.8       -         0    -             release_1_1.rst
Pass 4, ECO round 2          ECO, estimated  +0.5      0.0       +10.0      -         -    -             release_1_1.rst
Pass 4, ECO round 2          ECO, extracted  +0.7      0.0       +8.7       -         0    -             release_1_1.rst
Release 1.1 (pass 4, ECO)    sign-off        +0.7      0.0       +8.5       0         0    10,071        release_1_1.rst
Pin buffers at the outputs   ECO, estimated  +0.7      0.0       +10.0      -         -    -             release_1_2.rst
Store clock, as built        final, partly   -5.0      -         +8.0       -         -    -             release_1_2.rst
Store clock on parent net    final, partly   -22.5     -         +7.6       -         -    -             release_1_2.rst
ECO stage rebuilt by make    ECO, extracted  +0.7      0.0       +8.7       -         0    -             release_1_2.rst
Release 1.2 (1.1's layout)   sign-off        +0.7      0.0       +8.5       0         0    10,071        release_1_2.rst
Release 1.3, tree 1          placement       -22.6     -0.397    +16.4      0.099     -    9,548.7       release_1_3.rst
Release 1.3, tree 1          tree stage      -0.1      -0.000    +5.0       -         -    -             release_1_3.rst
Release 1.3, tree 1          global route    +10.1     0.0       +2.1       0         -    -             release_1_3.rst
Release 1.3, tree 2          tree stage      +0.7      0.0       +4.9       -         -    -             release_1_3.rst
Release 1.3, tree 2          global route    +10.1     0.0       +5.0       0         -    -             release_1_3.rst
Release 1.3, tree 3          tree, stopped   -         -         -          -         -    -             release_1_3.rst
Release 1.3, tree 4          tree stage      +0.7      0.0       +4.9       -         -    -             release_1_3.rst
Release 1.3, tree 4          global route    +10.2     0.0       +5.0       0         -    -             release_1_3.rst
Release 1.3, tree 4          route, stopped  -         -         -          -         -    -             release_1_3.rst
Release 1.3, port buffers    placement       -15.8     -0.898    +19.4      0.0998    -    9,539.1       release_1_3.rst
Release 1.3, port buffers    tree stage      +0.3      0.0       +5.0       -         -    -             release_1_3.rst
Release 1.3, port buffers    global route    +10.1     0.0       +5.0       0         -    -             release_1_3.rst
Release 1.3, port buffers    route, stopped  -         -         -          -         -    -             release_1_3.rst
Release 1.3, reproduction    global route    +10.1     0.0       +5.0       0         -    -             release_1_3.rst
Release 1.3, release build   detailed route  -7.5      -0.034    -0.9       -         -    -             release_1_3.rst
Release 1.3, release build   ECO 1, FLW 84   -         -         -          -         -    -             release_1_3.rst
Release 1.3, release build   ECO 1, stopped  -         -         -          -         -    -             release_1_3.rst
Mend build, first start      placement       -57.7     -0.507    +16.6      -         -    -             release_1_3.rst
Mend build                   placement       -4.2      -0.008    +17.6      0.0998    -    9,552.8       release_1_3.rst
Mend build                   tree stage      +0.2      0.0       +5.0       -         -    -             release_1_3.rst
Mend build                   global route    +24.3     0.0       +10.1      0         -    -             release_1_3.rst
Mend build                   route, stopped  -         -         -          -         -    -             release_1_3.rst
Mend build                   detailed route  +7.1      0.0       +1.5       0         0    -             release_1_3.rst
Release 1.3 (mend build)     sign-off        +7.1      0.0       +1.4       0         0    10,098.7      release_1_3.rst
===========================  ==============  ========  ========  =========  ========  ===  ============  ======================

The ECO rows of release 1.1 read the constraints after the extracted
parasitics, as sign-off does (``runs/release_1_1.rst``, section 2.1); the
rows of release 1.0 and earlier read them before, and saw up to 7 ps more
hold at FF on the port paths of eng_clk: with sign-off's reference, pass
4's routed database reads -14.5 ps of hold at FF, not -7.3.

The two store clock rows time release 1.1's final database on its
extracted parasitics, with the store's leaf net and its parent net
estimated from placement; their TNS was not read.

DRC counts are markers of the platform deck in a window around the
descriptor store for the store trials. Area is the synthesized cell area
for the sizing runs, the placed cell area for placement runs, and
sign-off's cell area for routed runs.

``layout.png`` shows the routed layout of release 1.3 (the mend build): routing on M2 to M7 in
solid colours, the SRAMs in grey and the eng_clk trunk with its tap
branches in red (``make layout-image``, ``flow/layout_image.py``).

``layout_1_3_routed.png`` shows release 1.3's release build after
detailed routing, before its ECO rounds, drawn the same way by
``flow/layout_image.py`` from a DEF that OpenROAD's ``write_def`` wrote
from ``route/route.odb`` (``make layout-image`` draws only the final
database).

``place.png`` shows the placement with the upright store: the register
band and the descriptor store at the west end, the scoreboard pair at the
north of the west region, and the four staging banks with their two
channels at the east end. The region extents are marked above the strip,
and the shading gives the cell area over each bin of 5.4 um.
