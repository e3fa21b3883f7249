.. ==========================================================================
.. clock_depth.rst   Where the eng_clk insertion of pass 1 goes
.. ==========================================================================

======================================
Run record: eng_clk insertion depth
======================================

1. Measurement
==============

The eng_clk network of pass 1 was traced stage by stage in OpenROAD at SS
only, with the SS Liberty of the three placed flavours, the macro views,
the functional constraints with clocks propagated, and late rising
arrivals under the SDC derates. Two databases were read:

* the pass 1 tree stage database, with placement estimates as the tree
  stage takes them (tree wires as M5, trunk and spine nets as M6 and M7)
* the pass 1 final database, with the sign-off extraction at SS

The final database gives the latest sink at 476.4 ps
(``u_stage.mem_wr_dat_data[136]``) and a write-data register spread of
117.8 ps, the same figures as the trunk report in "First full pass to GDS
and sign-off" (section 7), so both sessions see the network that sign-off
saw. Routed lengths by layer were taken from the final DEF. A further
session repeated the tree stage's builder call on the trunk database and
recorded where the builder placed its buffers before legalization. The
scripts are kept in ``/var/cache/edgero-pme/depth/``, outside the
repository.

Note that the tree stage database holds the trees after timing repair and
detailed placement. Its estimates are therefore later than the balance
table of the tree stage report, which was taken before legalization.

2. Stage arrivals
=================

The following table gives the arrival at the output of each stage, in ps
at SS. Path A is the latest register of ``staging_port_gated_2``, which is
also the latest write-data port register and the latest sink of the block.
Path B ends at ``u_fetch.skid_data[0][252]`` in ``fetch_gated_2`` and
path C at ``u_stage.channel_data[205]`` in ``staging_gated_2``. Path D is
the earliest write-data register (bit 114 on estimates, bit 129
extracted, on the same leaf net), which shares path A down to the leaf
pad.

======================  =====  =====  =====  =====  =====  =====  =====  =====
Stage                   A est  A ext  B est  B ext  C est  C ext  D est  D ext
======================  =====  =====  =====  =====  =====  =====  =====  =====
trunk root               29.6   28.2   29.6   28.2   29.6   28.2   29.6   28.2
trunk hub                57.2   53.0   57.2   53.0   57.2   53.0   57.2   53.0
three tap pads          126.7  121.6  125.0  120.6  126.7  121.6  126.7  121.6
tap buffer              146.1  140.9  144.7  140.2  146.1  140.9  146.1  140.9
gate GCLK               202.5  183.1  202.0  190.0  202.5  183.1  202.5  183.1
spine repeater 1        247.2  234.7  238.4  228.2  245.6  232.6  247.2  234.7
spine repeater 2        271.2  259.5  263.5  254.0  269.5  256.0  271.2  259.5
leaf driver             285.1  273.4  282.9  272.6  287.8  274.7  285.1  273.4
leaf pad                306.1  294.3  309.7  298.8  311.5  298.2  306.1  294.3
tree level 1            329.0  314.8  337.4  322.9  335.4  319.3  329.0  314.8
tree level 2            367.2  360.2  371.3  360.6  364.5  355.6  351.3  337.1
tree level 3            412.3  423.3  406.6  395.6  390.2  379.7  370.3  355.6
register CK             453.2  476.4  410.8  404.5  395.7  389.1  371.3  358.6
======================  =====  =====  =====  =====  =====  =====  =====  =====

The next table splits path A into cell and wire delay (ps), with the slew
at the loads of each stage on the extracted database.

======================  ========  ========  ========  ========  =====  ===  ======
Stage                   cell est  wire est  cell ext  wire ext  slew   fo   span
======================  ========  ========  ========  ========  =====  ===  ======
port and SDC driver          0.0      10.1       0.0       9.6   24.1    1     1.1
trunk root                  19.5       3.7      18.6       3.3   15.7    1    42.9
trunk hub                   23.9       4.1      21.5       4.1   27.5    4   112.9
three tap pads              65.2       0.4      64.4       0.4   12.6    1     1.5
tap buffer                  19.2       0.6      19.1       0.4   16.7    2    14.2
gate (ICGx2)                55.7      15.8      41.9      23.8  121.1    5    70.2
spine repeater 1            29.0       6.1      27.8       6.8   29.0    1    59.7
spine repeater 2            17.9       0.4      18.0       0.5    9.4    1     1.4
leaf driver                 13.5       0.1      13.5       0.0    6.3    1     0.9
leaf pad (BUFx2)            20.9       0.5      20.8       0.7   19.6    1     3.2
tree level 1                22.3      14.3      19.9      22.0   69.0    4    78.8
tree level 2                23.9      20.0      23.3      37.0  113.5    4    73.3
tree level 3                25.1      40.9      26.2      53.1  161.4   18    93.3
======================  ========  ========  ========  ========  =====  ===  ======

The span is the half perimeter of the net's pins in um. Every tree buffer
is a BUFx12f.

3. Causes
=========

3.1 Gate and spines
-------------------

The taps arrive at about 141 ps, inside the trunk budget of the design
specification (section 6.1). The three pads ahead of the staging and fetch
taps (64 ps) balance these taps, which stand at the hub, against the ends
of the arms. The excess begins at the gate. The far slices of fetch and
staging (kinds ``gated_far`` and ``port_gated``) hang on their region's gate
through one or two spine repeaters and a leaf driver of their own. On path A the
stretch from the tap to the leaf driver's output takes 132.5 ps extracted,
against 45 ps budgeted for the gate alone. The staging gate is an ICGx2
that drives five loads over 70 um (``stage_gclk``). That net is not on the
trunk list, so it was routed as a signal net, 55 of its 73 um on M2, and it
reaches the spines at a slew of 121 ps. The fetch gate is alike (87 um,
103 ps). The window gate, with two loads over 29 um, costs 27 ps.

3.2 Tree buffers beside the banks
---------------------------------

The three tree levels of ``staging_port_gated_2`` take 181.4 ps on path A,
while the earliest branch of the same group takes 63.6 ps. The group's 176
write-data registers lie in the two bank channels, near x = 300 um and
x = 390 um, with banks 1 and 2 between them. The H-tree centres fall on the
banks, and the builder moved those nodes to the bank edges. In its own
output 17 of the group's 21 buffers stand in one column at x = 341.7 to
345.7 um, in the 4 um gap between banks 1 and 2 or just over the edge of
bank 2 (7 of them over the macro). Detailed placement then moved them to the
nearest rows, above the banks at y = 50 um or into the channel at
x = 381 um. In the final database 13 of the 21 tree nets have their driver
30 to 83 um from the centre of their loads, and 10 of the 16 bottom buffers
stand above the banks at x = 342 to 347 um, y = 50 to 52 um, while their
registers lie in the channels at y = 10 to 27 um. The same was found in
other slices that straddle a bank, as the following table shows.

======================  =========  ===================  =====================
Group                   tree nets  driver over 20 um    buffers stand at
                                   from its loads
======================  =========  ===================  =====================
staging_port_gated_2           21  13 (30 to 83 um)     bank 1 and 2 gap, top
fetch_gated_1                 149  17 (25 to 70 um)     east edge of bank 0
staging_gated_1                37  7 (26 to 68 um)      east edge of bank 0
staging_port_gated_1           21  6 (54 to 72 um)      west edge of bank 0
staging_port_free_1            21  6 (22 to 68 um)      west edge of bank 0
======================  =========  ===================  =====================

3.3 Routing layers
------------------

The route stage holds only the trunk and spine nets to M6 and M7. Every
other clock net, the gate outputs included, is routed as a signal net and
went to the low layers, while the tree stage estimates it as M5. The
following table gives the routed tree wire of the final database by layer.

============================  ========  ======  ======  ======  ======  ======
Nets                          total um  M2 %    M3 %    M4 %    M5 %    M6 %
============================  ========  ======  ======  ======  ======  ======
all tree, pad and leaf nets     24,535    30.1    43.5    17.1     2.5     6.9
staging_port_gated_2             1,372    36.1    47.5    15.8     0.6     0.0
window_gated                     5,176    35.0    48.5    15.6     0.4     0.5
four gate output nets              196    56.4    16.3     8.8     1.6    16.8
============================  ========  ======  ======  ======  ======  ======

On short nets this costs little. Most groups come out 6 to 21 ps earlier
extracted than estimated, mainly because the cells see less load. On long
nets with many loads it does not hold: the three tree nets of path A take
22.0, 37.0 and 53.1 ps extracted against 14.3, 20.0 and 40.9 ps estimated,
and the last one reaches 161.4 ps of slew at SS (sign-off found 160.6 ps at
TT on the same registers). The third level of ``window_gated`` (16 buffer
loads on nets of about 30 um) goes from 9.8 to 26.6 ps of wire delay on its
latest path, with slews up to 99 ps, which makes that group the second
latest at 416.8 ps.

3.4 Balance before legalization
-------------------------------

The tree stage balances its leaf groups right after the builder, on the
builder's places, and legalizes only after timing repair. The latest
register of ``staging_port_gated_2`` moved from 416.3 ps in the balance
table to 453.2 ps at the end of the stage on the same estimates, and
extraction added 23.2 ps. So 37 ps of this group's 60 ps lead over the other
groups was already present before routing. The FF hold slack fell from
+5.0 to -34.7 ps across the same detailed placement (tree stage report).

3.5 Pads and SRAM clock pins
----------------------------

Every group is padded up to the mean of the latest group after the builder
(391.3 ps, ``staging_port_gated_2``). The latest groups still carry one pad
each in the last coarse round: a BUFx2 of 20.8 ps on
``staging_port_gated_2`` and a BUFx4 of 23.5 to 26.2 ps on
``fetch_gated_1``, ``fetch_gated_2`` and ``staging_gated_2``. The home
groups take 2 to 5 pads and the ungated groups 6 to 11. These pads follow
from the depth of the far groups and are not its cause.

An SRAM clock pin is 25 fF, about 55 register clock pins, and the tree
stage joins it to the nearest leaf net after the builder. The following
table compares each such leaf net with the other leaf nets under the same
parent on the extracted database (ps).

==============================  ====================  ======  ======  =======  =======
SRAM                            leaf group            cell    sibl.   latest   sibl.
==============================  ====================  ======  ======  =======  =======
``u_fetch.store.ram``           fetch_gated_2           24.5    20.6    404.5    391.0
bank 0                          staging_gated_1         27.4    21.0    394.8    380.4
bank 1                          staging_gated_1         27.4    21.9    382.5    374.7
bank 2                          staging_gated_2         24.9    17.8    384.2    377.1
bank 3                          staging_gated_2         23.2    19.0    389.1    377.4
score 0 regfile (two pins)      completion_gated        28.1    20.9    398.8    383.9
score 1 regfile (two pins)      completion_gated        26.8    21.3    392.6    386.0
==============================  ====================  ======  ======  =======  =======

These leaf nets end 7 to 15 ps after their siblings and hold the latest
register of ``fetch_gated_2``, ``staging_gated_1`` and ``staging_gated_2``.
The fetch store's own clock pin, 48 um from its leaf buffer, arrives at
434.8 ps.

The number of sinks behind one driver is not a cause by itself. The bottom
nets of ``window_gated`` and ``staging_gated`` carry up to 26 registers
within 20 um at slews under 35 ps. The one level of each large home group
that drives 16 buffers over 30 to 62 um nets is slow, with slews of 77 to
99 ps extracted.

4. Changes toward 320 ps
========================

The following changes address the causes above, in the order of their
gain:

1. Cut slices at the bank channels, so that no leaf group straddles a
   bank, and legalize the tree buffers before the leaf balance so that the
   balance measures the places that will be routed.
2. Replace the spines by a clone of the region's gate at each far slice,
   on the same enable register and fed from a trunk tap. Where a spine must
   stay, use a larger SLVT ICG with one short gate net on the trunk rule.
3. Keep tree and gate nets typed CLOCK in the route stage and hold them to
   M4 to M7, or estimate them as the layers that they will get.
4. Leave the group that sets the balance target without pads, and drive
   each SRAM clock pin from a buffer of its own one level higher.
5. Lower the fanout of the level that drives 16 buffers in each large home
   group, whose four levels take up to 151 ps extracted against the 120 ps
   budget.

The next table projects path A from stage delays measured in this run. It
is arithmetic only. No changed tree was built, routed or extracted.

========================  ==========  ==============  ==========================
Stage                     pass 1 ext  projected       taken from
========================  ==========  ==============  ==========================
port to tap output             140.9  141             unchanged
gate and its net                66.1  27              window gate, 29 um, fo 2
spines and leaf driver          66.6  0 (49)          cloned gate (one spine as
                                                      in fetch_gated_1)
leaf pad                        21.5  0               no pad on the latest group
three tree levels              181.4  64 to 90        earliest branch of path A,
                                                      staging_gated_2
latest register                476.4  232 to 258      (281 to 307 with a spine)
========================  ==========  ==============  ==========================

With the far slices repaired, the home groups set the insertion. Without
their pads, ``window_gated`` would end at about 318 ps (gate output 166.7
ps, four levels 151.0 ps), ``staging_gated`` at about 322 ps and
``completion_gated`` at about 284 ps. About 320 ps at SS after extraction
is therefore reachable only with change 5, or with that level of the home
trees routed on M4 and above.

5. Not measured
===============

* Only SS was traced. FF and TT were not, and the TT slew is sign-off's
  figure.
* The builder session recorded places only. The arrivals before
  legalization are those of the tree stage report.
* The projection in section 4 was not tried, and its effect on hold and on
  setup was not evaluated. The delay of a larger ICG was not read from the
  Liberty, and the timing of a cloned gate's enable was not checked.
* Why the latest groups received a pad in the last coarse round of the
  balance was not traced.
