Release 1.0.1
=============

Release 1.0.1 of Nisida-RMU is commit e1bc304. It was built and signed off from a fresh clone of that commit, placed beside the locked limits so that the lock is compared, with build/ a link to an empty folder::

    git clone REPOSITORY release && cd release
    ln -s EMPTY_FOLDER build
    make -j14 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12

``make signoff`` synthesized and laid out both levels to GDS, ran sign-off's parasitics check alone on each level for the views' SPEF, wrote the hand-off views, checked every Liberty view of both levels at every corner (at the constraints' own point and between grid points) and the check against its eight planted faults, ran the whole sign-off of the tile and then of the top under ``--release``, and then the project's own checks (``make metrics check-scan check-reset``). The call took 4,902 s (82 minutes) in all, at 7.3 GB of memory at most, and it exited 0. Release 1.0 ran without ``-j14`` and took 89 minutes, without the views' parasitics runs and grids. The layout flow runs at four threads a stage.

The layouts are byte-identical to release 1.0's: the final DEF, GDS and netlist of both levels compare equal with those of release 1.0's build, and so do the LEF and SDC views. Only the Liberty views and the SPEF differ, which is what this release changes (runs/views.rst).

Verdicts
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        30 of 30 items passed, 123 s
   PASS  drc          3 of 3 items passed, 820 s
   PASS  mutants      2 of 2 items passed, 852 s
   PASS  ir           2 of 2 items passed, 995 s
   PASS  faults       6 of 6 items passed, 21 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rmu_tile: 30 passed; not applicable: frozen, macros, antenna, levels

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 9 s
   PASS  slack        36 of 36 items passed, 306 s
   PASS  ir           2 of 2 items passed, 1767 s
   PASS  drc          3 of 3 items passed, 1805 s
   PASS  mutants      2 of 2 items passed, 1846 s
   PASS  faults       8 of 8 items passed, 40 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rmu: 32 passed; not applicable: frozen, antenna

Nothing was open at either level: signoff/pending is empty. The rebuilt check found the committed Liberty, LEF and SDC views of both levels and the bump map equal to those just built; the faults check saw each of the project's own checks fail on its planted input (six at the tile, eight at the top, the new one a shifted hold arc in the top's slow Liberty view).

View check of the release, before sign-off::

   view check rmu_tile_slow, typical, fast: 698 figures each, largest difference 0.00 ps, PASS
   view check rmu_slow, typical, fast: 4,792 figures each, largest difference 0.00 ps, PASS
   between grid points: tile 3,792 figures a corner, top 20,512, 0 failures, PASS at every corner
   planted faults: 8 of 8 caught

Figures against the targets
---------------------------

Every figure of the table in release 1.0's record was measured again and is the same: setup +37.6 ps at the tile and +40.5 ps at the top, hold +8.0 and +2.6 ps, flat timing +37.6 ps setup and +8.0 ps hold in both modes, the tile's clock 210.7 ps insertion and 23.7 ps skew, the unit's 387.2 ps and 55.6 ps, SLVT 2.7%, 0.9% and 2.4%, starting utilization 67.9%, channels 10.58 um, static drop at 1.25 times peak 1.66% on VDD and 1.50% on VSS, die areas 4,876.8 and 74,071 um2, and 439,517 um of the top's signal wire.

Views
-----

Sizes in bytes and the first 16 hex digits of each SHA-256 of the files in build/views (GDS and netlists through their links):

=============================  ============  ================
View                           Bytes         SHA-256
=============================  ============  ================
rmu_tile/rmu_tile.gds            34,125,666  aedafbe65aa31ff8
rmu_tile/rmu_tile.v               2,789,562  a3f84bb2d4634bed
rmu_tile/rmu_tile.lef                28,744  21b49a94804306a8
rmu_tile/rmu_tile_slow.lib        1,322,777  2e04a2d547bdd5af
rmu_tile/rmu_tile_typical.lib     1,300,141  f4dc8f1cd792577c
rmu_tile/rmu_tile_fast.lib        1,286,849  2e25e34fd023bb53
rmu_tile/rmu_tile_slow.spef      45,061,948  fe357d528ae84aec
rmu_tile/rmu_tile_typical.spef    45,061,948  fe357d528ae84aec
rmu_tile/rmu_tile_fast.spef      45,061,948  fe357d528ae84aec
rmu_tile/rmu_tile_func.sdc           83,203  81c8c41c3273bd94
rmu_tile/rmu_tile_shift.sdc          83,516  91ccd110f77aee5f
rmu/rmu.gds                      84,646,690  689fe34e9479b31a
rmu/rmu.v                         3,062,487  fdce6c695e2b743a
rmu/rmu.lef                         187,378  f1d6ac4b0d9d5195
rmu/rmu_slow.lib                  7,610,800  6a2c52e1f86772af
rmu/rmu_typical.lib               7,535,557  0726f695f685c16c
rmu/rmu_fast.lib                  7,391,030  a1237cd7fcc5dafd
rmu/rmu_slow.spef                58,817,709  50550df039353f9f
rmu/rmu_typical.spef             58,817,709  50550df039353f9f
rmu/rmu_fast.spef                58,817,709  50550df039353f9f
rmu/rmu_func.sdc                    537,351  3e50ed3c12138490
rmu/rmu_shift.sdc                   534,147  200217ee0df6c916
rmu/bumps.csv (build/top)               626  674f26bb69e7f13f
=============================  ============  ================

Against release 1.0, the GDS, netlists, LEF and SDC views have the same checksums. The Liberty views are OpenSTA's port timing over a grid, larger than before (tables of 11 by 12 points). The SPEF of each level is sign-off's extraction, the same for the three corners; the release's SPEF differ from those of run views-1 only in the date line.

Not run or open
---------------

``make signoff`` does not run CI's equivalence, early and floorplan targets, which CI runs on every commit. Flat timing, the clock metrics and the drop sum read sign-off's own results, so their planted faults run in ``make metrics`` after sign-off, not in the faults check. The drc check ran on 157 of the die's 784 windows, as sign-off draws them. One control mutant of the top survives, with the reason in runs/closure.rst. The Liberty views are compared with OpenSTA, not with circuit simulation, and carry no pulse-width, minimum-period or power data (runs/views.rst).
