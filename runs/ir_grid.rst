.. ==========================================================================
.. ir_grid.rst   Power grid and feed points for the static drop limit
.. ==========================================================================

======================================
Run record: power grid and feed points
======================================

1. Starting point
=================

Sign-off's ir check on pass 3's final database (``runs/closure_pass.rst``)
read 23.07% of drop on VDD (161 mV at ``place12226``, (336.6, 49.95)) and
9.64% on VSS (67.4 mV at (80.6, 74.5)), against 3%, with each rail fed at
16 points: every second M9 strap at y = 22.05 and 66.15 um.

2. Causes
=========

The drop map of sign-off's ``VDD.voltage.csv`` was read by bins of 24 by
9 um.

- The rail at y = 49.95 um, the first row above the staging banks, stood
  at 0.538 V from x = 300 to 360 um. The core's M5 straps over the bank
  row began at y = 50.467 um: stopped at the macro grid's halo of 2 um
  (bank top 47.904 um), they could not reach that rail's via, so the rail
  ran on M1 and M2 alone about 86 um between the straps of the channels.
- Elsewhere the drop was 13 to 45 mV on VDD and 25 to 67 mV on VSS. The
  M9 straps (1.6 um at 28.8 um, 0.401 ohm a square in the kit's values)
  spread each feed's current over a sheet of about 7 ohm a square, and
  the M5 straps at 10.8 um and M7 straps at 21.6 um left long lengths of
  thin metal between the feeds and the rails.
- VSS was fed 14.4 um from VDD and 43.2 um from the next VDD point, so
  the scoreboard pair (x = 68 to 103 um) lay far from any VSS feed.

3. Trials
=========

``runs/ir_grid_trial.tcl`` rebuilds the supply straps of pass 3's final
database for a variant, sets each instance's power from sign-off's
``power/instances.tsv`` (97.3 mW), feeds the rail and runs
``analyze_power_grid`` with the kit's resistances as sign-off's ir
script gives them. It is a diagnostic, not the check: on pass 3's own
grid it reads 22.42% and 8.17%, where sign-off read 23.07% and 9.64%, so
its figures lie 3% and 15% below sign-off's. Each run took about a
minute on one thread.

Feeds: *pass 3* are pass 3's points. *Alternating* are 16 points a rail
27 um apart along both rows, VDD and VSS alternating along a row and
swapped between the rows, each moved to the nearest strap of its rail,
so each rail is fed every 54 um. A *pad* is a feed of 16 um on one strap,
given as three points 7 um apart along it.

The straps are given as pitch in um of each rail; widths are 0.12 um on
M5, 0.288 on M6, 0.544 on M7 and 1.6 on M8 and M9 unless stated. Halo is
where the core straps stop around a macro.

=======  =====  =====  =====  =====  =====  ====  ===========  =======  =======
Variant  M5     M6     M7     M8     M9     Halo  Feeds        VDD %    VSS %
=======  =====  =====  =====  =====  =====  ====  ===========  =======  =======
pass3    10.8   10.8   21.6   14.4   28.8   2.0   pass 3       22.42    8.17
halo1    10.8   10.8   21.6   14.4   28.8   1.0   pass 3       5.85     8.17
top72    10.8   10.8   21.6   7.2    7.2    1.0   pass 3       4.70     4.79
m5       5.4    10.8   21.6   7.2    7.2    1.0   pass 3       3.54     4.22
m7       10.8   10.8   10.8   7.2    7.2    1.0   pass 3       4.29     4.41
m5m7     5.4    10.8   10.8   7.2    7.2    1.0   pass 3       2.25     3.06
pad      10.8   10.8   21.6   7.2    7.2    1.0   pass 3, pad  4.35     3.99
X1       5.4    10.8   10.8   5.4    5.4    1.0   alternating  2.16     2.71
X2       5.4    5.4    10.8   5.4    5.4    1.0   alternating  1.58     2.46
X5       5.4    10.8   10.8   5.4    5.4    1.0   alternating  1.87     2.63
X6       5.4    10.8   10.8   7.2    7.2    1.0   alternating  2.35     3.03
X7       5.4    10.8   10.8   5.4    5.4    1.0   alt., pad    1.84     1.82
X8       5.4    5.4    10.8   5.4    5.4    1.0   alt., pad    1.35     1.56
=======  =====  =====  =====  =====  =====  ====  ===========  =======  =======

X5 has M6 straps of 0.544 um. X2 and X8 take twice the M6 straps of X1
and X7 for 0.25 to 0.6 points, and M6 carries signals and the trunk, so
they were not taken.

4. Outcome
==========

The flow takes X7 (commit 91820ff): M5 at 5.4 um, M7 at 10.8 um, M8 and
M9 at 5.4 um (they carry no signal), core straps 1 um from the macros, and
the alternating feed pads in ``[power] sources``, stated in the
integration notes, section 5. The diagnostic reads 1.84% and 1.82% for it
on pass 3's layout, about 2.1% at most by sign-off's reading. The M5 and
M7 straps take about 4% and 6% more of those layers' tracks; global route
of pass 4 judges whether that costs routability. Sign-off's figure on
pass 4's layout is in ``runs/runs.rst``.
