Release 1.2
===========

Release 1.2 of Nisida-RMU recovers power at the peak workload with clock gates in the RTL (doc/plan.rst, "Power"), in both speed grades, with every other target as released. **It has not been made yet**: this record gives what its layouts measure in the runs made so far, and what is still to run. Release 1.1 (commit 1a0eb6e) remains the signed-off release.

State
-----

- RTL frozen at commit 11a696a (the README states it); both grades are laid out from it by the same scripts, the released grade's top with the clock root settings of commit 22b10be and the grade's with those of commit 2ca547b.
- Whole sign-off with ``--record`` on these layouts: signoff-tile-3 and signoff-tile-g1500-2 SIGNOFF PASS; signoff-top-3 SIGNOFF FAIL on crossings alone (a configuration entry named the APB register that ended a scan segment in release 1.1's layouts; with the entry mended, commit 5468326, ``--only crossings`` on the same layout passes, run signoff-top-3-fix); the 1,500 MHz top has had no whole run on its release 1.2 layout, only runs of some of sign-off's checks (rmu1500_fin, rmu_g1500.record). runs/signoff.rst gives each run.
- Hand-off views of both grades rebuilt (commits e6ad46e, 961727a, 11acd44). Eleven of the twelve Liberty views pass the project's view check at the constraints' point and between grid points. The released grade's fast top view fails between grid points at four figures: ``scan_out[9]``'s falling output transition at 50 fF (midway between the grid's loads of 40 and 60 fF) is 50.05 ps in the view against 47.61 ps timed, 2.43 ps off where 2.38 ps (5%) is allowed. It stands in signoff/pending as ``flow.rmu:view_check``. The next step is a finer load grid (loads 50 and 70 fF added, checked midway at 6.25, 45 and 75 fF, so that the widest load interval is checked too); its views were being built when this record was written and are not committed.
- The release run from a fresh clone (``make -j14 signoff-grades SIGNOFF_FLAGS=--release``) has not been run; it needs signoff/pending empty, so it waits for the views above.

Power beside release 1.1
------------------------

Sign-off's ``power_mw`` at TT on the locked bench's ``workload`` run, with each tile at its own whole run's figure:

=================================  ===========  ===========  ===========  ===========
Figure                             1,350 MHz,   1,350 MHz,   1,500 MHz,   1,500 MHz,
                                   release 1.1  release 1.2  release 1.1  release 1.2
=================================  ===========  ===========  ===========  ===========
one tile                           5.178 mW     5.018 mW     6.269 mW     6.029 mW
top's own cells                    23.11 mW     15.73 mW     25.19 mW     17.46 mW
unit                               64.5 mW      55.88 mW      75.3 mW      65.70 mW*
goal                                            58.0 mW                   67.7 mW
energy per lookup                  47.8 pJ      41.4 pJ      50.2 pJ      43.8 pJ*
=================================  ===========  ===========  ===========  ===========

Release 1.2's tile figures are those of runs signoff-tile-3 and signoff-tile-g1500-2, the 1,350 MHz unit's that of run signoff-top-3. The figures marked * are not a whole run's: the grade's top was measured by sign-off's power check alone (run build/signoff/rmu_g1500.record, 17.46 mW of its own cells, which counts no tile power without a passing tile run beside it), and the eight tiles are added at signoff-tile-g1500-2's 6.029 mW, as sign-off adds them in a whole run. Its mean arrivals are those of run rmu1500_fin (``--only parasitics,slack,clocks``) on the same layout. The split of the final layouts by unit and by kind, beside the split before the clock root change and release 1.1's, is in runs/power-recovery.rst ("Measured" and "Power of the final layouts"): the header wires from S1 to the crossbar, the S1 registers and the one-hot selects draw 6.06 and 7.36 mW less than in release 1.1 at 1,350 and 1,500 MHz, and each tile 0.16 and 0.24 mW less.

Mean clock arrival beside release 1.1
-------------------------------------

Sign-off's ``clock_arrival_clk_func_*`` over the top's registers, to which the neighbouring units are matched (at most 2.5 ps from release 1.1's; ``scripts/metrics/mean_arrival.py``):

=====  ==================================  ==================================
Corner 1,350 MHz: 1.1, 1.2 (difference)     1,500 MHz: 1.1, 1.2 (difference)
=====  ==================================  ==================================
SS     376.4, 374.03 (-2.37)                     398.2, 398.06 (-0.14)
TT     262.7, 262.30 (-0.40)                     280.6, 282.04 (+1.44)
FF     198.9, 200.23 (+1.33)                     214.9, 216.31 (+1.41)
=====  ==================================  ==================================

DRC with four further seeds
---------------------------

Sign-off's drc draws 157 of each top's 784 windows. On release 1.2's final layouts of both tops it was run with seeds 1 to 4, side by side, each with its own output folder (``signoff run signoff/rmu.toml --only drc --seed N -j 2 --out build/signoff/rmu.drc-seedN``, and the same for ``rmu_g1500``), at commit 22b10be's layouts (final top DEF MD5s c11b903bebbf and 5d1fedec3aab). Each run took 78 to 185 minutes, at a lower priority than the other runs on the machine. ``make metrics-drc-windows`` (scripts/metrics/drc_windows.py) placed each run's windows on the 28 x 28 grid from the files that the run streamed:

=======================  ===========  ============  ===============  ============
Run                      Windows      New windows   Judged markers   Stock markers
=======================  ===========  ============  ===============  ============
``rmu`` whole run (signoff-top-3)  157          157           0                191,334
``rmu`` seed 1           157          79     0                180,181
``rmu`` seed 2           157          64     0                192,203
``rmu`` seed 3           157          55     0                192,476
``rmu`` seed 4           157          46     0                191,594
``rmu_g1500`` seed 1     157          157     0                181,225
``rmu_g1500`` seed 2     157          80     0                192,350
``rmu_g1500`` seed 3     157          68     0                193,672
``rmu_g1500`` seed 4     157          44     0                192,457
=======================  ===========  ============  ===============  ============

"New windows" counts those that no run above it in the table drew. Together the draws covered 401 of the 784 windows at 1,350 MHz (the whole run's and the four seeds') and 349 at 1,500 MHz (the four seeds'; the grade's top has had no whole run on release 1.2's layout). No judged marker was found, so nothing was fixed. The stock markers lie in the rules that stock blocks break too, which sign-off does not judge. The draws overlap more than independent draws of 157 windows would, which suggests that sign-off does not draw the windows uniformly; this was not examined further. The window lists of every run are in runs/drc-windows-1.2.txt, written by scripts/metrics/drc_windows.py.

The configuration read path
---------------------------

Its row of the closure-by-class table, on release 1.2's layouts, is in runs/grade-1500.rst: +53.5 ps on the released grade's layout timed at 666.6 ps (release 1.0.1's layout: -6.9 ps), +72.7 ps setup at SS and +93.5 ps hold at FF on the grade's layout.

The project's own checks
------------------------

Run on release 1.2's layouts with the sign-off parasitics of each level (``make metrics-utilization metrics-channels metrics-clock metrics-slvt metrics-timing``, then ``metrics-ir metrics-arrival`` after signoff-top-3; ``make check-scan check-reset check-gating``; ``GRADE=g1500`` for the grade, whose ``metrics-ir`` and ``metrics-arrival`` need its top's whole run and were not run). Each check's planted fault was caught.

=====================================  ==========================  ==========================  ================
Check                                  Released grade (metrics-3)  Grade g1500                 Target
                                                                   (metrics-g1500-2)
=====================================  ==========================  ==========================  ================
flat setup at SS, ``func`` / ``shift`` +44.6 / +546.5 ps           +6.8 / +507.6 ps            0 at least
flat hold at FF, ``func`` / ``shift``  +5.9 / +5.9 ps              +4.0 / +4.0 ps              0 at least
tile insertion                         210.8 ps                    209.2 ps                    380 ps at most
``clk`` pin to any flip-flop           388.0 ps                    415.9 ps                    650 ps at most
skew in a tile / across the unit       22.9 / 52.8 ps              22.1 / 53.9 ps              60 / 120 ps
SLVT share tile / top / unit           5.8 / 2.4 / 5.4%            14.9 / 5.4 / 13.5%          32% at most
starting utilization (final)           67.6% (82.6%)               67.6% (82.8%)               67% to 69%
channels                               10.58 um                    10.58 um                    12 um at most
drop sum at 1.25 x power, VDD / VSS    1.002 / 1.302%              not run                     3% at most
mean arrival against release 1.1       -2.37 / -0.40 / +1.33 ps    not run (sign-off's own     2.5 ps at most
                                                                   figures above)
scan shift, 16 top chains, 2 a tile    every chain shifted         every chain shifted
reset simulation, tile and top         no control output unknown   no control output unknown
gating test (RTL)                      pass, fault caught          (same RTL)
=====================================  ==========================  ==========================  ================

The grade's flat setup in ``func`` is +6.8 ps, against +25.0 ps on release 1.1's layouts; its worst path was not traced here. The top's own drop fell from 1.094% / 0.963% to 0.510% / 0.701%, and the tile's rose from 0.235% / 0.240% to 0.292% / 0.341%, now worst at the tile's clock root buffer; the cause of the tile's rise was not traced.

What was not run
----------------

- The release run from a fresh clone, and so no ``--release`` verdict at any level: it waits for the fast top view above.
- CI on this record's commit: the last CI run is ci-6 at commit 2dcf9c0 (runs/ci.rst), before the clock root's first-inverter setting of commit 22b10be, which changes the released grade's top layout.
- The g1500 layouts were not rebuilt after commit 22b10be changed flow/top/eco.tcl: its new setting is empty in that grade, which leaves the stage's steps as before, but that the rebuilt layout is byte-identical has not been shown; the release run from a fresh clone will show it.
