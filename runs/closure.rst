Closure of both levels
======================

Both levels were rebuilt with the redesigned top grid of commit 58f3b0d (the RTL of 314d669, the tile's layout unchanged), and each was signed off by a whole ``signoff run`` with ``--record``: the tile as run signoff-tile-2, started at commit 1bc2da5, and the top as run signoff-top-2, started at commit b724144. The commits between them change documents, views and make rules only, and every input that the two reports list (RTL, testbench, model, constraints, design descriptions and the layouts) is the same file at both. The testbench did not change during either run. This record takes each class of miss of the first pass (signoff-top-1, commit fe961a5) in turn.

=========================  ===================================  =============================================
Class                      signoff-top-1                        signoff-tile-2 and signoff-top-2
=========================  ===================================  =============================================
setup, SS, both modes      tile +37.6 ps, top +48.5 ps          tile +37.6 ps, top +40.5 ps
hold, SS and FF            tile +8.0 ps, top +5.4 ps            tile +8.0 ps, top +2.6 ps
electrical                 pass                                 pass at both levels
clocks                     pass                                 pass at both levels
DRC (judged rules)         0                                    tile 0, top 0
static drop                VDD 2.39% against 1.9%               VDD 1.094%, VSS 0.963%
structure, crossings       FAIL (configuration)                 pass at both levels
function                   27/30 and 19/20 mutants at the top   tile 30/30 and 20/20, top 30 of 30 and 19 of 20
record                     not recorded                         both levels recorded in runs/signoff.csv
verdict                    FAIL                                 tile SIGNOFF PASS, top SIGNOFF PASS
=========================  ===================================  =============================================

Setup and hold
--------------

Neither level missed in signoff-top-1, but hold was thin, and it stays thin at the top. Both whole runs time every mode at SS, TT and FF with 5% OCV on sign-off's own extraction.

==========================  ===============  ===============  ==================================================
Figure                      signoff-top-1    signoff-top-2    Worst path in signoff-top-2
==========================  ===============  ===============  ==================================================
top setup, func SS          +48.5 ps         +40.5 ps         ``u_tile6/scan_out[1]`` to ``scan_lockup13/D``
top hold, func FF           +5.4 ps          +2.6 ps          ``hdr_data[217]`` to ``u_input.containers[217]``
top hold, shift FF          +5.4 ps          +3.8 ps          ``hdr_data[217]`` to ``u_input.containers[217]``
tile setup, func SS         +37.6 ps         +37.6 ps         an entry's ``lo_a`` to its match register
tile hold, FF               +8.0 ps          +8.0 ps          a key register into the scan path of a group
flat setup, SS              +26.0 ps         +37.6 ps         inside a tile (metrics-2)
flat hold, FF, both modes   +7.3 ps          +8.0 ps          inside a tile (metrics-2)
==========================  ===============  ===============  ==================================================

The top's thinnest hold is at the header inputs, whose minimum input delay is 0 ps from the mean clock arrival. The S1 registers beside the pins are clocked up to 24 ps after the mean at FF, so each such path needs that much delay, and the hold repair after the clock tree and after global routing put its buffers ahead of them. The setup path is the lock-up latch's D input, which is timed in the functional mode too. The tile's layout is the same as in signoff-tile-1, so its figures repeat.

The top was built and signed off against the tile's flow views, which carry the layout tool's forecast of sign-off. The view check of the hand-off views found them pessimistic in both directions at the tile's ports (``match_hit`` clock to output 407 ps late and 318 ps early in the slow view, against 373 and 350 ps in OpenSTA). The top's own figures at the tile boundary therefore carry extra margin, and flat timing over both netlists and both levels' sign-off parasitics (``make metrics-timing``, run metrics-2) is the true reading there. Flat hold is +8.0 ps at FF in both modes and flat setup +37.6 ps at SS, both inside a tile and with no failing endpoint across 172,991 instances. No violation was left, so the ECO stage had nothing to mend after routing.

Routing after the grid change
-----------------------------

The new grid leaves M1 to M7 where they were, so the top's routing was read again for any change. The first global route had 46 gcell edges over the adjusted capacity by 46 tracks, and 32 by 32 after repair, all with free tracks left (before the change 49 by 55, and 67 by 72). Detailed routing went from 5,330 violations to none in seven passes. The top has 439,517 um of signal wire against 434,410 um before, The flow's own final report reads setup +33.8 ps and FF hold +7.8 ps, against +45.5 and +11.8 ps before, and sign-off reads +40.5 and +2.6 ps against +48.5 and +5.4 ps. The placement and routing differ from those of the first pass, and the worst paths are still the lock-up latch's D input and the header inputs.

Electrical and clocks
---------------------

Neither class missed. At the top, the clock tree of ``clk`` reaches 3,139 clock pins with a mean arrival at the port registers of 376.4 ps at SS. The tile's mean is 219.4 ps at SS with 23.7 ps of skew and 26.3 ps of clock slew at TT (signoff-tile-2).

DRC
---

No judged rule fired at either level. Sign-off also lists markers of twelve rules that stock blocks break too, and does not judge them. ``scripts/metrics/drc_markers.py`` places each marker: in a tile when it lies inside a tile on the tile's own layers, in cells when its rule is on a layer that only the cells draw (LIG, V0, M1), in the grid when it touches a supply wire or via of the top, and otherwise in the top's signal wiring. The deck ran on 157 of the 784 windows of the die.

::

   rule               tile    cells     grid   wiring    total
   V7.M8.AUX.2           0        0    90781        0    90781
   V4.M5.AUX.2        6124        0    16733        0    22857
   V5.M6.AUX.2        8231        0    12216     1458    21905
   V6.M7.AUX.2           0        0    20754        0    20754
   V2.M3.AUX.2        3062        0     8588        0    11650
   M1.S.2             4418     2598        0        0     7016
   LIG.S.4-5          4353     2141        0        0     6494
   M4.S.5             2236        0     2624      379     5239
   M5.S.5              438        0      504      116     1058
   M4.S.3               46        0       34        1       81
   M4.S.4               24        0       23        0       47
   V0.S.1               40        0        0        0       40
   all               28972     4739   152257     1954   187922

signoff-top-1 had 149,198 such markers, and the growth to 187,922 is almost all V7.M8.AUX.2, the rule that a V7 cut be as wide as the M8 wire across it. The grid's V7 arrays under the wider M8 straps have about 1.8 times as many cuts. The markers in cells are on the cells' own layers in the top's rows. Those on V2 to V6 and M4 and M5 that touch the grid sit on the grid's via stacks and landing pads. The 1,954 in the top's signal wiring are the router's vias and jogs (M4.S.5, M5.S.5, V5.M6.AUX.2). The GCUT.AUX.1, M2.A.1, M3.A.1 and W.5 markers that runs/signoff.rst names for signoff-top-1 came from a partial drc run on an earlier layout and are not among these rules.

Static drop
-----------

The first grid dropped 2.39% on VDD at the top against its 1.9% share. The cause was found in M8 and M9, and the redesign widened those straps and fed each bump along its pad. The record of cause, fix and drop maps is runs/power.rst. In signoff-top-2 the top reads 1.094% on VDD and 0.963% on VSS, and the tile 0.235% and 0.240%. The unit's sum at 1.25 times the workload's power is 1.66% on VDD and 1.50% on VSS (``make metrics-ir``), against 3% and an aim of 2.7%.

Structure and crossings
-----------------------

signoff-top-1 failed both on omissions of the top's configuration: the 16 lock-up latches were not listed as allowed, and ``scan_out[0]``, which the APB segment's last flop drives, was not named as a crossing of functional mode. Commit 678a592 added both with their reasons, and ``--only structure,crossings`` passed on the same layout (run signoff-top-fix). Both pass in signoff-top-2.

Function
--------

The top's mutant check of signoff-top-1 left three mutants of the drawn 30 and one of 20 control mutants. The testbench was strengthened for each, and the design was not changed:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Mutant
     - Better test
     - Caught by
   * - ``u_tile1`` entry 19 ``hi_b[10]`` stuck at 0, and ``u_tile7`` entry 35 ``hi_b[22]`` stuck at 1
     - every entry of every tile committed with a single-point range and then its complement, so that each bound bit is set and cleared, and probed at lo - 1, lo, hi and hi + 1 on both keys
     - ``test=corners``
   * - inverted constant bit 12 in the REPLY arm of ``apb_prdata``
     - local reads cut by ``presetn`` in their first access cycle, with ``prdata`` judged from the first edge of ``presetn``; a read-back of the whole map and ``prdata`` = 0 on every error read were added too
     - ``test=apb_reset``
   * - ``!request_seen`` stuck at 1 in ``u_config.accept``
     - control-word writes cut by ``rst_n`` at 24 points of the access
     - survives (reason below)

The last mutant turns the core's edge detector on its synchronized request into a level detector. The two differ only if a request is already high when the core is idle with ``core_ready`` high and has not just risen. At the ports that cannot happen. The APB side raises a request only while the acknowledge it sees is low, and the core leaves its acknowledge state only after the request falls, so every request reaches an idle core as a new rising edge. No request starts while STATUS reads 0, because the slave answers such an access with PSLVERR itself. A request raised just before ``core_ready`` falls ends within about three ``pclk`` cycles, because the slave ends the access when it sees ``core_ready`` low, and ``presetn`` clears a request in its synchronizer, while ``core_ready`` stays low for 64 ``clk`` cycles after the reset. It takes a stopped ``pclk``, a master that abandons an access without ``presetn``, or scan mode to break this, and none of them is in the specification. The mutant is therefore a known survivor. The core-reset cases added for it are the nearest test at the ports, and they found R21 (*Nisida-RMU design review*): a control-word write cut off by a core reset may commit before the reset clears ``valid``, which *Nisida-RMU interface* now states.

Mutant figures in the whole runs: tile 30 of 30 and 20 of 20 (signoff-tile-2), top 30 of 30 and 19 of 20 (signoff-top-2). The nine bench runs took 25.6 s of simulation at the top and 23.3 s at the tile, against the 40 s allowed.

Own checks on the same layouts
------------------------------

On the layouts of signoff-tile-2 and signoff-top-2, with both levels' sign-off parasitics (run metrics-2, ``make metrics``, and the scan, reset, equivalence and view checks):

=======================================  =======================  =======================================
Figure                                   Limit                    Measured
=======================================  =======================  =======================================
flat setup, SS                           >= 0                     +37.6 ps
flat hold, FF, func and shift            >= 0                     +8.0 ps and +8.0 ps
clk pin to any flip-flop, SS             650 ps                   331.6 to 387.2 ps
unit skew, SS                            120 ps                   55.6 ps (flat: 56.0 ps)
tile insertion, skew                     380 ps, 60 ps            210.7 ps, 23.7 ps
SLVT share                               32%                      tile 2.7%, top 0.9%, unit 2.4%
tile starting utilization                68%                      67.9% (83.1% routed)
channels between tiles                   12 um                    10.58 um
unit drop at 1.25 times the power        3%                       VDD 1.66%, VSS 1.50%
scan shift                               every chain              18 chains (tile 2,923 and 2,924 long,
                                                                  top 3,019 to 3,126 with one lock-up
                                                                  latch each)
four-state reset simulation              no unknown control out   pass at both levels
equivalence of the final netlists        proved                   both levels equal to the RTL
Liberty views against port timing        1% or 0.5 ps             tile pass at 3 corners (0.69 ps at most),
                                                                  top fail (up to 5.8 ps, APB inputs)
=======================================  =======================  =======================================

Each of these checks was also seen to fail on its planted fault in the same runs.

Not run or open
---------------

The top's Liberty views fail the project's view check on the hold arcs of the APB inputs by up to 5.8 ps, because the layout tool that writes them reads some AOI22 arcs faster than OpenSTA (*Nisida-RMU integration notes*, section "Known limits and open items"). The APB budget is 1.6 ns, so no path is at risk, but the check fails and the item stays open. (Closed in release 1.0.1: the Liberty views are now OpenSTA's port timing on sign-off's extraction, and every view of both levels passes; runs/views.rst.) The drc check ran on 157 of the die's 784 windows, as sign-off draws them. The mutant of the request edge detector survives with the reason above. The own checks had no ``[[fault]]`` entries in these two runs, so their planted faults ran in the targets named above. The entries were added afterwards (commit 888d6db), and the release run showed each of them failing on its planted input (runs/release-1.0.rst).
