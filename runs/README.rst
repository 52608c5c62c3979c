Runs
====

===================  =========  ============  ========  ======  ==========  =========  ==========  ====================
Run                  Commit     Stage         WNS ps    TNS ps  Hold ps     Overflow   DRC         Area um2
===================  =========  ============  ========  ======  ==========  =========  ==========  ====================
sizing               83f2bf9    synthesis     +19       0       n/a         n/a        n/a         3,073.9 (tile)
place-1 tile         e2ac4cd    placement     +49.7     0       -8.1 ideal  7          not run     3,636.9
place-1 top          e2ac4cd    placement     +17.5     0       -0.8 ideal  38         not run     42,260
route-1 tile         8d98a26    routed        +24.8     0       +9.1        0          0 (router)  3,790
route-1 top          fe961a5    routed        +45.5     0       +11.8       0          0 (router)  42,571
signoff-tile-1       8d98a26    sign-off      +37.6     0       +8.0        0          0 (deck)    3,764.1, PASS
signoff-tile-ir      fe961a5    power, IR     n/a       n/a     n/a         n/a        n/a         IR 0.24%
signoff-top-1        fe961a5    sign-off      +48.5     0       +5.4        0          0 (deck)    3,453.1 own, FAIL
signoff-top-fix      678a592    structure,    n/a       n/a     n/a         n/a        n/a         pass
                                crossings
metrics-1            fe961a5    own checks    +26.0     0       +7.3        n/a        n/a         flat, both levels
===================  =========  ============  ========  ======  ==========  =========  ==========  ====================

Records: sizing.rst (first synthesis and ``ENTRIES``), place.rst (placement of both levels), route.rst (clock trees, routing and GDS), signoff.rst (sign-off runs and the project's own checks). runs/signoff.csv holds the figures that the tile's whole run recorded.
