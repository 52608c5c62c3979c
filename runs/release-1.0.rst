Release 1.0
===========

Release 1.0 of Nisida-RMU is commit f81069c. It was built and signed off from a fresh clone of that commit, placed beside the locked limits so that the lock is compared, with build/ a link to an empty folder::

    git clone REPOSITORY release && cd release
    ln -s EMPTY_FOLDER build
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12

``make signoff`` synthesized and laid out both levels to GDS, wrote the hand-off views, checked the tile's slow Liberty view, ran the whole sign-off of the tile and then of the top under ``--release``, and then the project's own checks (``make metrics check-scan check-reset``). The call took 5,323 s (89 minutes) in all, and it exited 0. The layout flow runs at four threads a stage, and its final DEFs of both levels were byte-identical to those of the closing runs signoff-tile-2 and signoff-top-2.

Verdicts
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        30 of 30 items passed, 116 s
   PASS  drc          3 of 3 items passed, 771 s
   PASS  mutants      2 of 2 items passed, 854 s
   PASS  ir           2 of 2 items passed, 1266 s
   PASS  faults       6 of 6 items passed, 18 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rmu_tile: 30 passed; not applicable: frozen, macros, antenna, levels

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 8 s
   PASS  slack        36 of 36 items passed, 327 s
   PASS  ir           2 of 2 items passed, 1669 s
   PASS  mutants      2 of 2 items passed, 1956 s
   PASS  drc          3 of 3 items passed, 1974 s
   PASS  faults       7 of 7 items passed, 44 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rmu: 32 passed; not applicable: frozen, antenna

Nothing was open at either level: signoff/pending is empty, and the project keeps no tb/pending. The record check found every main figure within 2% of runs/signoff.csv, and the faults check saw each of the project's own checks fail on its planted input (six at the tile, seven at the top).

Figures against the targets
---------------------------

=====================================  ===================  ==============================================
Target (the specification's)           Limit                Release 1.0
=====================================  ===================  ==============================================
setup at SS, 5% OCV, 740.7 ps          slack >= 0           tile +37.6 ps, top +40.5 ps, flat +37.6 ps
hold at SS and FF, 8 ps uncertainty    slack >= 0           tile +8.0 ps, top +2.6 ps, flat +8.0 ps (FF, both modes)
port budgets                           330, 300, 370,       sdc and slack checks pass at both levels
                                       370, 1,600 ps
clock insertion, tile                  380 ps               210.7 ps
clock insertion, clk pin to any flop   650 ps               387.2 ps
skew, tile / unit                      60 / 120 ps          23.7 / 55.6 ps
SLVT share                             32% of cells         tile 2.7%, top 0.9%, unit 2.4%
tile starting utilization              68%                  67.9% (83.1% routed)
channels between tiles                 12 um                10.58 um
static IR per rail at 1.25 x peak      3%                   VDD 1.66%, VSS 1.50%
die area, tile / top                   4,877 / 74,072 um2   4,876.8 / 74,071 um2
latency, header in to result out       9 cycles, fixed      8 cycles
lookups per cycle, per ns              1, 1.35              1.0, 1.3501
=====================================  ===================  ==============================================

Per-rail static drop at the workload's power, from the release's IR runs, and the unit's sum at 1.25 times that power:

=======  ==============  ==============  ======================
Rail     Tile            Top             1.25 x (tile + top)
=======  ==============  ==============  ======================
VDD      0.235%          1.094%          1.66%
VSS      0.240%          0.963%          1.50%
=======  ==============  ==============  ======================

``make metrics-drop-maps`` drew the maps below from the release's IR runs, red at the top's share of 13.3 mV and at the tile's of 3.5 mV (VDD first, then VSS).

Top:

.. image:: release_drop_top_VDD.png
.. image:: release_drop_top_VSS.png

Tile, fed at the M7 crossings:

.. image:: release_drop_tile_VDD.png
.. image:: release_drop_tile_VSS.png

Other figures of the release: power 64.5 mW for the unit on the peak workload at TT (5.18 mW a tile), 439,517 um of the top's signal wire, mutants 30 of 30 at both levels and 20 of 20 and 19 of 20 control mutants, coverage 100% of the tile's lines and branches, mean clock arrival at the top's port registers 376.4, 262.7 and 198.9 ps at SS, TT and FF.

Views
-----

``make views`` writes every view into build/views. The text views are committed in views/, and sign-off's rebuilt check found the built ones equal to them. Sizes in bytes and the first 16 hex digits of each SHA-256:

=============================  ============  ================
View                           Bytes         SHA-256
=============================  ============  ================
rmu_tile/rmu_tile.gds            34,125,666  aedafbe65aa31ff8
rmu_tile/rmu_tile.v               2,789,562  a3f84bb2d4634bed
rmu_tile/rmu_tile.lef                28,744  21b49a94804306a8
rmu_tile/rmu_tile_slow.lib          464,428  ab3d6d19aa79474d
rmu_tile/rmu_tile_typical.lib       465,914  bb137792af7daf23
rmu_tile/rmu_tile_fast.lib          472,340  a6761bea57dc4cdd
rmu_tile/rmu_tile_slow.spef      17,862,238  4abee9020e345aa6
rmu_tile/rmu_tile_typical.spef    17,862,232  386cfb0449011095
rmu_tile/rmu_tile_fast.spef      17,862,282  21d762b701067949
rmu_tile/rmu_tile_func.sdc           83,203  81c8c41c3273bd94
rmu_tile/rmu_tile_shift.sdc          83,516  91ccd110f77aee5f
rmu/rmu.gds                      84,646,690  689fe34e9479b31a
rmu/rmu.v                         3,062,487  fdce6c695e2b743a
rmu/rmu.lef                         187,378  f1d6ac4b0d9d5195
rmu/rmu_slow.lib                  3,481,935  0bdb6c7ec02b640e
rmu/rmu_typical.lib               3,470,988  5ef9e43497414ad1
rmu/rmu_fast.lib                  3,400,178  4b0255d7993a6201
rmu/rmu_slow.spef                27,497,451  18ba5f8f68c66919
rmu/rmu_typical.spef             27,497,451  fafe1633516d66c6
rmu/rmu_fast.spef                27,497,499  faa518cf9491fb74
rmu/rmu_func.sdc                    537,351  3e50ed3c12138490
rmu/rmu_shift.sdc                   534,147  200217ee0df6c916
rmu/bumps.csv (build/top)               626  674f26bb69e7f13f
=============================  ============  ================

The GDS and the netlists are the level's final ones, linked into build/views. The SPEF of the three corners carry the same parasitics, because ASAP7 has one set of extraction rules. The bump map is build/top/bumps.csv.

Not run or open
---------------

``make signoff`` does not run the view check of the top's Liberty views, which fails by up to 5.8 ps on the hold arcs of the APB inputs (runs/closure.rst, run metrics-2). It does not run CI's equivalence, early and floorplan targets either, which CI runs on every commit (run ci-1 for this layout). Flat timing, the clock metrics and the drop sum read sign-off's own results, so their planted faults run in ``make metrics`` after sign-off, not in the faults check. The drc check ran on 157 of the die's 784 windows, as sign-off draws them. One control mutant of the top survives, with the reason in runs/closure.rst.
