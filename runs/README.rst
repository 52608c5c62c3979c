Runs
====

=========  =========  ==========  ========  ========  ==========  =========  =========  ====================
Run        Commit     Stage       WNS ps    TNS ps    Hold ps     Overflow   DRC        Area um2
=========  =========  ==========  ========  ========  ==========  =========  =========  ====================
sizing     83f2bf9    synthesis   +19       0         n/a         n/a        n/a        3,073.9 (tile)
place-1    e2ac4cd    placement   +49.7     0         -8.1 ideal  7          not run    3,636.9 (tile)
place-1    e2ac4cd    placement   +17.5     0         -0.8 ideal  38         not run    42,260 (top)
=========  =========  ==========  ========  ========  ==========  =========  =========  ====================

Records: sizing.rst (first synthesis and ``ENTRIES``), place.rst (placement of both levels).
