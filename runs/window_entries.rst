.. ==========================================================================
.. window_entries.rst   Cell counts of the window sizes
.. ==========================================================================

=====================================
Run record: WINDOW_ENTRIES sizing
=====================================

1. Runs
=======

``WINDOW_ENTRIES`` is set once, to the value whose synthesized cell count
lies nearest 50,000. The RTL was synthesized at 24, 32, 40 and 48 entries
with ``flow/synth.tcl`` (slow corner, RVT and LVT, no adder map,
``abc -D 889``), the value being passed to the elaboration through
``WINDOW_ENTRIES`` in the environment, so that the RTL kept its own value.
All four runs read one snapshot of the RTL.

2. Results
==========

The counts are those of ``cells.rpt`` and ``stat.rpt`` in each build
folder. Buffers are the ``BUF*`` cells that ABC leaves. Placement removes
them and buffers the placed nets afresh.

==========  ========  ================  =======  ===========
Entries     Cells     Without buffers   Flops    Area (um2)
==========  ========  ================  =======  ===========
24          62,035    55,681            11,268   8,136.9
32          73,172    65,648            13,184   9,608.3
40          85,360    76,635            15,432   11,236.2
48          97,812    87,706            17,732   12,913.7
==========  ========  ================  =======  ===========

The units contribute as follows, in cells with the unit's instance prefix,
buffers included.

==========  ========  ========  ==========  ========  ======  ============
Entries     window    stage     complete    fetch     regs    commit_cdc
==========  ========  ========  ==========  ========  ======  ============
24          21,759    18,727    10,888      7,708     1,747   1,101
32          30,335    19,041    13,135      7,708     1,747   1,101
40          39,781    19,419    15,499      7,708     1,747   1,101
48          49,879    19,333    17,939      7,708     1,747   1,101
==========  ========  ========  ==========  ========  ======  ============

Each step of eight entries adds about 11,700 cells, of which the window
takes about 9,400 and completion about 2,300.

3. Outcome
==========

Every size lies above 50,000. The nearest is 24 entries, at 62,035 cells
(55,681 without buffers), which is 24% above the estimate. Staging (about
19,000 cells) and completion (10,900 at 24 entries) are each well above
what the plan assumed for them, and they do not shrink with the window, so
a smaller window alone cannot reach 50,000. An earlier sweep on the RTL of
an hour before gave 63,843 cells at 24 entries and the same ranking.

The RTL now sets 24 entries. Its first synthesis in the flow gave 62,620
cells (56,054 without buffers, 11,400 flops), the RTL having moved on
since the sweep.
