Nisida-RMU design review
========================

*Nisida-RMU plan* was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets. R1 to R11 were found in the first version of the plan, R12 to R15 in a second reading of the corrected one, R16 to R20 in a reading of the redesigned power grid before it was built, R21 by the testbench on the frozen RTL, G1 to G4 in a reading of the plan of the 1,500 MHz speed grade (*Nisida-RMU plan*, section "Speed grades"), and P1 to P4 in a reading of the plan of release 1.2's power recovery (*Nisida-RMU plan*, section "Power"). Each case below was confirmed, and *Nisida-RMU plan* and *Nisida-RMU interface* carry the fix. The last column names the testbench run or the flow and sign-off run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1. The ``valid`` bits sat behind the entry's commit gate. With synchronous resets and no commit during ``rst_n``, they got no clock edge, so ``res_hit`` was unknown after power-up and old rules still matched after a core reset in mid-traffic.
     - serious
     - ``valid`` runs on the free clock with a load enable. No flip-flop that must be reset sits behind a gate that is shut in reset.
     - four-state reset simulation, ``test=core_reset``
   * - R2. Entry 3 is rewritten from [10, 20] with action 0x111 to [50, 60] with action 0x222. A header with key 15 compared just before the commit edge returned a hit on entry 3 with action 0x222, which neither table gives. A delete likewise returned a hit with the new action.
     - serious
     - Bounds and ``valid`` change at the commit edge and the action one edge later, from staging word 4.
     - ``test=commits``
   * - R3. S1 and seven delay registers on the exact-match path paired the tile results of header n with the exact-match result of header n-1.
     - serious
     - S1 and six delay registers.
     - ``test=workload`` and every other bench run, whose scoreboard pairs each result with its header
   * - R4. Tile A at priority 1, tile B at 3 and the exact match at 4 all hit. Writing A to 5 between S7 and S8 made S7 choose A under the old mask and S8 the exact match under the new one, where the old answer is A and the new one B.
     - minor
     - S8 uses the beats mask delayed by one cycle.
     - ``test=config``
   * - R5. A chained OR crossbar along the west strip was 13 to 16 gates from the far container to S2, about 930 ps at RVT and 716 ps at LVT against 740.7 ps. A log-depth tree in the strip needed 1,536 to 2,048 wires across 1,541 vertical tracks.
     - serious
     - The header wires, 512 from each half, run to one crossbar block at the west end of the spine, about five levels deep.
     - placed timing, slow corner (S1 to S2), and congestion map of the first placement
   * - R6. The stage budget was stated as 600 ps, but scan clock-to-output of about 100 ps leaves about 530 ps. A single encode stage crossed the tile three times, about 847 ps.
     - serious
     - Budget corrected to 530 ps. The key transport stage was removed (S2 drives the tile pins), the encode was split into a group-of-eight stage and a final stage, and the ninth cycle is held in reserve.
     - placed timing, slow corner
   * - R7. With the registers about 530 ps after the ideal clock at the pin, an output register misses 370 ps of output delay and the inputs fail hold.
     - serious if counted from the ideal clock
     - No change to the tree. The specification's port delays count from the mean clock arrival at the unit's registers, which the neighbouring units match, and sign-off counts them the same way. The port registers are clocked at the mean.
     - sign-off SDC and slack checks on port paths, skew report
   * - R8. The APB domain's chain shifted on ``pclk``, so a tester that clocks only ``clk`` left it still and full scan failed.
     - serious
     - A ``scan_mode`` input and a clock multiplexer give the APB domain ``clk`` in test. Every chain shifts on ``clk``, and the ``shift`` constraints define ``clk`` only.
     - scan shift simulation
   * - R9. A read of tile 7 is accepted by the core, ``presetn`` pulses for one ``pclk`` cycle, and the next access starts on the still low acknowledge and then takes the first read's late acknowledge, ending OKAY with the wrong data.
     - serious
     - After ``presetn`` the APB side holds ``apb_pready`` low for 16 ``pclk`` cycles before it looks at the acknowledge. The core raises no acknowledge for a request that fell before its access finished.
     - ``test=apb_reset``
   * - R10. Writing only ``CTRL`` of entry 3 after staging bounds for entry 7 gives entry 3 the bounds of entry 7.
     - minor
     - No change to the logic. *Nisida-RMU interface* states that a commit writes every staged word, and the staging words can be read back.
     - ``test=commits``
   * - R11. ``core_ready`` sat behind the handshake, which ends every access with PSLVERR while it is low, so software could never read it as 0.
     - minor
     - ID and STATUS are served in the APB domain without the handshake.
     - ``test=core_reset``
   * - R12. ``rst_n`` pulses low for three ``clk`` cycles while a ``CTRL`` write is pending. The APB side still sees ``core_ready`` high and raises its request, the core sees the edge after its own reset and commits the staged rule, and the access then ends with PSLVERR. A live rule remains that software believes was not written.
     - serious
     - The core accepts a request only on a rising edge seen while ``core_ready`` is high, and ignores a request first seen earlier until it falls.
     - ``test=core_reset``
   * - R13. In scan capture ``scan_mode`` stays high and the APB registers take ``clk`` through the multiplexer on a branch not balanced to the core's. With that branch 150 ps late, the first synchronizer stage of ``core_ready`` captures the new value. ``func`` treats these paths as asynchronous and ``shift`` held ``scan_en`` high, so neither mode checked their hold.
     - serious
     - ``scan_en`` is left free in the ``shift`` constraints, and the paths between the APB and core registers are timed as synchronous on ``clk`` for setup and hold, with hold repaired in that mode.
     - sign-off slack in shift mode
   * - R14. A header sent in the cycle after ``rst_n`` rises met S1 still in reset for about three cycles and gave no result, with no signal at the header port to show it. The number lost varied by one between resets.
     - serious
     - A registered ``hdr_ready`` output rises in the first cycle in which a header can be accepted. A header is accepted, and gives a result, only while it is high.
     - ``test=core_reset``
   * - R15. The tile's supply pins are whole M6 straps that the top feeds only where its M7 straps cross. A tile run fed along all of M6 counts none of the drop between crossings, and with 60 uA/um in a 1.5 ohm/um strap and crossings 17 um apart that is 3.3 mV, the whole 0.5% share at 0.63 V. Both levels could pass while the unit drops about 2.9% against 2.4%.
     - serious
     - The tile's IR run feeds each M6 strap only at the points where the top's M7 straps will cross it, and the 0.5% limit is kept.
     - tile IR run
   * - R16. The sign-off configuration still fed the top at the first grid's points after the M8 and M9 straps moved. The point at (33.58, 36.08) um falls in the gap between the new VSS strap (31.59 to 33.07) and VDD strap (34.09 to 35.57), so each rail would have been fed at points on no wire of its net.
     - serious
     - The configuration takes the 312 VDD and 288 VSS points that the grid stage writes, and the floorplan check compares the two and is shown to fail on a moved point.
     - ``make check-floorplan``, top IR run
   * - R17. *Nisida-RMU plan* said that the top's run takes each tile's current at its pins. In the first run of the new grid 4.9 of a tile's 7.5 mA on VDD entered through its middle M7 column, and single V6 arrays there carried up to 0.8 mA, against 32 uA in the largest M6 segment of the tile's run. The analysis lumps a hardened block's power near its middle.
     - minor
     - The plan now states the model. The currents near the tiles are artefacts of it, and *Static drop of the top and the grid redesign* therefore quotes the top's currents away from the tiles and the landing current from the tile's run. The worst drop lies at a top cell, and adding the two levels' worst drops stays conservative.
     - top and tile IR runs
   * - R18. *Nisida-RMU plan* gave the V8 spacing rule as the reason for the M8 to M9 cut pitch of 0.114 um, but the kit's default via pitch of 0.097 um already leaves the 57 nm it asks for.
     - minor
     - The plan gives the real reason, which is that the default arrays failed sign-off's GDS wire check, and states the 74 nm left. It also notes that the M7 to M8 default pitch leaves 46 nm against 45 nm.
     - top DRC and GDS checks
   * - R19. *Nisida-RMU plan* placed the M8 and M9 straps only under the bump rows and columns, quoted the 1 um spacing rule as the LEF's width table alone, gave M9 a maximum width that only M8 has in the LEF, and called M7 unchanged although its strap ends moved by up to 1.3 um.
     - minor
     - The plan describes a mesh over the whole core (54 VDD and 53 VSS straps a layer), both sources of the spacing rule, M9's width limit from the DRC deck, and the moved M7 ends, which the new routing covers.
     - top routing run
   * - R20. The 16 um pad has no stated shape or landing rule, and at a 50 um pitch it covers 10.2% of the Pad layer, where the LEF asks for 20% over 100 um windows. The feed model treats each pad as an ideal conductor along its three straps. With a round pad (4 of 24 points dropped) the drop rose from 0.95% to 0.98% on VDD, and with two points a strap to 1.09%.
     - minor
     - *Nisida-RMU integration notes* state a square pad landing by V9 only on the three M9 straps of its net, and leave the Pad layer and its density to the package design. The drop sum keeps margin for both other feed models.
     - top IR run, integration notes
   * - R21. A control-word write to tile 7, entry 3 (0x8070) was in flight when ``rst_n`` fell 11.3 ns after the ``pclk`` edge of its setup cycle. It ended with PSLVERR, and the entry then read valid 0 with the written action (0x0000d8be) where the old one (0x00010c1d) was expected. The core commits at the start of the access but raises its acknowledge only after the tile's read delay, and a core reset in that window cuts the acknowledge. *Nisida-RMU interface* had promised that such a write commits no entry.
     - minor
     - The RTL is frozen, and the behaviour is harmless because the reset clears every ``valid`` bit, so no rule of the cut-off write can match. The interface now says that the entry's bounds and action read either their old or the staged values until it is written again. The testbench still checks ``valid`` and leaves those bounds and action unchecked until the entry is rewritten.
     - ``test=core_reset`` (24 cases of a control-word write cut by ``rst_n``)
   * - G1. Synthesis against the grade's 666.6 ps constraints grows the netlist, and an outline derived again from it at the tile's 68% starting utilization would take at least one more site column or row pair. The locked die-area goals of 4,877 um² for the tile and 74,072 um² for the top leave no room for either.
     - serious
     - The grade keeps the released outline as fixed settings (884 sites by 354 rows, die of 272.16 um a side) and starts from the released grade's synthesized netlists, which keep the tile at 67.9%, and closes the period in layout.
     - the grade's floorplan runs (``make GRADE=g1500 check-floorplan``) and the die_area figures of signoff-tile-g1500-1 (4,876.8 um²) and signoff-top-g1500-1
   * - G2. Port budgets scaled to 297 and 333 ps could be read against the ideal clock. They count from the mean clock arrival at the unit's registers, as in the released grade (R7), so a 333 ps output budget leaves 311.6 ps for the launch register's offset from the mean, its clock to output and the wire, and sign-off allows port registers at most 33.3 ps from the mean.
     - serious
     - The constraints take the grade's budgets from the mean clock arrival, and *Nisida-RMU integration notes* give the grade's mean arrival at each corner, which the neighbouring units must match.
     - the sdc, clocks and slack checks of signoff-tile-g1500-1 and signoff-top-g1500-1, and the output-path offset table of runs/grade-1500.rst
   * - G3. Closing the grade by an RTL change would alter the released grade's layouts, and the locked testbench could not test new RTL lines.
     - serious
     - The RTL stays as frozen at 314d669 for both grades; the grade is closed in layout only, by settings that the released grade leaves at their defaults.
     - the comparison of the released grade's final DEF, GDS and netlists of both levels with release 1.0.1's in release 1.1 (runs/release-1.1.rst)
   * - G4. A global-route gate set at the grade's own overflow would let a worse layout into detailed routing. The gate is set at the released grade's top: 46 tracks over capacity before the repairs on global routes and 32 after.
     - minor
     - ``ROUTE_OVERFLOW_MOST`` and ``ROUTE_REPAIR_OVERFLOW_MOST`` of the grade (mk/grade.mk) stop the top's run at the released figures; the grade's top reached 40 and 22 with the APB logic kept in its fence.
     - the grade's global-route reports (route_congestion.rpt and route_congestion_repair.rpt of ``make GRADE=g1500 route``), and the overflow gate's planted report in ``make check``
   * - P1. A rebuilt tree moves the mean clock arrival that the neighbouring units are matched to, and sign-off cannot see it, since it counts the port budgets from the new mean. The trees rebuilt around the new clock gates moved it by +45.4, +24.5 and +13.2 ps at 1,350 MHz and -6.9, -8.4 and -9.7 ps at 1,500 MHz (SS, TT, FF).
     - serious
     - The project's clock metrics hold sign-off's mean within 2.5 ps of release 1.1's at each corner (scripts/metrics/mean_arrival.py, which fails on a planted 3 ps offset), and the top's ECO stage changes the flavour of the tree's first levels and adds delay buffers at its root, by grade (runs/power-recovery.rst, "Mean clock arrival").
     - ``make metrics`` (metrics-arrival) on each grade's sign-off run, in release 1.2's release run (runs/release-1.2.rst) and in runs metrics-3 and metrics-g1500-3
   * - P2. A goal of 67.8 mW at 1,500 MHz accepts less than 10% of 75.3 mW, and a power figure that is only shown fails nothing.
     - minor
     - Both tops' configurations hold a ``[[goal]]`` on ``power_mw``, at most 58.0 and 67.7 mW, which sign-off judges.
     - the goals check of both tops' whole sign-off runs in release 1.2's release run (55.88 and 65.70 mW)
   * - P3. A container enable that also holds the old container open for a cycle after a select write is redundant, since that cycle's data is never read, and leaves a mutant that no test can see.
     - minor
     - The enable is exactly the decode of the current selects, which the one-hot selects take at the same edge.
     - the locked testbench's select writes in mid-traffic, and the gating test (``make check-gating``), which fails on an enable taken from the registered selects
   * - P4. Threshold choice and placement have little to recover here: leakage is 0.15% and 0.4% of the power, and the tiles' compare and key fan-out have no lever that keeps the function. Each lever therefore needs its expected saving before its run.
     - minor
     - Each lever's saving was estimated from the split of release 1.1's power before its run, and measured after.
     - the lever table of runs/power-recovery.rst
