Power recovery
==============

Release 1.1 (commit 1a0eb6e) draws 64.5 mW at 1,350 MHz and 75.3 mW at 1,500 MHz at TT on the peak workload, by sign-off's ``power_mw`` of ``rmu`` and ``rmu_g1500``. Release 1.2 is to draw at most 58.0 and 67.7 mW (doc/plan.rst, "Power").

Split of release 1.1
--------------------

Each figure below is sign-off's power of one instance from a run of its power check on release 1.1's layouts, summed by ``scripts/power/split.py``. The script puts registers in the unit of their RTL name, repeaters in the unit of the register or port that drives their wire, and other logic in the unit of the registers, ports or tile pins that it reaches. Clock buffers and clock gates form the clock tree. Each copy of the tile counts at the tile's own run's figure, as in sign-off.

======================  ==========================================================================  ===========================================
Level and grade         Run of sign-off's power check                                               Activity file
======================  ==========================================================================  ===========================================
tile, 1,350 MHz         ``signoff run signoff/rmu_tile.toml --only power``, 2026-12-23              that run's ``activity/activity.tcl``
top, 1,350 MHz          ``signoff run signoff/rmu.toml --only power --out build/split/rmu1350``      that run's ``activity/activity.tcl``
tile, 1,500 MHz         whole run of ``rmu_tile_g1500``, 2026-12-22, on release 1.1's layout         that run's ``activity/activity.tcl``
top, 1,500 MHz          whole run of ``rmu_g1500``, 2026-12-22, on release 1.1's layout              that run's ``activity/activity.tcl``
======================  ==========================================================================  ===========================================

The layouts are those of release 1.1 (final DEF MD5s 1bdfd921b361, 6cfe705d9e19, 94cbb7b57997 and 3e2d13836aad). The activity comes from sign-off's simulation of the locked testbench's ``workload`` run on the final netlist, and it covers the 3,000 measured cycles. The split sums to sign-off's figure to within 0.01% at both levels of both grades. The 1,350 MHz top run had no whole tile run beside it and counted no tile power (23.11 mW), so the eight tiles are added at the tile run's 5.178 mW. The sum of 64.54 mW equals release 1.1's figure.

Toggle rates in the workload, in transitions a cycle: the header inputs 0.497 (1,350 MHz) and 0.496 (1,500 MHz), the S2 key registers' outputs 0.495 and 0.493, and the S3 key registers' outputs in tile 0 0.492 and 0.490.

Top level, in mW:

==========================================  ======  =========  ======  =========
Unit                                        Cells   1,350 MHz  Cells   1,500 MHz
==========================================  ======  =========  ======  =========
eight tiles, each at its own run's figure   8       41.426     8       50.152
header wires, S1 to crossbar                2,110   6.061      2,125   7.132
S1 header registers                         1,105   3.359      1,098   3.521
clock tree                                  213     2.892      241     3.106
header wires, ports to S1                   4,036   2.751      3,666   2.913
key wires to the tiles                      1,019   1.673      996     1.782
S2 key registers                            520     1.567      520     1.678
crossbar and-or                             7,831   1.313      7,827   1.370
crossbar one-hot select registers           1,712   1.002      1,707   0.949
exact-match delay registers                 439     0.566      419     0.625
``cfg_`` bus stages                         1,231   0.558      1,273   0.616
column and final merge                      617     0.548      652     0.617
configuration                               1,136   0.411      1,168   0.453
result registers                            272     0.286      267     0.310
APB                                         1,195   0.067      1,029   0.051
resets, lock-up latches, other              433     0.058      463     0.071
total                                               64.535             75.346
==========================================  ======  =========  ======  =========

The select decode (618 cells) draws nothing, because the selects change only on writes. The header wires between S1 and the crossbar are the largest item: each container fans out to the and-or of all 16 keys, so each of its 32 wires crosses the strip with its repeaters, and each toggles half the cycles.

Tile, in mW:

==========================================  ======  =========  ======  =========
Unit                                        Cells   1,350 MHz  Cells   1,500 MHz
==========================================  ======  =========  ======  =========
compare                                     6,023   1.979      6,029   2.509
S3 key fan-out to the entries               454     1.525      536     1.776
clock tree and clock gates                  440     0.629      448     0.761
encode                                      807     0.434      825     0.483
S3 key registers                            221     0.398      222     0.490
``cfg_`` registers at the pins              258     0.091      261     0.104
configuration read                          3,737   0.058      3,741   0.073
bound and action registers                  5,836   0.060      5,853   0.068
staging, local reset, other                 787     0.005      783     0.006
total                                               5.178              6.269
==========================================  ======  =========  ======  =========

By kind, in mW (the level's own cells):

==========================  ==========  ==========  ==========  ==========
Kind                        Top, 1,350  Top, 1,500  Tile, 1,350 Tile, 1,500
==========================  ==========  ==========  ==========  ==========
clock network               2.761       2.944       0.629       0.761
register internal           6.835       7.148       0.769       0.908
combinational internal      3.898       4.147       1.601       2.127
net switching               9.607       10.934      2.169       2.436
leakage                     0.009       0.022       0.011       0.037
==========================  ==========  ==========  ==========  ==========

Compare and key fan-out are 68% of a tile and follow from a new key every cycle against 36 valid entries. They have no lever that keeps the function. The top's own 23.1 and 25.2 mW hold the levers: the S1 containers and their wires, and the registers that change only on writes.

Levers
------

Each lever's expected saving was worked out from the split before its run. In the workload about 13 of the 32 containers are named by a select (the one-hot select registers' activity: 13 containers have a select high for more than 96% of the window, the other 19 for less than 3%), so 59% of the containers are unused.

==============================================  ======================================================================  =================  =================  ==========
Lever                                           Expected saving, from the split                                         1,350 MHz          1,500 MHz          Measured
==============================================  ======================================================================  =================  =================  ==========
S1 container gating                             59% of the S1 registers and of their wires to the crossbar, half the    6.2 mW             7.0 mW             pending
                                                and-or's internal power on those inputs, a fifth of the top's clock
                                                tree, less 32 clock gates
write-enabled clock gates                       the one-hot selects, the configuration's own registers, the priority    2.3 mW             2.5 mW             pending
                                                compares, the address and data of the ``cfg_`` stages and of each
                                                tile's pins, and the clock tree below them, less 31 clock gates
layout: power-aware repair, smaller clock tree  not estimated; held back unless the two levers above fall short         \-                 \-                 not run
==============================================  ======================================================================  =================  =================  ==========

The two RTL levers together are expected to bring the unit to about 56.0 mW at 1,350 MHz and 65.9 mW at 1,500 MHz.
