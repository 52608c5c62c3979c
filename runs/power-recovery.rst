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

==========================  ===========  ===========  ===========  ===========
Kind                        Top, 1,350   Top, 1,500   Tile, 1,350  Tile, 1,500
==========================  ===========  ===========  ===========  ===========
clock network               2.761        2.944        0.629        0.761
register internal           6.835        7.148        0.769        0.908
combinational internal      3.898        4.147        1.601        2.127
net switching               9.607        10.934       2.169        2.436
leakage                     0.009        0.022        0.011        0.037
==========================  ===========  ===========  ===========  ===========

Compare and key fan-out are 68% of a tile and follow from a new key every cycle against 36 valid entries. They have no lever that keeps the function. The top's own 23.1 and 25.2 mW hold the levers: the S1 containers and their wires, and the registers that change only on writes.

Levers
------

Each lever's expected saving was worked out from the split before its run. In the workload about 13 of the 32 containers are named by a select (the one-hot select registers' activity: 13 containers have a select high for more than 96% of the window, the other 19 for less than 3%), so 59% of the containers are unused.

=============================================  ==================================================  ==============  ==============  ==============  ==============
Lever                                          Expected from the split                             Expected,       Measured,       Expected,       Measured,
                                                                                                   1,350 MHz       1,350 MHz       1,500 MHz       1,500 MHz
=============================================  ==================================================  ==============  ==============  ==============  ==============
S1 container gating                            59% of the S1 registers and their wires to the      6.2 mW          5.0 mW          7.0 mW          6.4 mW
                                               crossbar, half the and-or's internal power on
                                               those inputs, a fifth of the clock tree
write-enabled clock gates                      the one-hot selects, the configuration's own        2.3 mW          2.1 mW          2.5 mW          2.3 mW
                                               registers, the priority compares, the address
                                               and data of the ``cfg_`` stages and tile pins
clock tree of both levers together             (in the rows above)                                 \-              0.6 mW          \-              0.6 mW
rest of the layout, rebuilt                    not estimated                                       \-              1.0 mW          \-              0.4 mW
layout: power-aware repair, smaller tree       not estimated; not run, since the two RTL levers    \-              not run         \-              not run
                                               met the goals
total                                                                                              8.5 mW          8.78 mW         9.5 mW          9.65 mW
=============================================  ==================================================  ==============  ==============  ==============  ==============

The two RTL levers together were expected to bring the unit to about 56.0 mW at 1,350 MHz and 65.9 mW at 1,500 MHz.

Measured
--------

The RTL of commit 11a696a was laid out by the same scripts with the layout settings of commit 1926a9d, and sign-off's power check was run on each level (``--only power``, build/split/tile1350_new, rmu1350_new, tile1500_new and rmu1500_new), with its own activity of the same workload. The unit draws 55.75 mW at 1,350 MHz (64.54 in release 1.1, 13.6% less) and 65.69 mW at 1,500 MHz (75.35, 12.8% less). The tile draws 5.018 and 6.029 mW and the top's own cells 15.61 and 17.46 mW. The measured savings above are the split's units before and after: the S1 registers and their wires to the crossbar for the first lever, and the selects, configuration, ``cfg_`` stages, merge and the tiles' ``cfg_`` registers for the second. The rest comes from the rebuilt layouts, in which the header input wires lost 0.59 mW at 1,350 MHz and gained 0.38 mW at 1,500 MHz, the key wires to the tiles gained 0.29 and 0.34 mW, and each tile's S3 fan-out and encode lost up to 0.1 mW. Toggle rates of the header, S2 and S3 key nets are unchanged (0.497, 0.495 and 0.492 a cycle at 1,350 MHz).

=================================  ===========  ===========  ===========  ===========
Unit, mW                           1,350 MHz,   1,350 MHz,   1,500 MHz,   1,500 MHz,
                                   1.1          now          1.1          now
=================================  ===========  ===========  ===========  ===========
eight tiles                        41.426       40.145       50.152       48.232
header wires, S1 to crossbar       6.061        2.740        7.132        2.610
S1 header registers                3.359        1.624        3.521        1.624
clock tree                         2.892        2.291        3.106        2.522
header wires, ports to S1          2.751        2.159        2.913        3.295
key wires to the tiles             1.673        1.965        1.782        2.120
S2 key registers                   1.567        1.521        1.678        1.698
crossbar and-or                    1.313        1.331        1.370        1.415
crossbar one-hot select registers  1.002        0.003        0.949        0.006
``cfg_`` bus stages                0.558        0.297        0.616        0.327
configuration                      0.411        0.222        0.453        0.243
column and final merge             0.548        0.446        0.617        0.472
tile ``cfg_`` registers (one)      0.091        0.018        0.104        0.020
unit                               64.535       55.751       75.346       65.694
=================================  ===========  ===========  ===========  ===========

Power of the final layouts
--------------------------

The figures above are of the layouts before the clock root ECO. On the final layouts (commit 22b10be at 1,350 MHz, whose top adds the first inverter's new size and the delay buffer; commit 2ca547b's layouts at 1,500 MHz, unchanged since), sign-off's power check was run again on each top (runs build/signoff/rmu.record and rmu_g1500.record, ``--only`` with the recorded checks) and split by ``scripts/power/split.py`` (build/split/top1350_final_split.tsv and top1500_final_split.tsv), with the tiles at their whole runs' figures (signoff-tile-3: 5.018 mW; signoff-tile-g1500-2: 6.029 mW). Those top runs had no passing tile run beside them and counted no tile power, as the script's note says, so the tiles are added to their own cells' 15.731 and 17.464 mW:

=================================  ===========  ===========  ===========  ===========
Unit, mW                           1,350 MHz,   1,350 MHz,   1,500 MHz,   1,500 MHz,
                                   1926a9d      final        1926a9d      final
=================================  ===========  ===========  ===========  ===========
eight tiles                        40.145       40.144       48.232       48.232
clock tree                         2.291        2.308        2.522        2.534
header wires, ports to S1          2.159        2.265        3.295        3.303
all other units of the top         11.156       11.158       11.645       11.626
unit                               55.751       55.875       65.694       65.695
goal                               58.0         58.0         67.7         67.7
=================================  ===========  ===========  ===========  ===========

By kind, the final tops' own cells draw 2.18 and 2.49 mW in the clock network, 3.92 and 4.14 mW of register internal power, 3.07 and 3.90 mW of combinational internal power, 6.55 and 6.92 mW of net switching and 0.016 and 0.024 mW of leakage (1,350 and 1,500 MHz). At 1,350 MHz the final layout draws 0.12 mW more: 0.02 mW in the clock tree and 0.11 mW on the header wires from the ports to S1. The ECO stage's hold repair runs again after the root change; the cause of the second item was not traced further. At 1,500 MHz nothing changed measurably. The unit stays 2.1 and 2.0 mW under the goals, 13.4% and 12.8% below release 1.1. The whole runs later gave the same units with every tile counted by sign-off itself: 55.875 mW in signoff-top-3 and 65.695 mW in signoff-top-g1500-2, beside the tiles' passing runs.

Mean clock arrival
------------------

The rebuilt trees moved the mean clock arrival at the top's registers, which sign-off reports as ``clock_arrival_clk_func_*`` and which the neighbouring units are matched to. With the 55 new clock gates the tree builder balanced the gated branches against the rest and built other trunks. On the layouts above sign-off measured:

======================  ===========================  ===========================
Corner                  1,350 MHz, 1.1 and rebuilt   1,500 MHz, 1.1 and rebuilt
======================  ===========================  ===========================
SS                      376.4, 421.8 ps (+45.4)      398.2, 391.3 ps (-6.9)
TT                      262.7, 287.2 ps (+24.5)      280.6, 272.2 ps (-8.4)
FF                      198.9, 212.1 ps (+13.2)      214.9, 205.3 ps (-9.7)
======================  ===========================  ===========================

The 1,500 MHz tree came out early by more at FF than at SS. A delay at the root adds about half as much at FF as at SS, so no delay alone restores all three corners. A change of threshold flavour on the first levels of the tree, which every register passes, removes delay at about a third of the SS figure at FF. The two together give a shift of any shape within that range. The candidates were timed with OpenSTA on the routed layouts and sign-off's SPEF of each corner, by changing the cells in the session and taking the mean of the early and late arrival over the top's registers, which follows sign-off's figure to within 0.7 ps of a constant:

=========================================================  ======================  ======================
Change at the root of the tree, first choice                Shift at SS, TT, FF     Needed
=========================================================  ======================  ======================
1,350 MHz: levels 0 to 3 in SLVT, one BUFx3 SLVT            -46.8, -25.1, -12.9     -45.4, -24.5, -13.2
1,500 MHz: levels 0 to 2 in LVT, BUFx3 and BUFx4 SLVT       +7.0, +9.2, +10.0       +6.9, +8.4, +9.7
=========================================================  ======================  ======================

Built in the ECO stage, the first choice left sign-off's mean +0.59, +1.64 and +2.64 ps from release 1.1's at 1,350 MHz and +4.80, +4.84 and +4.05 ps at 1,500 MHz (runs build/split/rmu1350_clk and rmu1500_clk, ``--only parasitics,clocks``). The buffers' placement and wires, which the session left out, added 3 to 4 ps. A second set of sessions on those layouts and their SPEF changed only the delay buffers' sizes, which needs no other change to the layout: one BUFx6f SLVT at 1,350 MHz (-1.34, -0.92 and -0.49 ps), and BUFx5 SLVT beside the tree with BUFx3 SLVT before it at 1,500 MHz (-4.93, -3.50 and -2.76 ps). These are the settings in mk/grade.mk (commit 2ca547b). scripts/metrics/clock_root.tcl times such a change on a routed layout.

Sign-off on the layouts with these settings (runs build/split/rmu1350_fin and rmu1500_fin, ``--only parasitics,slack,clocks``):

=======================  ==============================  ==============================
Figure                   1,350 MHz                       1,500 MHz
=======================  ==============================  ==============================
mean arrival, SS         376.22 ps (-0.18)               398.06 ps (-0.14)
mean arrival, TT         263.84 ps (+1.14)               282.04 ps (+1.44)
mean arrival, FF         201.41 ps (+2.51), missed       216.31 ps (+1.41)
setup, worst             +47.9 ps                        +9.7 ps
hold, worst              +2.1 ps                         +4.0 ps
clock skew, port skew    71.9 ps, 44.8 ps                60.7 ps, 35.6 ps
slack and clocks checks  PASS                            PASS
=======================  ==============================  ==============================

The 1,350 MHz mean at FF lay 0.01 ps beyond the 2.5 ps allowed. On this layout every other size of the delay buffer from BUFx8 to BUFx16f SLVT moved the mean later at all three corners (+1.8 to +4.4 ps at FF), so the next change had to take delay off the tree's first levels at FF more than at SS. scripts/metrics/clock_root.tcl timed single-cell changes of the first levels on the layout of run rmu1350_fin and its SPEF (shift at SS, TT and FF, ps):

=======================================================  ==========================
Change on the layout of rmu1350_fin                      Shift at SS, TT, FF
=======================================================  ==========================
first inverter (level 0) INVx3 to INVx4 SLVT             -1.34, -0.97, -0.73
first inverter INVx3 to INVx5 SLVT                       -1.83, -1.25, -0.90
level 1 inverter INVx5 to INVx6 / INVx8 / INVx4 SLVT     -0.98 / -1.38 / +1.82 at SS; -0.14 / +0.28 / +0.44 at FF
level 2 buffer BUFx12f to BUFx16f SLVT                   +0.91, +1.19, +1.38
level 3 buffers, one each, other sizes (5 tried)         -2.17 to +9.56 at SS, -0.10 to +5.04 at FF
one level 4 buffer (BUFx5) RVT to LVT                    -11.42, -6.58, -3.74
delay buffer BUFx6f to BUFx5 SLVT                        +5.24, +3.92, +3.12
=======================================================  ==========================

Only the first inverter's sizes take more off at FF than the 0.01 ps needed while leaving SS inside its window; INVx5 was taken, since the earlier what-if figures had come out 0.4 to 0.6 ps late once built. It is the setting ``CLOCK_ROOT_FIRST=INVx5_ASAP7_75t_SL`` of the released grade (mk/grade.mk, commit 22b10be), applied by the ECO stage after the flavour change; the inverter is legalized with the delay buffer and its output routed again. Sign-off on that layout (run build/split/rmu1350_r2, ``--only parasitics,slack,clocks``, at commit 22b10be):

=======================  ==============================
Figure                   1,350 MHz, commit 22b10be
=======================  ==============================
mean arrival, SS         374.03 ps (-2.37)
mean arrival, TT         262.30 ps (-0.40)
mean arrival, FF         200.23 ps (+1.33)
setup, worst             +47.1 ps
hold, worst              +2.6 ps
clock skew, port skew    71.9 ps, 44.8 ps
slack and clocks checks  PASS
=======================  ==============================

All three corners now lie within 2.5 ps of release 1.1's. The built change came out 0.36, 0.29 and 0.28 ps earlier than its what-if timing, so SS keeps only 0.13 ps of margin; the layout is rebuilt unchanged from the same commit (runs/ci.rst), so the figure repeats.

Each grade's change is a layout setting of its own (mk/grade.mk), applied by the top's ECO stage to the routed layout on which it was chosen (flow/top/eco.tcl), ahead of the stage's own repairs. Applied instead at the clock tree stage, before placement repairs and routing, the same change at 1,350 MHz left the top's global routing 67 tracks over capacity (at most 46), because every later repair then came out differently. Every register and tile pin moves by the same amount, so slack, skew and the port budgets, which count from the mean, do not change with it.
