Release 1.1
===========

Release 1.1 of Nisida-RMU is commit 1a0eb6e. It carries both speed grades, the released grade at 1,350 MHz (``clk`` at 740.7 ps) and grade g1500 at 1,500 MHz (666.6 ps), built and signed off from one clean build in one call of make. Its first attempt, at commit 920ff50, failed for a fault of that run's set-up and is kept below as history.

Command
-------

A fresh clone of commit 1a0eb6e, placed beside the locked limits so that the lock is compared, with build/ a link to an empty folder::

    git clone REPOSITORY release && cd release
    ln -s EMPTY_FOLDER build
    /usr/bin/time -v make -j14 signoff-grades SIGNOFF_FLAGS=--release SIGNOFF_CORES=12

Nothing else ran in the clone while the call ran, and no other run used the machine. The call started at 22:31:51 and ended at 01:25:39: 2:53:48 (10,428 s) of wall time, at 7.26 GB of memory at most, exit 0. ``signoff-grades`` synthesized both levels once and laid out both grades side by side (both GDS at 22:45:29), and then ran ``make signoff`` for the released grade and ``make GRADE=g1500 signoff`` for the grade, each of which ran sign-off's parasitics check alone on each level for the views' SPEF, wrote the hand-off views of both levels, checked every Liberty view at every corner (at the constraints' own point and between grid points) and the check's eight planted faults, ran the whole sign-off of the tile and then of the top under ``--release``, and then the project's own checks (``make metrics check-scan check-reset``). Times of day from the files' dates in the clone:

=====================================================  ==========
Step                                                   Ended
=====================================================  ==========
layouts of both grades, both levels                    22:45:29
released grade: views and view check                   22:47 (SPEF), views before 23:00
released grade: sign-off of ``rmu_tile``               23:26:05
released grade: sign-off of ``rmu``                    23:56:15
released grade: own checks                             00:02:44
grade g1500: views and view check                      00:06 (SPEF), views after it
grade g1500: sign-off of ``rmu_tile_g1500``            00:47:57
grade g1500: sign-off of ``rmu_g1500``                 01:19:11
grade g1500: own checks                                01:25:39
=====================================================  ==========

Verdicts
--------

All four levels are SIGNOFF PASS under ``--release``, with nothing open: signoff/pending is empty, each report's list of checks not run is empty, and the lock, rebuilt and record checks pass at every level. Excerpts, in the order of the run:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        30 of 30 items passed, 142 s
   PASS  drc          3 of 3 items passed, 873 s
   PASS  mutants      2 of 2 items passed, 933 s
   PASS  ir           2 of 2 items passed, 1159 s
   PASS  faults       6 of 6 items passed, 50 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rmu_tile: 30 passed; not applicable: frozen, macros, antenna, levels

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 8 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  ir           2 of 2 items passed, 1159 s
   PASS  mutants      2 of 2 items passed, 1612 s
   PASS  drc          3 of 3 items passed, 1709 s
   PASS  faults       8 of 8 items passed, 94 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rmu: 32 passed; not applicable: frozen, antenna

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        30 of 30 items passed, 172 s
   PASS  drc          3 of 3 items passed, 881 s
   PASS  mutants      2 of 2 items passed, 1072 s
   PASS  ir           2 of 2 items passed, 1457 s
   PASS  faults       6 of 6 items passed, 71 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rmu_tile_g1500: 30 passed; not applicable: frozen, macros, antenna, levels

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 7 s
   PASS  slack        36 of 36 items passed, 292 s
   PASS  ir           2 of 2 items passed, 1372 s
   PASS  drc          3 of 3 items passed, 1654 s
   PASS  mutants      2 of 2 items passed, 1750 s
   PASS  faults       8 of 8 items passed, 119 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rmu_g1500: 32 passed; not applicable: frozen, antenna

The figures that sign-off recorded equal those of runs signoff-tile-2 and signoff-top-2 for the released grade and of signoff-tile-g1500-1 and signoff-top-g1500-1 for the grade (runs/signoff.csv):

=====================================  ============  ============  ==============  ==============
Figure (sign-off's report)             ``rmu_tile``  ``rmu``       ``rmu_tile_``   ``rmu_g1500``
                                                                   ``g1500``
=====================================  ============  ============  ==============  ==============
period                                 740.7 ps      740.7 ps      666.6 ps        666.6 ps
setup slack, worst corner and mode     +37.6 ps      +40.5 ps      +39.3 ps        +11.5 ps
hold slack, worst corner and mode      +8.0 ps       +2.6 ps       +7.7 ps         +6.0 ps
``clk`` port registers, offset         15.0 ps       28.9 ps       20.8 ps         16.8 ps
power at TT, peak workload             5.18 mW       64.5 mW       6.27 mW         75.3 mW
static drop, worst rail                0.240%        1.094%        0.279%          0.996%
=====================================  ============  ============  ==============  ==============

The port registers' offsets are sign-off's, in ``func`` at SS, against 37.0 ps allowed at 740.7 ps and 33.3 ps at 666.6 ps. The grade's top has its ``clk`` port registers' mean clock arrival at 398.2 ps at SS, 280.6 ps at TT and 214.9 ps at FF, as *Nisida-RMU integration notes* state.

View check
----------

Every Liberty view of both levels of both grades passed at every corner: at the constraints' own point (698 figures a tile view, 4,792 a top view, largest difference 0.00 ps) and between grid points (3,792 and 20,512 figures, largest difference 3.15 ps in the released grade and 3.09 ps in the grade, within the check's tolerance). The check caught each of its eight planted faults in both grades. The committed text views in views/ and views/g1500/, and both bump maps, equal those built in the clone (cmp).

The project's own checks
------------------------

``make metrics check-scan check-reset`` passed in both grades, each check with its planted fault caught:

=====================================  ==========================  ==========================  ================
Check                                  Released grade              Grade g1500                 Target
=====================================  ==========================  ==========================  ================
flat setup at SS, ``func``             +37.6 ps                    +25.0 ps                    0 at least
flat hold at FF, ``func``              +8.0 ps                     +6.0 ps                     0 at least
flat hold at FF, ``shift``             +8.0 ps                     +6.0 ps                     0 at least
tile insertion                         210.7 ps                    204.5 ps                    380 ps at most
``clk`` pin to any flip-flop           387.2 ps                    401.9 ps                    650 ps at most
skew in a tile / across the unit       23.7 / 55.6 ps              28.5 / 37.9 ps              60 / 120 ps
SLVT share tile / top / unit           2.7 / 0.9 / 2.4%            14.7 / 5.7 / 13.5%          32% at most
starting utilization (final)           67.9% (83.1%)               67.9% (82.8%)               67% to 69%
channels                               10.58 um                    10.58 um                    12 um at most
drop sum at 1.25 x power, VDD / VSS    1.661 / 1.504%              1.553 / 1.547%              3% at most
scan shift, 16 top chains, 2 a tile    every chain shifted         every chain shifted
reset simulation, tile and top         no control output unknown   no control output unknown
=====================================  ==========================  ==========================  ================

Flat setup is measured at SS in ``func`` and flat hold at FF in both modes; flat setup in ``shift`` is not part of the project's flat timing in this release (sign-off times it at each level: +4.95 ns in the tile and +528 ps at the top in the grade).

Byte-identical layouts
----------------------

The released grade's final DEF, GDS and netlists of both levels, and both synthesized netlists, are byte-identical to release 1.0.1's (MD5, first 12 hex digits; the GDS and netlists also carry release 1.0.1's SHA-256 in the view table below):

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

The grade's top passed its global-route gate in the clone as before (the routing log: 40 tracks over capacity on 38 edges before the repairs and 22 on 21 edges after, against 46 and 32 at most). The grade's layouts are byte-identical to those that runs signoff-tile-g1500-1 and signoff-top-g1500-1 signed off and to the first attempt's:

==========================  ============
File                        MD5
==========================  ============
build/g1500/tile/final.def  94cbb7b57997
build/g1500/tile/final.v    e926dc1a9b6d
build/g1500/tile/final.gds  36d6cbdc97e5
build/g1500/top/final.def   3e2d13836aad
build/g1500/top/final.v     510df5066bf6
build/g1500/top/final.gds   cbc4eb88234b
==========================  ============

Views
-----

Sizes in bytes and the first 16 hex digits of each SHA-256, written by a loop of ``stat -L`` and ``sha256sum`` over build/views and build/g1500/views of the clone (GDS and netlists through their links). The released grade's views have release 1.0.1's checksums but for the SPEF, whose date line differs.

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
rmu_tile/rmu_tile_slow.spef         45,061,948  e6bbde4f507278a9
rmu_tile/rmu_tile_typical.spef      45,061,948  e6bbde4f507278a9
rmu_tile/rmu_tile_fast.spef         45,061,948  e6bbde4f507278a9
rmu_tile/rmu_tile_func.sdc              83,203  81c8c41c3273bd94
rmu_tile/rmu_tile_shift.sdc             83,516  91ccd110f77aee5f
rmu/rmu.gds                         84,646,690  689fe34e9479b31a
rmu/rmu.v                            3,062,487  fdce6c695e2b743a
rmu/rmu.lef                            187,378  f1d6ac4b0d9d5195
rmu/rmu_slow.lib                     7,610,800  6a2c52e1f86772af
rmu/rmu_typical.lib                  7,535,557  0726f695f685c16c
rmu/rmu_fast.lib                     7,391,030  a1237cd7fcc5dafd
rmu/rmu_slow.spef                   58,817,709  22d6606ae88c0645
rmu/rmu_typical.spef                58,817,709  22d6606ae88c0645
rmu/rmu_fast.spef                   58,817,709  22d6606ae88c0645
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
rmu_tile/rmu_tile_slow.spef         45,244,553  e7ac026051e97181
rmu_tile/rmu_tile_typical.spef      45,244,553  e7ac026051e97181
rmu_tile/rmu_tile_fast.spef         45,244,553  e7ac026051e97181
rmu_tile/rmu_tile_func.sdc              83,551  8c2a6bb0b84d64a7
rmu_tile/rmu_tile_shift.sdc             83,866  f40bcb7c483a9873
rmu/rmu.gds                         86,324,868  5c508b88e93d2562
rmu/rmu.v                            3,043,575  01b7546dfe34dfb5
rmu/rmu.lef                            187,378  f1d6ac4b0d9d5195
rmu/rmu_slow.lib                     7,615,317  55c0e6605cc1ddaa
rmu/rmu_typical.lib                  7,576,319  73fbe29ca51c4142
rmu/rmu_fast.lib                     7,492,236  a84af706c87a026e
rmu/rmu_slow.spef                   61,632,060  49fda83427f557f2
rmu/rmu_typical.spef                61,632,060  49fda83427f557f2
rmu/rmu_fast.spef                   61,632,060  49fda83427f557f2
rmu/rmu_func.sdc                       552,905  115d5d6cfcff42a9
rmu/rmu_shift.sdc                      536,543  ceaae08d09f9cb07
================================  ============  ================

Both bump maps (build/top/bumps.csv and build/g1500/top/bumps.csv) are 626 bytes with SHA-256 674f26bb69e7f13f, as in release 1.0.1.

Not run
-------

- Flat setup in ``shift`` mode (see the own checks above); sign-off's slack check times both modes at each level. It was added after the release (below).
- The drc check ran on 157 of each top's 784 windows, as sign-off draws them; the tiles' checks ran on their whole area.
- The Liberty views carry no pulse-width, minimum-period or power data, and are compared with OpenSTA, not with circuit simulation (runs/views.rst).
- CI's own check command (``make -j3 check``) was not part of this call; the call ran the sign-off of both grades.
- The make rule that keeps the grids between grid points across calls did not keep them (its pattern matched no rule's target pattern, so make still removed them as intermediate files at the end of each grade). Within one call, as here, each grade's check read its grids before they were removed.

After the release
-----------------

Commit 47764b3 changes no layout, view or constraint. In the release's clone, after that commit's scripts were copied in (run flat-shift-1):

- Flat timing gained setup at SS in ``shift`` and now requires setup at SS and hold at FF in both modes, with a second planted fault (a missing report), which it caught. ``make metrics-timing`` passed in both grades: setup at SS in ``shift`` +427.6 ps in the released grade and +527.6 ps in the grade, the other three figures as above.
- The grids between grid points are now kept by name. ``make GRADE=g1500 check-views-tile-fast`` rebuilt the three grids of that view, passed (3,792 figures, largest difference 1.27 ps, as in the release), and the grids were still there after make exited.

Repeat at commit 9f4a6ec (run signoff-grades-1)
-----------------------------------------------

The release's command was run once more, from a fresh clone of commit 9f4a6ec beside the locked limits, with build/ a link to an empty folder, to try the make rules of commit 47764b3 in a whole call: ``/usr/bin/time -v make -j14 signoff-grades SIGNOFF_FLAGS=--release SIGNOFF_CORES=12``. It started at 02:58:33 and ended at 06:07:25 (3:08:56), at 7.05 GB of memory at most, exit 0. Other runs shared the machine for most of the call (a second build of both grades' layouts and views), so its wall time is not comparable with the release's.

- ``rmu_tile``, ``rmu``, ``rmu_tile_g1500`` and ``rmu_g1500``: SIGNOFF PASS under ``--release``, 30, 32, 30 and 32 checks passed.
- Every Liberty view of both grades passed the view check at every corner, and the eight planted view faults were caught.
- The project's own checks passed in both grades, flat setup at SS in ``shift`` with them: +427.6 ps in the released grade and +527.6 ps in the grade, with flat setup at SS in ``func`` +37.6 and +25.0 ps and flat hold at FF +8.0 and +6.0 ps in both modes; every planted fault of ``make metrics`` was caught, the missing report among them.
- The grids between grid points were still in build/views/grid and build/g1500/views/grid after the call (18 in each).
- The final DEF, GDS and netlists of both levels of both grades have the MD5 sums given above for release 1.1.

History
-------

The first attempt, at commit 920ff50, stopped in the grade's view check. It is kept as it was written.

First attempt: command
~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit 920ff50, placed beside the locked limits so that the lock is compared, with build/ a link to an empty folder::

    git clone REPOSITORY release && cd release
    ln -s EMPTY_FOLDER build
    make -j14 signoff-grades SIGNOFF_FLAGS=--release SIGNOFF_CORES=12

The call started at 18:45 and exited 2 after 1:38:20 (5,900 s), at 7.2 GB of memory at most. It built the layouts of both grades side by side, then ran ``make signoff`` of the released grade to its end, and then ``make GRADE=g1500 signoff``, which failed in the grade's view check.

First attempt: what failed, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To save time, a second call, ``make -j4 GRADE=g1500 view-files check-views SIGNOFF_CORES=4``, was started in the same clone at 19:22, while the first call ran the released grade's sign-off. It built the grade's hand-off views and passed their check, and on its exit make deleted the grids between grid points as intermediate files. When the first call reached the grade, it found the views up to date and the between-grid files gone, and each ``check-views`` target failed with ``build/g1500/views/grid/..._between_....grid is missing or empty``. The view check did what it should; the fault was running two calls of make on one build folder. The release run must be one call.

First attempt: what it showed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

First attempt: a second call, the grade under ``--release``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
