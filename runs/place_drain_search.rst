.. ==========================================================================
.. place_drain_search.rst   Drain search and hazard compare runs
.. ==========================================================================

==================================================
Run record: drain search start and hazard compare
==================================================

1. Starting point
=================

The committed RTL was placed again (``make place``, 4 threads, 10 min 24 s)
and gave the figures of the last placement record::

    setup wns             -77.2 ps
    setup tns           -4754.1 ps
    hold wns               17.1 ps
    u_stage   -77.2   52  13  u_stage.last_row[0][4] -> u_stage.candidate_pick[0][27]
    u_window  -31.9  240  14  u_fetch.cand_descriptor[52] -> u_window.entry_wait[0][37]

Both paths are ripple chains. In the drain search, eight AND5x1 cells in
series (70 to 76 ps each) form the "no lower group requests" term of the
64-bit round-robin search, after the 5-bit compare with ``last_row``::

    4    3.3   60.3   99.0   99.0 v u_stage.last_row[0][4]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
    4    2.5   53.0   45.4  144.5 ^ u_stage._13205_/Y (NAND2x1_ASAP7_75t_R)
    1    0.8   19.3   46.6  191.1 ^ u_stage._13217_/Y (OR5x1_ASAP7_75t_R)
    2    1.6   36.1   70.5  261.6 ^ u_stage._13218_/Y (AND5x1_ASAP7_75t_R)
    ...  seven more AND5x1 in series
    1    0.6   19.3   40.0  897.2 ^ u_stage._13255_/Y (AO32x1_ASAP7_75t_R)

The same chain limits the request side of the search, from
``slot_credit`` at -41.9 ps and ``landed_beat0`` at -34.1 ps, so removing
the compare alone would not reach the bar. In the window, the 40-bit
equality is four OR5x1 in series, and each entry's match then drives the
row of ``entry_wait`` that every entry may be admitted to (a BUFx2 with 7
loads and an AO21 ahead of the endpoint).

ABC maps each unit against ``-D 889``, but it times only the logic between
registers. It reports 865.6 ps for the worst path of ``pme_stage``, so it
chose the smallest mapping that fits the whole period, and the clock to
QN (83 to 99 ps), setup (35 to 42 ps) and uncertainty (27 ps) come on top.

2. First change
===============

Three RTL changes were made together:

* ``last_row`` became a 32-bit mask ``row_above`` per bank, loaded on a
  pick from a mask of the rows after that bank's candidate, formed from the
  candidate register with a log-depth prefix OR ahead of the bank choice.
* The round robin runs two 32-bit lowest-set-bit searches side by side
  (rows above the last pick, and all rows) and takes the first when it
  finds a row, in place of one 64-bit search over both copies.
* The window registers the match vector of an admitted page
  (``admit_match``) and the admitted entry (``admit_select``). The vector is
  copied into ``entry_wait`` one cycle later, and the pick reads the
  register in that cycle. The compare and the block bit are still formed
  in the admission cycle, and the next candidate is still compared with the
  entry written in the cycle before.

ABC then reported 773.2 ps for ``pme_stage`` and 553.8 ps for
``pme_window``. Detailed placement stopped on one flop that global
placement had left over staging bank 1, at x = 331.7 um, y = 4.7 um::

    [INFO DPL-0035]  u_stage.mem_wr_dat_data\[122\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

``flow/place.tcl`` now calls ``detailed_placement -max_displacement {54 27}``
(the default search is 500 sites and 100 rows). The global placement of
the earlier mask run (-285.0 ps) also left 173 cells over macros, and the
default search legalized them. Timing with the wider search::

    setup wns            -116.6 ps
    u_stage  -116.6  238  15  u_stage.candidate_pick[0][26] -> u_stage.row_above[0][30]
    u_window   28.9    0  11  u_window.pick_select[2] -> u_window.credit_level[12][1]

The search from ``slot_credit`` improved to -33.1 ps and the hazard compare
to +32.7 ps. ABC, however, merged the prefix OR of the new mask with the
pick's load enable, and four AND5x1 in series followed ``pick_fire``::

    2    8.2   23.8   31.0  594.3 ^ place9936/Y (BUFx6f_ASAP7_75t_L)
    2    1.9   42.9   74.8  669.1 ^ u_stage._11940_/Y (AND5x1_ASAP7_75t_R)
    2    3.1   59.8   84.8  753.9 ^ u_stage._11941_/Y (AND5x1_ASAP7_75t_R)
    4    4.0   73.3   94.2  848.1 ^ u_stage._11942_/Y (AND5x1_ASAP7_75t_R)
    1    1.2   33.4   77.7  925.8 ^ u_stage._13021_/Y (AND5x1_ASAP7_75t_R)

3. Second change
================

The rows after the lowest set bit of a vector are its prefix OR shifted up
by one row, so the mask does not need the one-hot pick. The search now forms
it from the same request vector as the pick and registers it with the
candidate (``candidate_after``). On a pick, the chosen bank's
``row_above`` loads that register through its enable alone. The search
logic grows by a prefix OR beside each lowest-set-bit search::

    setup wns             -19.5 ps
    setup tns             -95.8 ps
    hold wns               11.9 ps
    u_fetch   -19.5   5  12  u_fetch._6519_ -> u_fetch.store.ram/wd_in[4]
    u_stage    -7.7   9  16  u_stage.bank_exhausted[0][125] -> u_stage.landed_beat0[15]
    u_window   19.8   0  11  u_window.pick_select[9] -> u_window.credit_level[5][0]

The worst slack by start register in the same database was:
``slot_credit`` +20.0 ps, ``landed_beat0`` +25.6 ps, ``row_above``
+32.1 ps, ``candidate_after`` +49.6 ps and the hazard compare
(``cand_descriptor`` to ``admit_match``) +38.3 ps. The worst path is a fetch
path that no change touched. A select register drives about 100 loads through
BUFx5 and BUFx10, and the write data then crosses to the descriptor store's
pins (+25.3 ps in the starting run). The stage path at -7.7 ps is the pick
through the exhausted-slot mask to ``drain_clear``, behind a BUFx2 with 18
loads (+21.5 ps in the starting run). Without the wider detailed placement
search, this run stopped on the same flop with DPL-0036, so no figures
without the ``place.tcl`` change exist.

4. Synthesis target
===================

One run took the flop's clock to QN (99 ps), its setup (42 ps) and the
setup uncertainty (27 ps) off the ABC target (``abc -D 721``), with the RTL
of the second change. ABC then reported 703.7 ps for ``pme_stage`` and kept
its mapping (an ABC area of 1,377.56 in both runs), so only the sizing of a few
cells in ``pme_stage`` and ``pme_regs`` changed. The cell count stayed at
65,249 and the synthesized area rose by 0.03 um2::

    setup wns               2.9 ps
    setup tns               0.0 ps
    hold wns               16.7 ps
    u_stage     2.9   0  13  u_stage.bank_exhausted[0][120] -> u_stage.row_above[2][20]
    u_window    5.1   0  10  u_fetch.cand_descriptor[40] -> u_window.admit_match[8]
    u_fetch     6.6   0  12  u_fetch._6519_ -> u_fetch.write_pointer[7]

The worst fetch path gained 26 ps with fetch logic that was mapped
identically, so most of the difference from the second run is placement
variation and not the target. The target is kept all the same, because
it is the period that ABC can actually spend.

5. Figures
==========

The following table gives each run at the slow corner with ideal clocks and
parasitics estimated from placement (``make place``, 4 threads). Cells and
flops are counted after synthesis.

=======================  ========  ========  =========  ======  ======  =========  ===========
Run                      WNS (ps)  TNS (ns)  Hold (ps)  Cells   Flops   Cell area  page_cycles
=======================  ========  ========  =========  ======  ======  =========  ===========
Starting point           -77.2     -4.75     +17.1      63,840  11,616  9,227.6    128
Mask behind candidate    -116.6    -6.01     +12.2      65,240  11,768  9,418.5    not run
Mask from the search     -19.5     -0.10     +11.9      65,249  11,888  9,400.7    128
Same, ABC at 721 ps      +2.9      0.00      +16.7      65,249  11,888  9,407.9    128
=======================  ========  ========  =========  ======  ======  =========  ===========

Cell area is in um2. The bench figures of the last run equal the starting
ones: tier swaps 152.9, chains 135.6 and hot destinations 124.9 cycles a
page. The following table gives the sign-off groups run on the final RTL.

======================================================  ====================================
Command                                                 Result
======================================================  ====================================
``--only design,bench``                                 14 of 14 and 17 of 17 passed
``--only mutants``                                      28 of 30 and 17 of 20 killed
======================================================  ====================================

Each changed unit was also simulated against its committed version in
Verilator with random inputs, every output compared in every cycle:
``pme_stage`` for 1,000,000 cycles (212,829 writes) and ``pme_window`` for
1,000,000 cycles (38,916 admissions, 140,150 issues), with no mismatch. The
comparison was seen to fail on a mask without the one-row shift (158,523
mismatching cycles) and on a pick that ignores the registered match
(222,600). These comparison testbenches were scratch files and are not in the
repository.

6. Open items
=============

* The fetch path to the descriptor store's write data moved between +25.3,
  -19.5 and +6.6 ps with placement alone, so the second run's slack can
  vary by about 25 ps from run to run.
* Hold fell from +17.1 to +11.9 ps on the read credit port
  (``mem_rd_crd_queue[1]`` to ``u_window.credit_return_queue[1]``), which is
  a port-to-register path that placement alone moves.
* Not run: clock tree, routing, extraction, the fast corner and the other
  sign-off groups.

7. Stitched chains
==================

The mask from the search, the ABC target of 721 ps and the chains
stitched after global placement were then placed together (``make
place``, 4 threads). The scan input of each flop adds a load to its
neighbour's output, which costs the worst paths a few ps::

    setup wns              -4.6 ps
    setup tns              -4.6 ps
    hold wns               17.0 ps
    u_window   -4.6   1  13  u_fetch.drd_addr[6] -> u_window.mem_rd_req_addr[23]
    u_stage     4.3   0  15  u_stage.candidate_pick[1][5] -> u_stage.drain_entry[4]
    u_fetch    15.0   0  14  u_fetch._6519_ -> u_fetch.store.ram/wd_in[102]

This run has 65,148 cells after synthesis (58,205 without buffers), 11,892
flops and 9,407.7 um2 of placed cells, 4 of them SLVT. The bench and the
mutants on this RTL gave the figures of section 5 (bench 17 of 17,
mutants 2 of 2 items, coverage 3 of 3 items).
