CI wall time
============

CI runs ``.ci/run``, which installs its packages and calls the README's test command, ``make -j3 check SIGNOFF_CORES=5``, with an empty HOME. It was timed on a fresh clone of commit 36de4c8 with an empty build folder (a real folder inside the clone, not a link), on this 15-core machine while other runs used about half of its cores.

=======================  =====================================================================  ==========
Step                     What ran                                                               Finished
=======================  =====================================================================  ==========
start                                                                                           0:00
tile layout              synthesis to GDS and views of ``rmu_tile``                             4:31
top layout               synthesis to GDS of ``rmu``                                            12:21
tile function checks     lock (not applicable without the locked limits), design, bench,        8:07
                         coverage, mutants (484 s)
top function checks      the same for ``rmu``, mutants 896 s                                    15:00
after routing            routed check and its faults, equivalence of both final netlists,       21:44
                         early sign-off of both placed levels, floorplan check and its
                         faults, scan shift and reset simulations with their faults
=======================  =====================================================================  ==========

The whole call took 1,304 s and exited 0. The routed top DEF of the clone was identical to that of the development build (same MD5), so the flow repeats exactly at its pinned thread counts. The limit for a CI run is three hours, and the aim is under two. The run above leaves a wide margin for a slower runner, and the steps that bound it are the top's mutants and the top's layout, which run side by side.

Not covered by CI: the whole sign-off runs (about an hour and a half for the top, most of it DRC), the power and IR checks, the project's metrics, and the lock comparison, which needs the locked limits beside the checkout.
