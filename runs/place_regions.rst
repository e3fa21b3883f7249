.. ==========================================================================
.. place_regions.rst   Region fences and channel limits in placement
.. ==========================================================================

=============================================
Run record: region fences and channel limits
=============================================

1. Runs
=======

The RTL at 32 entries (72,921 cells after synthesis, 13,184 flops) was
placed three times on the same floorplan (core 405.6 x 81.3 um, 54%
starting utilization). The first run held each unit to its region by an
odb region and group, as the floorplan derives them. The second left the
regions out. The third took the second's global placement and made the
channel limits soft before repair and legalization.

2. Region fences
================

With the fences, the timing-driven global placer diverged after its second
round of virtual repair and fell back to an early snapshot::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  379 overflow: 0.194 HPWL: 1642012822

A fifth of the cell area still overlapped, and detailed placement had not
finished after 40 minutes, when the run was stopped. Without the fences
the same placement converged at an overflow of 0.0987 in 423 iterations.
The placer in this OpenROAD also takes a region as a fence that no other
cell may enter, so the free cells (port buffers, reset synchronizers,
clock gates) had to be given a region, and repair buffers would have found
no legal place. ``flow/place.tcl`` therefore removes the regions before
global placement. They are still derived and reported by the floorplan,
and the units reach them by their pins and macros.

3. Channel limits
=================

Without fences, detailed placement failed::

    [INFO DPL-0034] Detailed placement failed on the following 1729 instances:
    [INFO DPL-0035]  u_stage.mem_wr_dat_data\[107\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

Global placement had put 1,961 and 1,977 cells into the two bank channels,
29% of their area against a limit of 50%. The legalizer takes a partial
blockage as a full one and could not move that many cells out within its
displacement limit. The limits now hold global placement only, and turn
soft before repair and legalization, so that they stay in the database.
The third run then legalized every cell (largest move 36.1 um).

4. Figures
==========

The following table gives the three runs at the slow corner, with ideal
clocks and parasitics estimated from placement.

=========================  ==========  ==========  ==========  =============
Run                        Overflow    Legalized   WNS (ps)    TNS (ns)
=========================  ==========  ==========  ==========  =============
Region fences              0.194       stopped     not timed   not timed
No fences                  0.099       failed      not timed   not timed
No fences, soft channels   0.099       yes         -278.7      -989.2
=========================  ==========  ==========  ==========  =============
