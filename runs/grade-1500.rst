1,500 MHz speed grade
=====================

Gap at 666.6 ps
---------------

The released layouts of release 1.0.1 (commit e1bc304) were timed with OpenSTA 3.1.0 at the 1,500 MHz grade's constraints (``RMU_GRADE=g1500``, clock period 666.6 ps) and once more at the released 740.7 ps (``RMU_GRADE`` unset). Each level was timed alone (the top with the tile's hand-off views ``rmu_tile_slow.lib`` and ``rmu_tile_fast.lib``), and both levels flat, on sign-off's own extraction of each level. Setup was timed at SS in ``func`` and ``shift``, hold at FF in ``func`` and ``shift``, one corner a session. Every figure below comes from scripts/metrics/grade_gap.tcl.

The inputs were copied to build/scratch/gap/released before timing and read from there. The copied DEFs carry the md5 sums that the release's parasitics runs recorded (``1bdfd921...`` for the tile, ``6cfe705d...`` for the top), so the extraction belongs to these layouts, and no driver was left without parasitics in any session.

Each session was run from the project's root, for example::

  METRICS_BUILD=build/scratch/gap/released RMU_GRADE=g1500 METRICS_LEVEL=flat \
    METRICS_CORNER=SS METRICS_MODE=func METRICS_OUTPUT=build/scratch/gap/flat_SS_func_g1500.txt \
    sta -no_splash -exit scripts/metrics/grade_gap.tcl

``METRICS_LEVEL`` is ``tile``, ``top`` or ``flat``, ``METRICS_CORNER`` is ``SS`` (setup) or ``FF`` (hold), and ``METRICS_BUILD`` defaults to build/. The summary goes to the output file, the class rows to a ``.tsv`` beside it, and the reports to ``.paths`` and ``.classes``. A flat session takes about 8 minutes.

========  ===========  ==========  =========  ===========  ==========  ==========
Level     Setup at     TNS at      Failing    Setup at     Hold, FF    Hold, FF
          666.6 ps     666.6 ps    endpoints  740.7 ps     ``func``    ``shift``
========  ===========  ==========  =========  ===========  ==========  ==========
tile      -36.5        -511.4      34         +37.6        +8.0        +8.0
top       -6.9         -14.9       4          +64.4        +2.3        +3.7
flat      -36.5        -4,106.6    276        +37.6        +8.0        +8.0
========  ===========  ==========  =========  ===========  ==========  ==========

The worst path of each class is given below (flat, SS, ``func`` unless noted, slacks in ps). The level column is the slack of the same class timed at its own level alone at 666.6 ps. Cell and wire delay split the data path from the launch register's clock pin (clock to output included) to the endpoint; for the header inputs they start at the port, after the 297 ps input delay. Stages and threshold flavours count the launch register and every gate on the path.

=====================  ==================================================  ========  ========  ========  =======  ======  ======  ========
Class                  Startpoint -> endpoint                              666.6     740.7     Level     Cell     Wire    Stages  R/L/SL
=====================  ==================================================  ========  ========  ========  =======  ======  ======  ========
tile compare           ``u_tile1`` entry 22 ``lo_a[2]`` -> entry 22        -36.5     +37.6     -36.5     625.5    2.2     14      3/8/3
                       ``match``
priority encode,       ``u_tile6`` entry 26 ``match`` -> group 3           +70.4     +144.5    +70.4     479.6    20.2    8       8/0/0
group                  ``action[3]``
priority encode,       ``u_tile3`` group 0 ``hit`` -> ``match_action[1]``  +104.0    +178.1    +104.0    469.4    16.6    7       5/1/1
tile
crossbar               ``u_input.containers[31]`` ->                       +9.1      +83.2     +9.1      526.3    36.8    7       4/3/0
                       ``u_crossbar.keys[127]``
column merge           ``u_tile1/match_hit`` -> ``u_column0.entry[2]``     +92.5     +166.6    +91.2     426.2    17.2    7       6/0/1
final merge            ``u_column0.south_wins`` ->                         -4.0      +70.1     -4.0      534.6    20.6    10      10/0/0
                       ``u_final_merge.res_entry[2]``
header inputs          ``hdr_data[537]`` -> ``u_input.containers[537]``    +15.5     +56.6     +36.7     234.9    5.2     6       6/0/0
result outputs         ``u_final_merge.res_valid`` -> ``res_valid``        +137.8    +174.9    +116.7    197.8    10.9    4       1/3/0
``hdr_ready``          ``u_reset.header_rst_n`` -> ``hdr_ready``           +138.4    +175.5    +117.3    176.8    20.4    3       0/0/3
lock-up into latch     ``u_tile6/s3_key_a[29]`` -> ``scan_lockup13``       +36.3     +73.4     +34.4     210.3    18.1    3       2/0/1
lock-up out of latch   ``scan_lockup4`` -> ``u_input.containers[8]`` (SI)  +121.1    +158.2    +121.1    94.2     17.2    2       1/1/0
lock-up, ``shift``     same two paths, 10 ns shift clock in both grades    +4,703.0  +4,703.0  +4,701.1  n/a      n/a     n/a     n/a
                       (into, out of)                                      +4,787.8  +4,787.8  +4,787.8
APB, ``pclk`` to       ``u_apb.request_wdata[2]`` ->                       +176.8    +250.8    +176.8    342.7    114.8   5       5/0/0
``clk``                ``u_config.wdata[2]``
APB, ``clk`` to        ``u_config.ready_count[6]`` ->                      +179.5    +253.5    +179.5    391.2    39.7    6       2/3/1
``pclk``               ``u_apb.u_ready_sync.first_stage``
=====================  ==================================================  ========  ========  ========  =======  ======  ======  ========

Entries are numbered across the tile's groups (entry 22 is ``g_group[2].u_group.g_entry[6]``, entry 26 is ``g_group[3].u_group.g_entry[2]``). The eight tiles carry one netlist and one extraction, so their internal paths tie. At 740.7 ps the compare and tile encode rows were reported in ``u_tile4`` and ``u_tile2`` at the same slack as the tiles named above. Every other worst path is the same at both periods. The top timed alone reads the column merge and the lock-up input through the tile's view, and its port budgets count from its own mean clock arrival (375.9 ps against 391.4 ps flat), which moves the port rows by up to 21 ps.

The output paths, flat at SS (the mean clock arrival at the unit's registers is 391.4 ps):

=============  ============================  ==============  =============================
Port           Launch clock minus mean       Clock to        Buffers and wire to the pin
               arrival                       output
=============  ============================  ==============  =============================
``res_valid``  +0.0 (launch at 391.4)        84.6            124.0 (10.9 of it wire)
``hdr_ready``  +10.9 (launch at 402.4)       50.8            146.3 (20.4 of it wire)
=============  ============================  ==============  =============================

Two classes fall short at 666.6 ps. The tile's compare path misses by 36.5 ps at 34 endpoints in every tile (272 flat), and the final merge misses by 4.0 ps. The top's configuration read path (``u_config.address[2]`` to ``u_config.response_rdata[0]``) is its worst at -6.9 ps and belongs to none of these classes. The crossbar (+9.1 ps) and the header inputs (+15.5 ps) keep the least margin among the passing classes.

Register-to-register paths lose 74.1 ps against 740.7 ps, and the APB crossings lose 74.0 ps because their bound goes from 740 to 666 ps. The header inputs lose 41.1 ps and the outputs 37.1 ps, since their budgets shrink with the period. The lock-up latches lose 37.05 ps because they are checked at the falling edge.

Every class is cell-dominated. Wire is 0.4% of the compare path's 627.7 ps, and 14 small AND-OR and OR-AND gates (8 LVT and 3 SLVT) make up the rest of that path. Wire stays under 7% of every register-to-register path of the core and is larger only on short paths: 15% out of the lock-up latches and 25% on the ``pclk`` to ``clk`` crossing. Hold passes at FF in both modes with at least 2.3 ps (the top alone, ``hdr_data[217]``). Hold was timed only with the 1,500 MHz constraints. The APB hold checks are false paths, so no hold figure is given for the crossings.

Closure by class
----------------

The grade was closed in layout by the same stages as the released grade, with the flow's repairs free to use every threshold flavour and size, and with the layout settings of the next section at the top. No class needed an RTL change. The table gives each class's worst path on the grade's signed-off layouts (signoff-tile-g1500-1 and signoff-top-g1500-1), timed flat with both levels' sign-off parasitics by scripts/metrics/grade_gap.tcl, in ``func``, setup at SS and hold at FF, beside the slack of the released layouts at 666.6 ps from the gap table above. Cell and wire delay, stages and flavours are counted as above. The inputs were copied to build/scratch/gap/g1500 (the layouts' final netlists, the grade's tile views, and sign-off's SS and FF SPEF of both levels), and each session was run as::

  METRICS_BUILD=build/scratch/gap/g1500 RMU_GRADE=g1500 METRICS_LEVEL=flat METRICS_CORNER=SS \
    METRICS_MODE=func METRICS_OUTPUT=build/scratch/gap/flat_SS_func_g1500_final.txt \
    sta -no_splash -exit scripts/metrics/grade_gap.tcl

=====================  ===========  ==========  ======  ======  ======  ========  ==========
Class                  Released at  Grade,      Cell    Wire    Stages  R/L/SL    Grade,
                       666.6 ps     setup SS                                      hold FF
=====================  ===========  ==========  ======  ======  ======  ========  ==========
tile compare           -36.5        +48.7       540.0   2.2     16      2/4/10    +16.4
priority encode,       +70.4        +144.4      413.4   21.8    8       4/3/1     +49.1
group
priority encode, tile  +104.0       +147.5      436.5   10.7    7       3/2/2     +36.7
crossbar               +9.1         +62.2       499.9   11.2    8       6/2/0     +14.3
column merge           +92.5        +124.6      380.0   30.1    5       2/2/1     +14.0
final merge            -4.0         +93.3       457.8   15.1    8       4/3/1     +14.5
header inputs          +15.5        +41.3       207.2   17.5    7       7/0/0     +12.2
result outputs         +137.8       +121.5      208.3   8.9     3       1/2/0     +51.2
``hdr_ready``          +138.4       +142.1      158.2   28.5    3       0/0/3     +73.2
lock-up into latch     +36.3        +31.4       251.5   0.6     5       5/0/0     +42.3
lock-up out of latch   +121.1       +124.3      89.2    22.8    2       0/1/1     +334.6
APB, ``pclk`` to       +176.8       +233.6      361.4   37.8    5       5/0/0     +6.0
``clk``
APB, ``clk`` to        +179.5       +227.1      379.8   36.8    7       3/3/1     none
``pclk``
configuration read,    +53.5        +72.7       491.3   25.5    10      3/5/2     +93.5
release 1.2 layouts
=====================  ===========  ==========  ======  ======  ======  ========  ==========

The last row is timed on release 1.2's layouts (the RTL of commit 11a696a, both grades' layouts of commit 22b10be), by the same script with the class ``config_read`` added (``u_config.address*`` to ``u_config.response_rdata*``), flat with each level's sign-off parasitics from ``make views`` (build/signoff/rmu.parasitics and rmu_tile.parasitics for the released grade, rmu_g1500.parasitics and rmu_tile_g1500.parasitics for the grade), as::

  METRICS_BUILD=build RMU_GRADE=g1500 METRICS_LEVEL=flat METRICS_CORNER=SS METRICS_MODE=func \
    METRICS_OUTPUT=build/scratch/gap12/flat_SS_func_released.txt sta -no_splash -exit scripts/metrics/grade_gap.tcl

and for the grade with ``METRICS_BUILD=build/g1500`` and the four ``METRICS_*_SPEF`` and ``METRICS_*_SPEF_RECORD`` settings naming its parasitics, at SS and FF. The released grade's release 1.2 layout times the path at +53.5 ps at 666.6 ps (``u_config.address[2]`` to ``u_config.response_rdata[4]``, 9 RVT cells and 1 SLVT of 10 stages), where release 1.0.1's layout gave -6.9 ps to ``response_rdata[0]``; the grade's layout at +72.7 ps (``u_config.address[4]`` to ``response_rdata[2]``), with hold at FF +93.5 ps. The released grade's release 1.2 layout, timed at 666.6 ps, misses elsewhere (worst -29.5 ps at 225 endpoints), as release 1.0.1's did; it is signed off at 740.7 ps.

The unit's worst setup endpoint flat is +25.0 ps, ``scan_in[1]`` to ``u_tile0/s3_valid`` under the header's 297 ps budget in ``func``, and no endpoint fails; the worst hold is +6.0 ps. The levers by class, as the repairs applied them:

- tile compare (-36.5 ps released): threshold voltage and sizing on the compare cone. Its worst path now has 10 SLVT cells of 16 stages; SLVT is 14.7% of the tile's cells, against 2.7% in the released grade and the 32% cap. Its wire stays at 2.2 ps, so placement was not its lever.
- final merge (-4.0 ps): sizing and lower thresholds on its cone, 3 LVT and 1 SLVT cell of 8 stages; the top's own logic is 5.7% SLVT. The top's configuration read path (-6.9 ps released) belonged to no class and was not traced on its own on release 1.1's layouts; its row, on release 1.2's layouts, is the last of the table. No endpoint of the unit fails.
- crossbar (+9.1 ps) and header inputs (+15.5 ps): the crossbar path has 2 LVT cells of 8 and the header input path is all RVT, so neither needed more than the repairs' sizing; the header registers stay in the strip's fence beside their pins, and the header inputs' hold at FF stays at +12.2 ps with the 8 ps uncertainty.
- outputs: the result and ``hdr_ready`` registers are clocked within 16.8 ps of the mean arrival at SS (sign-off's port skew, at most 33.3 ps), so the 311.6 ps left inside the block is met with 121.5 ps to spare; the clock tree was not skewed on purpose.
- the lock-up latches and the APB crossings were not levers: they lose only what the shorter period takes from them.

Global-route gate
-----------------

Detailed routing of a grade's level starts only when global routing is no worse than the released grade's: at the top, 46 tracks over capacity before the repairs on global routes and 32 after (``ROUTE_OVERFLOW_MOST`` and ``ROUTE_REPAIR_OVERFLOW_MOST`` in mk/grade.mk, read from the router's congestion reports). The grade's tile passes (no edge over capacity). The grade's top, laid out from the released netlist with the released settings, is 32 tracks over before its repairs and 39 after, all with free tracks beside them. 25 of the 39 lie where the west strip meets the spine over tile column 0 (x 36 to 39 um, y 101 to 108 um): the APB request and response nets and the header registers' nets turn east there into the spine, just above the tile's top edge, where the lowest gcell row has a horizontal capacity of 7. The released grade's top has its worst overflow in the same corner (31 tracks there before its repairs, 11 after). The rest lie in the spine's crossbar (x 50 to 65 um).

Each setting below was run once from the grade's top floorplan or tree, at four threads, in a build folder of its own, and read at the gate. The first three rows ran in a build that was not kept; the others are from commit ea3fbc7's scripts (the settings are named in flow/top).

=====================================================  ==============  ==============
Setting of the grade's top                             before repairs  after repairs
=====================================================  ==============  ==============
released settings                                      32              39
hold repair only on missed endpoints, margin 2 ps      32              52
the same, margin 4 ps                                  32              41
no buffer removal in the route stage's setup repair    32              55
whole global route again after the repairs             32              42
placement density 0.5 (0.6 released)                   27              101
placement density 0.7, no setup margin                 98              90
200 rip-up passes in global routing                    32              39
routability-driven placement option                    32              39
placer's congestion aim 0.8 (0.9 under the aim)        305             271
congestion aim 0.8, no setup margin                    176             174
congestion aim 0.7, no setup margin                    171             127
no setup margin in the tree's and route's repairs      37              34
the same, corner box at most 40% cells                 47              44
the same, corner box at most 60% cells                 136             95
the APB registers' scan enables on a buffer of their   27              45
own, inserted before placement
the same, and the APB clock's multiplexer in the APB   73              141
registers' fence
the same buffer, and the logic that only the APB       **40**          **22**
registers and ports feed in the APB fence (adopted)
=====================================================  ==============  ==============

The last three rows ran from the scripts of this section's commit, with the settings ``SCAN_ENABLE_FENCE_BUFFERS=apb``, ``FENCE_CELLS=apb:u_apb_clock_mux.*`` and ``FENCE_CONES=apb:u_apb.*:apb_*`` (flow/top/place.tcl), in build/exp/seb, build/exp/mux and build/exp/cone, and the last one again in build/g1500/top with the grade's settings (mk/grade.mk), with the same figures. They follow a reading of the released-settings run's global-route database. Of the 30 cells that the route stage's repairs put into the box x 30 to 46 um, y 96 to 112 um, 17 are hold buffers on header inputs of containers 24 to 31 (bits 780 to 1,005), 12 are slew buffers in pairs at x 36.2 to 37.8 um, y 104.8 to 105.6 um, and one is a setup buffer. Nine of the slew buffers drive the scan enables of the APB registers, 80 um south in their fence, from branches of the scan enable's tree that stand in the corner. The overflowed edges there carry the APB write data, address and read data nets, ``pclk`` (whose first clock buffer stands in the spine at x 47.8 um, y 105.3 um), the APB clock's multiplexer output (at x 39.6 um, y 119.6 um) and its leaf nets, and the core clock's leaves. ``apb_pwdata[24]``, for one, ran from its south-edge pin through four inverters to the load-enable multiplexer of ``u_apb.request_wdata[24]`` at x 38.8 um, y 117.7 um, and back through three more to that register at x 22.4 um, y 23.5 um. The fences hold registers only, and synthesis gives the APB slave's gates no module name, so the placer had put that multiplexer, and the other gates between the APB ports and the APB registers, in the corner.

A buffer of their own for the APB registers' scan enables took the corner's slew buffers away and brought the overflow before the repairs from 32 to 27 tracks, but the repairs then added 18 tracks, 28 of them in the corner. With the clock multiplexer inside the APB fence, ``clk`` and the multiplexer's select ran down the strip as well, and the overflow doubled; that setting was dropped. Keeping in the APB fence the 139 gates whose inputs come only from APB registers, APB input ports and ties, and that feed APB registers or APB output ports, left 1 track of overflow in the corner before the repairs and 4 after, and the gate passed: 40 tracks before the repairs (at most 46) and 22 after (at most 32), all in the spine's crossbar apart from those five. Setup slack at global route was +9.5 ps at SS in ``func`` (+24.1 ps with the released settings), and hold +7.2 ps at FF. These two settings are the grade's (mk/grade.mk), and the released grade leaves them empty.

Routed with them, sign-off's electrical check found two pins over the 320 ps slew limit: ``rebuffer12716`` stood in the corner at x 41.0 um, y 104.8 um, 100 um from both its driver and its load, the scan input of ``u_apb.request_wdata[18]``. The ECO stage's port buffers, inserted at their pins on the south edge, stood there too. A buffer that a repair inserts inside a fence joins no group, so legalization moves it out of every fence, and at the top the nearest room outside the strip's fences is the spine's corner. The grade's ECO stage therefore moves each buffer or inverter that stands more than 20 um from the box of its driver and loads back to that box's middle, adds it to the group of the fence there, and legalizes it with every other cell held (``ECO_STRAY_LIMIT`` in flow/top/eco.tcl). The released grade's top has 79 such cells too, and passes sign-off with them, so its layout is left as released.

The corner box was x 36.72 to 46 um, y 101.79 to 108 um; a wider box (x 30 to 46 um, y 96 to 108 um) at 40% left placement illegal (DPL-0033). Spreading cells, by density or by the placer's congestion aim, moved more of the corner's cells away from the nets that they join and made the crossing worse. No setup margin reached 34 tracks but left 8.8 ps of setup slack at global route against 24.1 ps with the released margins.

Project's own checks, run metrics-g1500-1
-----------------------------------------

``make GRADE=g1500 metrics-utilization metrics-channels metrics-slvt check-scan check-reset`` on the grade's layouts of commit 00323f7's scripts (those of signoff-tile-g1500-1 and signoff-top-g1500-1), each with its planted fault caught:

==========================  =========================================
Check                       Result
==========================  =========================================
starting utilization        67.9% with taps (68%), 82.8% routed
channels                    10.58, 10.58, 10.58 um (12 um at most)
SLVT share                  tile 14.7%, top 5.7%, unit 13.5% (32%)
scan shift                  every chain of both levels shifted its pattern at its traced length
four-state reset            no control output unknown after reset, at either level
==========================  =========================================

The clock script, flat timing over both levels (``metrics-clock``, ``metrics-timing``) and the drop sum (``metrics-ir``) were not run on the grade: they read sign-off's own parasitics and IR results, and the grade's tile had been rebuilt (byte-identical, by checksum) after its sign-off run, so the scripts' date check refused the older SPEF. The flat class timing above stands in for flat timing in ``func``; sign-off's clocks check gives the grade's mean arrivals and skew, and the drop sum at 1.25 times the peak-workload power, from the two runs' IR figures, is 1.25 x (0.279% + 0.963%) = 1.55% on VDD and 1.25 x (0.242% + 0.996%) = 1.55% on VSS, against 3%.

These ran on the grade in release 1.1's one call (runs/release-1.1.rst), on the same layouts: tile insertion 204.5 ps, 401.9 ps from the ``clk`` pin to any flip-flop, skew 28.5 ps in the tile and 37.9 ps across the unit; flat setup at SS in ``func`` +25.0 ps and flat hold at FF +6.0 ps in ``func`` and in ``shift``; the drop sum 1.553% on VDD and 1.547% on VSS. Flat setup at SS in ``shift`` was added to the script after the release (commit 47764b3, run flat-shift-1 on the release build's layouts and sign-off parasitics): +527.6 ps at the grade and +427.6 ps at the released grade, equal to sign-off's top-level figures in that mode.

