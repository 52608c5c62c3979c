Release 1.1, first attempt
==========================

Release 1.1 is to carry both speed grades, the released 1,350 MHz grade and grade g1500 at 1,500 MHz, signed off from one clean build. Its first attempt, at commit 920ff50, did not make the release: the released grade's half passed, and the grade's half stopped at its view check, for a fault of the run's set-up described below. Release 1.0.1 (commit e1bc304) stays the release, and release 1.1 is still open (signoff/pending, ``g1500:release``).

Command
-------

A fresh clone of commit 920ff50, placed beside the locked limits so that the lock is compared, with build/ a link to an empty folder::

    git clone REPOSITORY release && cd release
    ln -s EMPTY_FOLDER build
    make -j14 signoff-grades SIGNOFF_FLAGS=--release SIGNOFF_CORES=12

The call started at 18:45 and exited 2 after 1:38:20 (5,900 s), at 7.2 GB of memory at most. It built the layouts of both grades side by side, then ran ``make signoff`` of the released grade to its end, and then ``make GRADE=g1500 signoff``, which failed in the grade's view check.

What failed, and why
--------------------

To save time, a second call, ``make -j4 GRADE=g1500 view-files check-views SIGNOFF_CORES=4``, was started in the same clone at 19:22, while the first call ran the released grade's sign-off. It built the grade's hand-off views and passed their check, and on its exit make deleted the grids between grid points as intermediate files. When the first call reached the grade, it found the views up to date and the between-grid files gone, and each ``check-views`` target failed with ``build/g1500/views/grid/..._between_....grid is missing or empty``. The view check did what it should; the fault was running two calls of make on one build folder. The release run must be one call.

What the attempt did show
-------------------------

- Released grade, under ``--release``: **SIGNOFF PASS** ``rmu_tile`` (30 passed; frozen, macros, antenna and levels not applicable) and **SIGNOFF PASS** ``rmu`` (32 passed; frozen and antenna not applicable), with lock, rebuilt and record passing at both levels, and the project's own checks (``make metrics check-scan check-reset``) passing with every planted fault caught. The figures repeat release 1.0.1's: flat setup +37.6 ps, flat hold +8.0 ps in both modes, tile insertion 210.7 ps, skew 23.7 ps in the tile and 55.6 ps across the unit, SLVT 2.7%, 0.9% and 2.4%, starting utilization 67.9%, channels 10.58 um.
- The released grade's final DEF, GDS and netlists of both levels, and both synthesized netlists, are byte-identical to release 1.0.1's (MD5, first 12 hex digits):

  ==========================  ============
  File                        MD5
  ==========================  ============
  build/tile/final.def        1bdfd921b361
  build/tile/final.v          d0e95c8b2cae
  build/tile/final.gds        1a714ec14c99
  build/top/final.def         6cfe705d9e19
  build/top/final.v           59c49520ca3a
  build/top/final.gds         bb76875457ec
  build/tile/synth.v          94af0cde98d6
  build/top/synth.v           47892ca0be0d
  ==========================  ============

- The grade's layouts built in the clone are byte-identical to those that runs signoff-tile-g1500-1 and signoff-top-g1500-1 signed off (final DEF, GDS and netlist of both levels: tile 94cbb7b5..., 36d6cbdc..., e926dc1a...; top 3e2d1383..., cbc4eb88..., 510df506...), and the grade's hand-off views of the second call equal the committed ones in views/g1500.
- The view check passed for every Liberty view of the released grade at every corner, with its eight planted faults caught; for the grade, the checks against the views' own port timing passed at every corner in the second call, and the checks between grid points were not reached.

Second call: the grade under ``--release``
------------------------------------------

After the failure, ``make -j14 GRADE=g1500 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` was run alone in the same clone, from 20:50. It rebuilt the deleted grids, and the grade's view check passed for every Liberty view of both levels at every corner, at the constraints' point and between grid points, with its eight planted faults caught. Then:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        30 of 30 items passed, 131 s
   PASS  drc          3 of 3 items passed, 739 s
   PASS  mutants      2 of 2 items passed, 987 s
   PASS  ir           2 of 2 items passed, 1285 s
   PASS  faults       6 of 6 items passed, 58 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rmu_tile_g1500: 30 passed; not applicable: frozen, macros, antenna, levels

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 9 s
   PASS  slack        36 of 36 items passed, 277 s
   PASS  ir           2 of 2 items passed, 1349 s
   PASS  drc          3 of 3 items passed, 1806 s
   PASS  mutants      2 of 2 items passed, 1956 s
   PASS  faults       8 of 8 items passed, 90 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rmu_g1500: 32 passed; not applicable: frozen, antenna

The grade's own checks then ran (``make GRADE=g1500 metrics check-scan check-reset``). When this record was written at 21:56, the scan shift and reset simulations, utilization, channels, SLVT share, the drop sum (VDD 1.25 x (0.279% + 0.963%) = 1.553%, against 3%) and the clock script (tile insertion 204.5 ps, 401.9 ps from the ``clk`` pin to any flip-flop, skew 28.5 ps in the tile and 37.9 ps across the unit) had passed, each with its planted fault caught, and flat timing was still running; its result is not recorded here.
These verdicts come from two calls of make on one build folder, not from the one clean call that a release needs, so they do not make release 1.1.

Views
-----

Sizes in bytes and the first 16 hex digits of each SHA-256, written by a loop of ``stat -L`` and ``sha256sum`` over build/views and build/g1500/views of the clone. The released grade's views have the checksums of release 1.0.1 but for the SPEF, whose date line differs.

Released grade (build/views):

================================  ============  ================
View                              Bytes         SHA-256
================================  ============  ================
rmu_tile/rmu_tile.gds               34,125,666  aedafbe65aa31ff8
rmu_tile/rmu_tile.v                  2,789,562  a3f84bb2d4634bed
rmu_tile/rmu_tile.lef                   28,744  21b49a94804306a8
rmu_tile/rmu_tile_slow.lib           1,322,777  2e04a2d547bdd5af
rmu_tile/rmu_tile_typical.lib        1,300,141  f4dc8f1cd792577c
rmu_tile/rmu_tile_fast.lib           1,286,849  2e25e34fd023bb53
rmu_tile/rmu_tile_slow.spef         45,061,948  bd52cf02668c84a5
rmu_tile/rmu_tile_typical.spef      45,061,948  bd52cf02668c84a5
rmu_tile/rmu_tile_fast.spef         45,061,948  bd52cf02668c84a5
rmu_tile/rmu_tile_func.sdc              83,203  81c8c41c3273bd94
rmu_tile/rmu_tile_shift.sdc             83,516  91ccd110f77aee5f
rmu/rmu.gds                         84,646,690  689fe34e9479b31a
rmu/rmu.v                            3,062,487  fdce6c695e2b743a
rmu/rmu.lef                            187,378  f1d6ac4b0d9d5195
rmu/rmu_slow.lib                     7,610,800  6a2c52e1f86772af
rmu/rmu_typical.lib                  7,535,557  0726f695f685c16c
rmu/rmu_fast.lib                     7,391,030  a1237cd7fcc5dafd
rmu/rmu_slow.spef                   58,817,709  c6c665a2ade5da8b
rmu/rmu_typical.spef                58,817,709  c6c665a2ade5da8b
rmu/rmu_fast.spef                   58,817,709  c6c665a2ade5da8b
rmu/rmu_func.sdc                       537,351  3e50ed3c12138490
rmu/rmu_shift.sdc                      534,147  200217ee0df6c916
================================  ============  ================

Grade g1500 (build/g1500/views):

================================  ============  ================
View                              Bytes         SHA-256
================================  ============  ================
rmu_tile/rmu_tile.gds               34,179,750  99d6f4281ca42623
rmu_tile/rmu_tile.v                  2,802,203  37c0bf315e6f9875
rmu_tile/rmu_tile.lef                   28,744  21b49a94804306a8
rmu_tile/rmu_tile_slow.lib           1,318,703  6d590326322a50c4
rmu_tile/rmu_tile_typical.lib        1,296,554  80d4aa51bc5ed242
rmu_tile/rmu_tile_fast.lib           1,285,695  2a32b0cd40948d3f
rmu_tile/rmu_tile_slow.spef         45,244,551  260b71958f34cacc
rmu_tile/rmu_tile_typical.spef      45,244,551  260b71958f34cacc
rmu_tile/rmu_tile_fast.spef         45,244,551  260b71958f34cacc
rmu_tile/rmu_tile_func.sdc              83,551  8c2a6bb0b84d64a7
rmu_tile/rmu_tile_shift.sdc             83,866  f40bcb7c483a9873
rmu/rmu.gds                         86,324,868  5c508b88e93d2562
rmu/rmu.v                            3,043,575  01b7546dfe34dfb5
rmu/rmu.lef                            187,378  f1d6ac4b0d9d5195
rmu/rmu_slow.lib                     7,615,317  55c0e6605cc1ddaa
rmu/rmu_typical.lib                  7,576,319  73fbe29ca51c4142
rmu/rmu_fast.lib                     7,492,236  a84af706c87a026e
rmu/rmu_slow.spef                   61,632,058  f88d556ffe66a051
rmu/rmu_typical.spef                61,632,058  f88d556ffe66a051
rmu/rmu_fast.spef                   61,632,058  f88d556ffe66a051
rmu/rmu_func.sdc                       552,905  115d5d6cfcff42a9
rmu/rmu_shift.sdc                      536,543  ceaae08d09f9cb07
================================  ============  ================

Not run
-------

In one clean call: the grade's checks between grid points, the whole sign-off of ``rmu_tile_g1500`` and ``rmu_g1500`` under ``--release``, and the grade's ``make metrics check-scan check-reset``; the second call above ran them, but not as part of the release run. The flat timing of the second call was not read. The grade's levels were signed off under ``--record`` in runs signoff-tile-g1500-1 and signoff-top-g1500-1 on the same layouts (runs/signoff.rst).
