Release 1.2
===========

Release 1.2 of Nisida-RMU is commit d42fdce. It recovers power at the peak workload with clock gates in the RTL (doc/plan.rst, "Power"), frozen at commit 11a696a, in both speed grades, with every other target as released: 55.88 mW at 1,350 MHz and 65.70 mW at 1,500 MHz against goals of 58.0 and 67.7 mW, and the mean clock arrival at the top's registers within 2.5 ps of release 1.1's at every corner in both grades. Both grades were built and signed off from one clean build in one call of make.

Command
-------

A fresh clone of commit d42fdce, placed beside the locked limits so that the lock is compared, with build/ a link to an empty folder under /var/cache::

    git clone REPOSITORY release && cd release
    ln -s EMPTY_FOLDER build
    /usr/bin/time -v make -j14 signoff-grades SIGNOFF_FLAGS=--release SIGNOFF_CORES=12

Nothing else ran in the clone while the call ran, and no other run used the machine. The call started at 06:11:41 and ended at 08:21:07: 2:09:25 (7,765 s) of wall time, at 7.5 GB of memory at most, exit 0. ``signoff-grades`` synthesized both levels once and laid out both grades side by side, and then ran ``make signoff`` for the released grade and ``make GRADE=g1500 signoff`` for the grade, each of which ran sign-off's parasitics check alone on each level for the views' SPEF, wrote the hand-off views of both levels, checked every Liberty view at every corner (at the constraints' own point and between grid points) with the check's planted faults, ran the whole sign-off of the tile and then of the top under ``--release``, and then the project's own checks (``make metrics check-scan check-reset check-gating``). Times of day from the files' dates in the clone:

=====================================================  ==========
Step                                                   Ended
=====================================================  ==========
layouts of both grades, both levels                    06:19:22
released grade: views and view check                   06:44:19
released grade: sign-off of ``rmu_tile``               06:58:22
released grade: sign-off of ``rmu``                    07:20:52
released grade: own checks                             07:25:27
grade g1500: views and view check                      07:48:01
grade g1500: sign-off of ``rmu_tile_g1500``            07:59:22
grade g1500: sign-off of ``rmu_g1500``                 08:17:46
grade g1500: own checks                                08:21:07
=====================================================  ==========

Verdicts
--------

All four levels are SIGNOFF PASS under ``--release``, with nothing open: signoff/pending is empty, each report's list of checks not run is empty, and the lock, rebuilt and record checks pass at every level. Excerpts, in the order of the run:

::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        30 of 30 items passed, 92 s
   PASS  drc          3 of 3 items passed, 528 s
   PASS  ir           2 of 2 items passed, 642 s
   PASS  faults       6 of 6 items passed, 34 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rmu_tile: 30 passed; not applicable: frozen, macros, antenna, levels

   PASS  rebuilt      7 of 7 items passed, 5 s
   PASS  slack        36 of 36 items passed, 167 s
   PASS  drc          3 of 3 items passed, 1234 s
   PASS  mutants      2 of 2 items passed, 1290 s
   PASS  faults       8 of 8 items passed, 56 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rmu: 32 passed; not applicable: frozen, antenna

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        30 of 30 items passed, 77 s
   PASS  ir           2 of 2 items passed, 565 s
   PASS  faults       6 of 6 items passed, 40 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rmu_tile_g1500: 30 passed; not applicable: frozen, macros, antenna, levels

   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  slack        36 of 36 items passed, 144 s
   PASS  drc          3 of 3 items passed, 894 s
   PASS  mutants      2 of 2 items passed, 1054 s
   PASS  faults       8 of 8 items passed, 47 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rmu_g1500: 32 passed; not applicable: frozen, antenna

The figures that sign-off recorded equal those of runs signoff-tile-3, signoff-top-3, signoff-tile-g1500-3 and signoff-top-g1500-2 (runs/signoff.csv):

=====================================  ============  ============  ==============  ==============
Figure (sign-off's report)             ``rmu_tile``  ``rmu``       ``rmu_tile_``   ``rmu_g1500``
                                                                   ``g1500``
=====================================  ============  ============  ==============  ==============
period                                 740.7 ps      740.7 ps      666.6 ps        666.6 ps
setup slack, worst corner and mode     +44.6 ps      +47.1 ps      +25.6 ps        +9.7 ps
hold slack, worst corner and mode      +5.9 ps       +2.6 ps       +6.0 ps         +4.0 ps
``clk`` port registers, offset         13.5 ps       26.8 ps       12.3 ps         30.6 ps
power at TT, peak workload             5.018 mW      55.88 mW      6.029 mW        65.70 mW
static drop, worst rail                0.341%        0.701%        0.301%          0.681%
=====================================  ============  ============  ==============  ==============

The port registers' offsets are sign-off's, in ``func`` at SS, against 37.0 ps allowed at 740.7 ps and 33.3 ps at 666.6 ps.

View check
----------

Every Liberty view of both levels of both grades, on the grid of fourteen loads (runs/views.rst, run views-4), passed at every corner: at the constraints' own point (701 figures a tile view, 4,797 a top view, largest difference 0.00 ps) and between grid points (4,796 and 21,864 figures, largest differences as in views-4, at most 4.21 ps on an output transition within its 5%). The check caught each of its planted faults in both grades. The committed text views in views/ and views/g1500/, and both bump maps, equal those built in the clone (sign-off's rebuilt check at every level).

Byte-identical layouts
----------------------

The final DEF, GDS and netlists of all four levels, and both synthesized netlists, are byte-identical to those of CI run ci-7 and of the whole runs above (MD5, first 12 hex digits). The grade's layouts, last made before commit 22b10be changed the top's ECO script with a setting that is empty in the grade, come out as before:

==========================  ============
File                        MD5
==========================  ============
build/tile/final.def        af18b375caad
build/tile/final.v          4364d59d1e4b
build/tile/final.gds        d90db9517c87
build/top/final.def         c11b903bebbf
build/top/final.v           6176ab96127f
build/top/final.gds         2386a6428ca2
build/g1500/tile/final.def  4007f85b1175
build/g1500/tile/final.v    4f21f0c53bbd
build/g1500/tile/final.gds  2e998eb67837
build/g1500/top/final.def   5d1fedec3aab
build/g1500/top/final.v     2f0b40103004
build/g1500/top/final.gds   c2780f2d63b7
build/tile/synth.v          ac1fc7964f15
build/top/synth.v           04715b0e4115
==========================  ============

Views
-----

Sizes in bytes and the first 16 hex digits of each SHA-256, by ``stat -L`` and ``sha256sum`` over build/views and build/g1500/views of the clone (GDS and netlists through their links). The three SPEF of a level are one file's copies, as ASAP7 has one set of extraction rules, so one row stands for them.

Released grade (build/views):

==========================================  ============  ================
View                                               Bytes  SHA-256
==========================================  ============  ================
rmu_tile/rmu_tile.gds                         34,423,202  854da2c19a889612
rmu_tile/rmu_tile.v                            2,798,291  561aa72f0ef6bb15
rmu_tile/rmu_tile.lef                             28,744  21b49a94804306a8
rmu_tile/rmu_tile_slow.lib                     1,416,496  7716d7930aa93c82
rmu_tile/rmu_tile_typical.lib                  1,396,781  2d2314c8c4c90ef9
rmu_tile/rmu_tile_fast.lib                     1,381,402  0cad7fb881a945cf
rmu_tile/rmu_tile_slow/typical/fast.spef      45,712,461  a06fc9a13250c374
rmu_tile/rmu_tile_func.sdc                        83,551  787ec8172072bf5a
rmu_tile/rmu_tile_shift.sdc                       83,866  af7a24fb853d9464
rmu/rmu.gds                                   85,934,072  12d2bad306a318ac
rmu/rmu.v                                      3,122,912  2a3c01db25838295
rmu/rmu.lef                                      187,378  f1d6ac4b0d9d5195
rmu/rmu_slow.lib                               7,732,372  e9d2064acd7e93f6
rmu/rmu_typical.lib                            7,685,223  95260cc2c90a79a1
rmu/rmu_fast.lib                               7,565,154  e39b9fb85750abd1
rmu/rmu_slow/typical/fast.spef                60,323,528  15600872acae91a2
rmu/rmu_func.sdc                                 552,905  5d6f630259e27642
rmu/rmu_shift.sdc                                534,147  2d8bc38bbc857817
==========================================  ============  ================

Grade g1500 (build/g1500/views):

==========================================  ============  ================
View                                               Bytes  SHA-256
==========================================  ============  ================
rmu_tile/rmu_tile.gds                         34,854,692  efa9a3a8e6584e25
rmu_tile/rmu_tile.v                            2,798,518  2cc1b6466c126354
rmu_tile/rmu_tile.lef                             28,744  21b49a94804306a8
rmu_tile/rmu_tile_slow.lib                     1,413,260  5359f3720c0bde3e
rmu_tile/rmu_tile_typical.lib                  1,391,822  e88a1c0f86f219c4
rmu_tile/rmu_tile_fast.lib                     1,377,340  d2e2a56c60dce74e
rmu_tile/rmu_tile_slow/typical/fast.spef      46,282,269  f41af49ee9ffae97
rmu_tile/rmu_tile_func.sdc                        83,551  acb525f7eed7ff49
rmu_tile/rmu_tile_shift.sdc                       83,866  95b9fadf1de269a6
rmu/rmu.gds                                   87,763,432  5053d263326a049b
rmu/rmu.v                                      3,202,235  d40f60627a726db9
rmu/rmu.lef                                      187,378  f1d6ac4b0d9d5195
rmu/rmu_slow.lib                               7,722,114  1fc54f790f615b95
rmu/rmu_typical.lib                            7,649,706  44305e3dbdd51b97
rmu/rmu_fast.lib                               7,519,293  e3d30ca61ae39613
rmu/rmu_slow/typical/fast.spef                62,213,425  6969ca792f65f6f8
rmu/rmu_func.sdc                                 550,683  5ac135ea10a8f4f4
rmu/rmu_shift.sdc                                541,335  e91c95279429637f
==========================================  ============  ================

Both bump maps (build/top/bumps.csv and build/g1500/top/bumps.csv) are 626 bytes with SHA-256 674f26bb69e7f13f, as in release 1.1.

Power beside release 1.1
------------------------

Sign-off's ``power_mw`` at TT on the locked bench's ``workload`` run, with each tile at its own whole run's figure:

=================================  ===========  ===========  ===========  ===========
Figure                             1,350 MHz,   1,350 MHz,   1,500 MHz,   1,500 MHz,
                                   release 1.1  release 1.2  release 1.1  release 1.2
=================================  ===========  ===========  ===========  ===========
one tile                           5.178 mW     5.018 mW     6.269 mW     6.029 mW
top's own cells                    23.11 mW     15.73 mW     25.19 mW     17.46 mW
unit                               64.5 mW      55.88 mW      75.3 mW      65.70 mW 
goal                                            58.0 mW                   67.7 mW
energy per lookup                  47.8 pJ      41.4 pJ      50.2 pJ      43.8 pJ 
=================================  ===========  ===========  ===========  ===========

The figures are sign-off's in the release run below, equal to those of the whole runs signoff-tile-3, signoff-top-3, signoff-tile-g1500-3 and signoff-top-g1500-2 (runs/signoff.rst). The split of the final layouts by unit and by kind, beside the split before the clock root change and release 1.1's, is in runs/power-recovery.rst ("Measured" and "Power of the final layouts"): the header wires from S1 to the crossbar, the S1 registers and the one-hot selects draw 6.06 and 7.36 mW less than in release 1.1 at 1,350 and 1,500 MHz, and each tile 0.16 and 0.24 mW less.

Mean clock arrival beside release 1.1
-------------------------------------

Sign-off's ``clock_arrival_clk_func_*`` over the top's registers, to which the neighbouring units are matched (at most 2.5 ps from release 1.1's; ``scripts/metrics/mean_arrival.py``):

======  ===================================  ===================================
Corner  1,350 MHz: 1.1, 1.2 (difference)     1,500 MHz: 1.1, 1.2 (difference)
======  ===================================  ===================================
SS      376.4, 374.03 (-2.37)                398.2, 398.06 (-0.14)
TT      262.7, 262.30 (-0.40)                280.6, 282.04 (+1.44)
FF      198.9, 200.23 (+1.33)                214.9, 216.31 (+1.41)
======  ===================================  ===================================

DRC with four further seeds
---------------------------

Sign-off's drc draws 157 of each top's 784 windows. On release 1.2's final layouts of both tops it was run with seeds 1 to 4, side by side, each with its own output folder (``signoff run signoff/rmu.toml --only drc --seed N -j 2 --out build/signoff/rmu.drc-seedN``, and the same for ``rmu_g1500``), at commit 22b10be's layouts (final top DEF MD5s c11b903bebbf and 5d1fedec3aab). Each run took 78 to 185 minutes, at a lower priority than the other runs on the machine. ``make metrics-drc-windows`` (scripts/metrics/drc_windows.py) placed each run's windows on the 28 x 28 grid from the files that the run streamed:

===================================  ========  ============  ===============  =============
Run                                  Windows   New windows   Judged markers   Stock markers
===================================  ========  ============  ===============  =============
``rmu`` whole run (signoff-top-3)    157       157           0                191,334
``rmu`` seed 1                       157       79            0                180,181
``rmu`` seed 2                       157       64            0                192,203
``rmu`` seed 3                       157       55            0                192,476
``rmu`` seed 4                       157       46            0                191,594
``rmu_g1500`` seed 1                 157       157           0                181,225
``rmu_g1500`` seed 2                 157       80            0                192,350
``rmu_g1500`` seed 3                 157       68            0                193,672
``rmu_g1500`` seed 4                 157       44            0                192,457
===================================  ========  ============  ===============  =============

"New windows" counts those that no run above it in the table drew. Together the draws covered 401 of the 784 windows at 1,350 MHz (the whole run's and the four seeds') and 349 at 1,500 MHz (the four seeds'; the windows of the grade's whole runs were not added). No judged marker was found, so nothing was fixed. The stock markers lie in the rules that stock blocks break too, which sign-off does not judge. The draws overlap more than independent draws of 157 windows would, which suggests that sign-off does not draw the windows uniformly; this was not examined further. The window lists of every run are in runs/drc-windows-1.2.txt, written by scripts/metrics/drc_windows.py.

The configuration read path
---------------------------

Its row of the closure-by-class table, on release 1.2's layouts, is in runs/grade-1500.rst: +53.5 ps on the released grade's layout timed at 666.6 ps (release 1.0.1's layout: -6.9 ps), +72.7 ps setup at SS and +93.5 ps hold at FF on the grade's layout.

The project's own checks
------------------------

``make metrics check-scan check-reset check-gating`` of each grade in the release run, on the sign-off parasitics of each level, with each check's planted fault caught. The figures equal those of runs metrics-3, metrics-g1500-2 and metrics-g1500-3 on the same layouts.

=======================================  ==========================  ==========================  ================
Check                                    Released grade              Grade g1500                 Target
=======================================  ==========================  ==========================  ================
flat setup at SS, ``func`` / ``shift``   +44.6 / +546.5 ps           +6.8 / +507.6 ps            0 at least
flat hold at FF, ``func`` / ``shift``    +5.9 / +5.9 ps              +4.0 / +4.0 ps              0 at least
tile insertion                           210.8 ps                    209.2 ps                    380 ps at most
``clk`` pin to any flip-flop             388.0 ps                    415.9 ps                    650 ps at most
skew in a tile / across the unit         22.9 / 52.8 ps              22.1 / 53.9 ps              60 / 120 ps
SLVT share tile / top / unit             5.8 / 2.4 / 5.4%            14.9 / 5.4 / 13.5%          32% at most
starting utilization (final)             67.6% (82.6%)               67.6% (82.8%)               67% to 69%
channels                                 10.58 um                    10.58 um                    12 um at most
drop sum at 1.25 x power, VDD / VSS      1.002 / 1.302%              1.206 / 1.226%              3% at most
mean arrival against release 1.1         -2.37 / -0.40 / +1.33 ps    -0.14 / +1.44 / +1.41 ps    2.5 ps at most
scan shift, 16 top chains, 2 a tile      every chain shifted         every chain shifted
reset simulation, tile and top           no control output unknown   no control output unknown
gating test (RTL)                        pass, fault caught          pass, fault caught
=======================================  ==========================  ==========================  ================

The grade's flat setup in ``func`` is +6.8 ps, against +25.0 ps on release 1.1's layouts; its worst path was not traced here. The top's own drop fell from 1.094% / 0.963% to 0.510% / 0.701%, and the tile's rose from 0.235% / 0.240% to 0.292% / 0.341%, now worst at the tile's clock root buffer; the cause of the tile's rise was not traced.

What was not run
----------------

- The drc check ran on 157 of each top's 784 windows, as sign-off draws them, and the four further seeds above reached 401 and 349 windows; the tiles' checks ran on their whole area.
- The Liberty views are compared with OpenSTA, not with circuit simulation, and carry no minimum-period check, no internal or switching power and no ``shift`` mode (runs/views.rst).
- CI's own check command (``make -j3 check``) was not part of this call; runs ci-7 (commit ef168a9) and ci-8 (commit 01a9583, the release's record) ran it and passed, with the release's layouts (runs/ci.rst).
- The grade's flat setup path of +6.8 ps and the cause of the tile's higher drop were not traced.
