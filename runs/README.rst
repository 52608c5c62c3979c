Runs
====

=====================  =========  ============  ========  ======  ==========  =========  ==========  ====================
Run                    Commit     Stage         WNS ps    TNS ps  Hold ps     Overflow   DRC         Area um2
=====================  =========  ============  ========  ======  ==========  =========  ==========  ====================
sizing                 83f2bf9    synthesis     +19       0       n/a         n/a        n/a         3,073.9 (tile)
place-1 tile           e2ac4cd    placement     +49.7     0       -8.1 ideal  7          not run     3,636.9
place-1 top            e2ac4cd    placement     +17.5     0       -0.8 ideal  38         not run     42,260
route-1 tile           8d98a26    routed        +24.8     0       +9.1        0          0 (router)  3,790
route-1 top            fe961a5    routed        +45.5     0       +11.8       0          0 (router)  42,571
signoff-tile-1         8d98a26    sign-off      +37.6     0       +8.0        0          0 (deck)    3,764.1, PASS
signoff-tile-ir        fe961a5    power, IR     n/a       n/a     n/a         n/a        n/a         IR 0.24%
signoff-top-1          fe961a5    sign-off      +48.5     0       +5.4        0          0 (deck)    3,453.1 own, FAIL
signoff-top-fix        678a592    structure,    n/a       n/a     n/a         n/a        n/a         pass
                                    crossings
metrics-1              fe961a5    own checks    +26.0     0       +7.3        n/a        n/a         flat, both levels
route-2 tile           58f3b0d    routed        +24.8     0       +9.1        0          0 (router)  3,790 (same as route-1)
route-2 top            58f3b0d    routed        +33.8     0       +7.8        0          0 (router)  42,587, new grid
signoff-top-ir         8fe5e4d    power, IR     n/a       n/a     n/a         n/a        n/a         IR 1.09%, pass
ci-1                   36de4c8    CI            n/a       n/a     n/a         n/a        n/a         1,304 s, pass
signoff-tile-2         1bc2da5    sign-off      +37.6     0       +8.0        0          0 (deck)    3,764.1, PASS
signoff-top-2          b724144    sign-off      +40.5     0       +2.6        0          0 (deck)    3,468.5 own, PASS
metrics-2              b724144    own checks    +37.6     0       +8.0        n/a        n/a         flat, both levels
release-1.0            f81069c    release       +40.5     0       +2.6        0          0 (deck)    both levels PASS
ci-2                   98b7d0a    CI            n/a       n/a     n/a         n/a        n/a         983 s, pass
views-1                9b49787    views         n/a       n/a     n/a         n/a        n/a         6 of 6 Liberty views pass
release-1.0.1          e1bc304    release       +40.5     0       +2.6        0          0 (deck)    both levels PASS
ci-3                   6ac62fa    CI            n/a       n/a     n/a         n/a        n/a         1,030 s, pass
signoff-tile-g1500-1   9d56db3    sign-off      +39.3     0       +7.7        0          0 (deck)    3,753.6, PASS g1500
signoff-top-g1500-1    00323f7    sign-off      +11.5     0       +6.0        40 / 22    0 (deck)    3,351.9 own, PASS g1500
metrics-g1500-1        00323f7    own checks    +25.0     0       +6.0        n/a        n/a         flat func, g1500
release-1.1 try 1      920ff50    release       n/a       n/a     n/a         n/a        n/a         grade half failed
release-1.1            1a0eb6e    release       +11.5     0       +2.6        40 / 22    0 (deck)    four levels PASS
flat-shift-1           47764b3    own checks    +427.6    0       n/a         n/a        n/a         flat shift setup, both
ci-4                   0932bca    CI            n/a       n/a     n/a         n/a        n/a         1,445 s, pass, both grades
signoff-grades-1       9f4a6ec    release       +11.5     0       +2.6        40 / 22    0 (deck)    four levels PASS
views-2                19e3765    views         n/a       n/a     n/a         n/a        n/a         12 of 12 Liberty views pass
ci-5                   dc35fd4    CI            n/a       n/a     n/a         n/a        n/a         2,067 s, pass, both grades
ci-6                   2dcf9c0    CI            n/a       n/a     n/a         n/a        n/a         1,487 s, pass, both grades
power-split-1          37b5c1d    power         n/a       n/a     n/a         n/a        n/a         release 1.1: 64.54 / 75.35 mW
power-gated-1          1926a9d    power         n/a       n/a     n/a         n/a        n/a         55.75 / 65.69 mW
rmu1350_fin            2ca547b    clocks        +47.9     0       +2.1        38 / 32    not run     mean FF +2.51 ps, open
rmu1500_fin            2ca547b    clocks        +9.7      0       +4.0        9 / 6      not run     mean within 1.5 ps
rmu1350_r2             22b10be    clocks        +47.1     0       +2.6        38 / 32    not run     mean within 2.4 ps
views-3                22b10be    views         n/a       n/a     n/a         n/a        n/a         11 of 12 Liberty views pass
drc-seeds-1.2          22b10be    drc           n/a       n/a     n/a         n/a        0 (deck)    4 seeds a top, 8 runs
signoff-tile-3         961727a    sign-off      +44.6     0       +5.9        1 / 1      0 (deck)    3,743.7, PASS
signoff-tile-g1500-2   11acd44    sign-off      +25.6     0       +6.0        0 / 0      0 (deck)    3,750.4, PASS g1500
signoff-top-3          11acd44    sign-off      +47.1     0       +2.6        38 / 32    0 (deck)    3,447.3 own, FAIL cross.
signoff-top-3-fix      5468326    crossings     n/a       n/a     n/a         n/a        n/a         8 of 8 pass, same layout
metrics-3              11acd44    own checks    +44.6     0       +5.9        n/a        n/a         flat, both levels
metrics-g1500-2        5468326    own checks    +6.8      0       +4.0        n/a        n/a         flat, both levels, g1500
ci-7                   ef168a9    CI            n/a       n/a     n/a         n/a        n/a         1,155 s, pass, 4 proofs
views-4                068b697    views         n/a       n/a     n/a         n/a        n/a         12 of 12 Liberty views pass
signoff-tile-g1500-3   8e82fac    sign-off      +25.6     0       +6.0        0 / 0      0 (deck)    3,750.4, PASS g1500
signoff-top-g1500-2    8e82fac    sign-off      +9.7      0       +4.0        9 / 6      0 (deck)    3,490.0 own, FAIL record
metrics-g1500-3        d42fdce    own checks    n/a       n/a     n/a         n/a        n/a         drop sum, mean arrival
release-1.2            d42fdce    release       +9.7      0       +2.6        38 / 32     0 (deck)    four levels PASS
ci-8                   01a9583    CI            n/a       n/a     n/a         n/a        n/a         951 s, pass, 4 proofs
=====================  =========  ============  ========  ======  ==========  =========  ==========  ====================

Records: sizing.rst (first synthesis and ``ENTRIES``), place.rst (placement of both levels), route.rst (clock trees, routing and GDS), power.rst (the top's static drop and the grid redesign), signoff.rst (sign-off runs), closure.rst (each class of miss and the project's own checks on the closing layouts), ci.rst (CI's wall time), release-1.0.rst and release-1.0.1.rst (the releases), release-1.1.rst (release 1.1 of both grades, and its first attempt), grade-1500.rst (the 1,500 MHz grade: its gap, closure by class, global-route gate and own checks), views.rst (the hand-off views of release 1.0.1, and the pulse widths and leakage added after release 1.1), power-recovery.rst (release 1.2: the split of release 1.1's power, the levers, the power of the final layouts and the mean clock arrival of the rebuilt trees), release-1.2.rst (release 1.2 in preparation: power and mean arrival beside release 1.1, drc with four further seeds, what has not run), drc-windows-1.2.txt (the windows of each drc run, written by scripts/metrics/drc_windows.py). runs/signoff.csv holds the figures that signoff-tile-3, signoff-top-3 and signoff-tile-g1500-2 recorded, and signoff-top-g1500-1's (release 1.1) for the grade's top, whose whole run on release 1.2's layout has not been made. The overflow of signoff-top-g1500-1 is global routing's tracks over capacity before and after its repairs. The route-2 rows are the flow's own final reports, the sign-off rows sign-off's figures. The flat-shift-1 row gives flat setup at SS in ``shift``, the worse of the two grades (the grade's is +527.6 ps). The release-1.1 and signoff-grades-1 rows give the worst of their four levels: setup at the grade's top, hold at the released grade's top, and the grade top's overflow; signoff-grades-1 is the release's command again at commit 9f4a6ec (runs/release-1.1.rst).
