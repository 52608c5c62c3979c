CI wall time
============

CI runs ``.ci/run``, which installs its packages and calls the README's test command, ``make -j3 check SIGNOFF_CORES=5``, with an empty HOME. A CI run aims at 30 minutes of wall time. It was timed twice on a fresh clone with an empty build folder (a real folder inside the clone, not a link) on this 15-core machine. Run ci-1, at commit 36de4c8 before the testbench was strengthened, shared the machine with other runs that used about half of its cores. Run ci-2, at commit 98b7d0a with the bench and configuration of release 1.0, had the machine to itself.

Run ci-1:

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

Run ci-2 took 983 s and exited 0. The tile's layout was done after 3:31 and the top's after 10:00, the tile's function checks after 6:56 (mutants 413 s) and the top's after 12:10 (mutants 726 s), and the checks after routing ended at 16:23.

The call of ci-1 took 1,304 s and exited 0. The routed top DEF of the clone was identical to that of the development build (same MD5), so the flow repeats exactly at its pinned thread counts. The steps that bound it are the top's mutants and the top's layout, which run side by side.

Not covered by CI: the whole sign-off runs (about an hour and a half for the top, most of it DRC), the power and IR checks, the project's metrics, and the lock comparison, which needs the locked limits beside the checkout.

Run ci-3, at commit 6ac62fa with the views of release 1.0.1 (which CI does not build), took 1,030 s and exited 0, on a fresh clone with an empty build folder, started with an empty environment but for PATH, FLOW_HOME and PDK_ROOT, while no other run used the machine.

With the 1,500 MHz grade
------------------------

From commit 60c580f, ``make check`` also lays out grade g1500 through detailed routing (``route-g1500``, in build/g1500) and runs its routed check, its early sign-off of both placed levels and its floorplan check. The grade shares the released grade's synthesis and function checks. CI's own run of commit 6711356, the first to land with the grade's top routed past its global-route gate, passed in 1,895 s. Its steps were not timed one by one, so how the 865 s more than run ci-3 (1,030 s, without the grade) divide among the grade's steps was not measured. The layouts of the grade's top changed after that commit (runs/grade-1500.rst, "Global-route gate"). CI's own run of commit 5e0e8be, with the grade's final settings of both levels (the top's from commit 00323f7) and the views of both grades, passed in 1,768 s, 127 s less than that of commit 6711356; its steps were not timed one by one either.

Run ci-4, at commit 0932bca (release 1.1's layouts of both grades), ran ``.ci/run`` on a fresh clone with an empty build folder (a real folder inside the clone), started with an empty environment but for PATH, FLOW_HOME and PDK_ROOT, while no other run used the machine. It took 1,445 s (24:05) at 2.6 GB of memory at most, and exited 0. The grade's tile was routed after 3:20 and its top after 10:26, the released grade's tile after 10:45 and its top after 16:02 (from the files' dates); the routed checks of all four levels, both grades' floorplan checks, the early sign-offs and the scan shift and reset simulations passed, each planted fault caught. The final DEF of both tops equal release 1.1's (MD5). The clone stood beside the locked limits, so sign-off's lock check ran and passed, where a CI runner without them skips it.

Run ci-5, at commit dc35fd4 (the views' pulse widths and leakage, and the whole-grid write), ran ``.ci/run`` on a fresh clone with build/ a link to an empty folder under /var/cache, started with an empty environment but for PATH, FLOW_HOME and PDK_ROOT. It took 2,067 s (34:27) at 2.6 GB of memory at most, and exited 0. For its first two minutes or so, one OpenSTA session of a view test ran beside it; otherwise the machine was idle, and why it took 622 s longer than ci-4 was not traced. The grade's tile was routed after 4:27 and its top after 13:40, the released grade's tile after 13:48 and its top after 21:56 (from the files' dates); the routed checks of all four levels, both grades' floorplan checks, the early sign-offs and the scan shift and reset simulations passed, each planted fault caught. The final DEF of all four levels equal release 1.1's (MD5).

Run ci-6, at commit 2dcf9c0 (release 1.2's clock gates, tile outline, route gates and clock root ECO), ran ``.ci/run`` on a fresh clone with build/ a link to an empty folder under /var/cache. It took 1,487 s and exited 0. The gating test passed and caught its planted fault, equivalence proved both final netlists against the new RTL, and the final DEFs of all four levels had the development build's MD5s (af18b375caad, ead4f20061ba, 4007f85b1175 and 5d1fedec3aab).

Run ci-7, at commit ef168a9, is the first with equivalence of the grade's two final netlists in ``make check``, so that CI proves all four final netlists of the two grades against the RTL. It ran ``.ci/run`` on a fresh clone with build/ a link to an empty folder under /var/cache, started with an empty environment but for PATH, FLOW_HOME and PDK_ROOT, while no other run used the machine. It took 1,155 s (19:15), 10:45 under the 30-minute aim, at 2.6 GB of memory at most, and exited 0. Both of the grade's final netlists were proved equal to the RTL, the tile's and the top's with the tiles compared at their pins, in 5 s and 4 s; so were the released grade's. The grade's tile was routed after 2:02 and its top after 6:16, the released grade's tile after 7:43 and its top after 12:12 (from the files' dates), and the top's mutants took 648 s. The final DEFs of all four levels had the MD5s of release 1.2's layouts (af18b375caad, c11b903bebbf, 4007f85b1175 and 5d1fedec3aab). CI's own run of the landing before it (commit c52f7eb, without the grade's proofs) passed in 1,967 s, 167 s over the aim; its steps were not timed, and the runner it used was not measured against this machine.

Run ci-8, at commit 01a9583 (release 1.2's record; the views and configuration of release 1.2), ran ``.ci/run`` in the same way on a fresh clone with build/ a link to an empty folder under /var/cache, while no other run used the machine. It took 951 s (15:51), 14:09 under the 30-minute aim, at 2.6 GB of memory at most, and exited 0. All four final netlists were proved equal to the RTL (3 to 5 s each), every planted fault of the routed, floorplan, scan, reset and gating checks was caught, and the top's mutants took 582 s. The grade's tile was routed after 1:45 and its top after 4:42, the released grade's tile after 5:43 and its top after 9:31, and the final DEFs of all four levels had release 1.2's MD5s.
