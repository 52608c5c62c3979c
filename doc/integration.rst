Nisida-RMU integration notes
============================

Nisida-RMU is the range-match unit of one match-action stage. It is delivered as one hard block, ``rmu``, in ASAP7 for a 1.35 GHz core clock, holding eight placements of its hardened tile, ``rmu_tile``, and no memory macros. Each core cycle it takes a 1,024-bit packet header vector and the stage's exact-match result of the same header, and it returns one merged result eight cycles after the header was accepted. Rules, crossbar selects, merge priorities and the default action are written over APB. The behaviour at the ports is specified in *Nisida-RMU interface*, and the structure, floorplan and budgets in *Nisida-RMU plan*.

Outline and pins
----------------

The die is a square of 272.160 um a side (74,071 um²), with the core inset by 1.08 um on each side. Routing inside the block uses M1 to M7. M8 and M9 carry power alone and cover the whole outline, so no chip signal can cross the block on those layers. The eight tiles stand in four columns and two rows, with a horizontal spine between the rows and a west strip along the full height of the west edge (*Nisida-RMU plan*, sections "Floorplan" and "Outline"). The north row is placed R0 and the south row MX, which the DEF writes as N and FS, and the signal pins of all tiles face the spine.

Each tile outline is 49.896 um x 97.740 um. The placements are given at their lower-left corners:

=============  ===========  ===========  ===========
Instance       x (um)       y (um)       Orientation
=============  ===========  ===========  ===========
``u_tile0``    36.720       170.370      R0
``u_tile1``    36.720       4.050        MX
``u_tile2``    97.200       170.370      R0
``u_tile3``    97.200       4.050        MX
``u_tile4``    157.680      170.370      R0
``u_tile5``    157.680      4.050        MX
``u_tile6``    218.160      170.370      R0
``u_tile7``    218.160      4.050        MX
=============  ===========  ===========  ===========

The spine runs from y = 101.79 um to 170.37 um, and its middle line lies at y = 136.08 um. Every signal pin sits on the west, east or south edge, and no pin sits on the north edge. Pins stand in slots 0.144 um apart, and a group of ports is separated from the next by a further 0.432 um. The layer alternates from slot to slot between the two layers of its edge. On the west and east edges a pin that would meet an M6 strap of the top-level grid takes M4 instead. The pin shapes are given by the top's LEF view.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 10 40

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position
   * - west
     - ``hdr_data``
     - 1,024
     - M4, M6
     - full length in container order from north to south, containers 0 to 15 north of the spine and 16 to 31 south of it, the 32 pins of a container together with bit 0 at the north end
   * - west
     - ``hdr_ready``, ``hdr_valid``, ``rst_n``, ``clk``, ``em_hit``
     - 5
     - M4, M6
     - at the spine's middle line, from north to south in this order
   * - west
     - ``em_action``
     - 20
     - M4, M6
     - south of ``em_hit``, bit 0 at the north end
   * - east
     - ``res_valid``, ``res_hit``, ``res_source``, ``res_entry``, ``res_action``
     - 32
     - M4, M6
     - at the spine, from north to south in this order, the first pin 16 slots north of the middle line
   * - east
     - ``scan_mode``, ``scan_en``, then ``scan_in``, then ``scan_out``
     - 34
     - M4, M6
     - south of the result pins, in this order from north to south
   * - south
     - ``pclk``, ``presetn``
     - 2
     - M3, M5
     - west end
   * - south
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 85
     - M3, M5
     - east of ``presetn`` in this order, at the south end of the west strip beside the APB slave

The block has 1,202 signal pins. ``VDD`` and ``VSS`` are pins on M9 (see Power).

Clocks
------

``clk`` enters on the west edge at the spine and ``pclk`` on the south edge at its west end.

=========  =====================  ===============  ==================================================
Clock      ``func``               ``shift``        Drives
=========  =====================  ===============  ==================================================
``clk``    740.7 ps (1.35 GHz)    10 ns (100 MHz)  every core register and the eight tile clock pins
``pclk``   4 ns (250 MHz)         not used         the APB slave and its synchronizers
=========  =====================  ===============  ==================================================

``pclk`` is asynchronous to ``clk``. While ``scan_mode`` is high a clock multiplexer gives the APB domain ``clk`` instead, so ``pclk`` can stay idle through scan test. In functional operation lookups need only ``clk``, and ``pclk`` may be stopped while no APB access is in progress. The constraints carry 22 ps of setup and 8 ps of hold uncertainty on both clocks and 5% on-chip variation.

The tree of ``clk`` is a trunk along the spine, balanced to the clock pin at the middle of each tile's spine edge and to the top-level registers. The port registers are clocked at the mean arrival like the other registers of the top. Port budgets are counted from the mean clock arrival at the unit's registers, so the neighbouring exact-match and action units of the stage must be clocked with the same insertion delay. That insertion is the mean clock arrival at the unit's registers, measured from the ``clk`` pin:

=====================  =================================  =============  =======================
Corner                 Mean clock arrival from ``clk``    Run            Release 1.2's layouts
=====================  =================================  =============  =======================
SS, 0.63 V, 100 C      376.4 ps                           signoff-top-2  374.0 ps (-2.4)
TT, 0.7 V              262.7 ps                           signoff-top-2  262.3 ps (-0.4)
FF                     198.9 ps                           signoff-top-2  200.2 ps (+1.3)
=====================  =================================  =============  =======================

These are sign-off's means over the top's port registers in ``func``. Release 1.2 holds them within 2.5 ps of release 1.1's, to which the neighbouring units are matched: its clock gates changed the tree, and the ECO stage gives the tree's first levels another threshold flavour, its first inverter another size and a delay buffer at its root (runs/power-recovery.rst, "Mean clock arrival"; release 1.2's figures from run signoff-top-3). Run metrics-2, the project's clock script on the layouts of signoff-tile-2 and signoff-top-2 with their sign-off parasitics, found every flip-flop of the unit between 331.6 ps and 387.2 ps from the ``clk`` pin at the slow corner, a skew of 55.6 ps across the unit, and 210.7 ps at most from a tile's clock pin to its flip-flops. Sign-off's mean of 219.4 ps for the tile (signoff-tile-2) is taken over its port registers and includes the port's driving cell, and is therefore not comparable with the script's range. The specification's limits are 650 ps from the ``clk`` pin to any flip-flop and 120 ps of skew across the unit.

Port budgets
------------

Every port is constrained with a ``BUFx4_ASAP7_75t_R`` as its driver and a load of 10 fF. Budgets are the time outside the block, counted from the mean clock arrival at the unit's registers, with a minimum of 0 ps. The functional budgets are the specification's. The project's sign-off configuration keeps them in ``shift``, where they are timed against ``clk``, and gives the scan ports the functional budgets of the header and result in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - Ports
     - Dir
     - ``func``
     - ``shift``
   * - ``hdr_valid``, ``hdr_data``
     - in
     - 330 ps on ``clk``
     - 330 ps on ``clk``
   * - ``em_hit``, ``em_action``
     - in
     - 300 ps on ``clk``
     - 300 ps on ``clk``
   * - ``hdr_ready``
     - out
     - 370 ps on ``clk``
     - 370 ps on ``clk``
   * - ``res_valid``, ``res_hit``, ``res_action``, ``res_source``, ``res_entry``
     - out
     - 370 ps on ``clk``
     - 370 ps on ``clk``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1,600 ps on ``pclk``
     - 1,600 ps on ``clk``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 1,600 ps on ``pclk``
     - 1,600 ps on ``clk``
   * - ``scan_in``
     - in
     - 330 ps on ``clk``
     - 4 ns on ``clk``
   * - ``scan_out``
     - out
     - 370 ps on ``clk``
     - 4 ns on ``clk``
   * - ``scan_en``
     - in
     - held at 0
     - 4 ns on ``clk``
   * - ``scan_mode``
     - in
     - held at 0
     - held at 1
   * - ``rst_n``, ``presetn``
     - in
     - at most 740 ps to the first synchronizer stage, hold not checked
     - as ``func``

Every output is driven by a register. The port budgets of the tile, which matter only inside the block, are given in *Nisida-RMU plan*, section "Port budgets of the tile".

Speed grade g1500
-----------------

The unit is also built for a 1.5 GHz core clock from the same RTL, outline, pins, grid and bumps (*Nisida-RMU plan*, section "Speed grades"). Its hand-off views stand in views/g1500, under the same names as the released grade's. Only the figures below differ from the sections above; ``pclk``, APB, the scan shift clock of 10 ns, the corners, the 5% on-chip variation and the 22 ps setup and 8 ps hold uncertainty are the same.

=====================================================  ================  ================
Figure                                                 ``func``          ``shift``
=====================================================  ================  ================
``clk`` period                                         666.6 ps          10 ns
``hdr_valid``, ``hdr_data``, ``scan_in`` input delay   297 ps            297 ps (``scan_in`` 4 ns)
``em_hit``, ``em_action`` input delay                  270 ps            270 ps
``res_*``, ``hdr_ready``, ``scan_out`` output delay    333 ps            333 ps (``scan_out`` 4 ns)
``rst_n``, ``presetn`` to the first synchronizer       at most 666 ps    as ``func``
=====================================================  ================  ================

The budgets keep the share of the period that the neighbouring units take at 1.35 GHz, and they count from the mean clock arrival at the unit's registers, as in the released grade. A 333 ps output budget leaves 311.6 ps inside the block for the launch register's offset from the mean, its clock to output and the wire to the pin, and the port registers stand at most 33.3 ps from the mean. The neighbouring units of a 1.5 GHz stage must be clocked with this grade's insertion delay, the mean clock arrival at the unit's registers measured from the ``clk`` pin:

=====================  =================================  ===================  =======================
Corner                 Mean clock arrival from ``clk``    Run                  Release 1.2's layouts
=====================  =================================  ===================  =======================
SS, 0.63 V, 100 C      398.2 ps                           signoff-top-g1500-1  398.1 ps (-0.1)
TT, 0.7 V              280.6 ps                           signoff-top-g1500-1  282.0 ps (+1.4)
FF                     214.9 ps                           signoff-top-g1500-1  216.3 ps (+1.4)
=====================  =================================  ===================  =======================

Release 1.2's figures are from its release run and the whole run signoff-top-g1500-2, within 2.5 ps of release 1.1's.

These are sign-off's means over the top's port registers in ``func``; in release 1.2 the port registers stand at most 30.6 ps from the mean at SS (16.8 ps in release 1.1). The grade's mean arrival lies 24.0 ps later than the released grade's at SS in release 1.2 (21.8 ps in release 1.1), since its top was placed and its tree built anew at the shorter period.

Resets and readiness
--------------------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low and asynchronous at the pins. Each passes a two-flop synchronizer in its own domain and then acts as a synchronous reset, so each must be held low for at least three cycles of its own clock, with that clock running, and its release takes effect two to four cycles after the pin rises. Either reset may be applied alone or both together, and after reset no output is unknown.

A core reset clears the ``valid`` bit of every entry, returns the crossbar selects, the merge priorities and the default action to their reset values and empties the lookup pipeline. Results of headers accepted in the eight cycles before the reset reaches the core may be lost, and a result that is delivered is the lookup of its header in the tables before the reset. Bounds and action pointers are not reset. An APB reset returns the slave to idle and leaves the tables and lookups unchanged. While ``presetn`` is low the APB master must hold ``apb_psel`` and ``apb_penable`` low.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While it acts
     - First transfer accepted after it
   * - ``rst_n``
     - ``hdr_ready`` is low and no header is accepted. The APB domain still serves ID and STATUS and ends every core access with PSLVERR.
     - A header in the first cycle in which ``hdr_ready`` is high, from the third or fourth rising edge of ``clk`` after ``rst_n`` rises. A core register access that starts once STATUS reads ``core_ready`` as 1.
   * - ``presetn``
     - ``apb_pready`` is low from the first ``pclk`` edge after ``presetn`` falls, and stays low for 16 ``pclk`` cycles after the synchronized release. Lookups go on.
     - An access may start in the first ``pclk`` cycle after ``presetn`` rises. It waits and is then handled like any other access.

A header is accepted only in a cycle in which ``hdr_valid`` and ``hdr_ready`` are both high. A header presented while ``hdr_ready`` is low is not accepted and gives no result. ``em_hit`` and ``em_action`` are sampled in the cycle in which their header is accepted.

The APB slave follows APB3 on ``pclk``. ID (0x0000) and STATUS (0x0004) are served in the APB domain, and all other registers lie in the core domain, where they are reached by a handshake between the two clocks. Software must poll ``core_ready`` (bit 0 of STATUS) before its first rule write, because an access to a core register ends with PSLVERR and has no effect when ``core_ready`` is low in the cycle in which the slave takes it up. The access timing, the register map and the rules for rule writes are specified in *Nisida-RMU interface*, sections "APB access", "Register map" and "Rule writes".

Scan test
---------

Every flip-flop is a scan flip-flop, and every chain shifts on ``clk``. ``scan_mode`` is held high for the whole of scan test, which gives the APB domain ``clk``. ``scan_en`` high shifts the chains and low captures. It is also the test enable of each clock gate. The shift constraints leave ``scan_en`` free, so both shift and capture are timed at 10 ns, including the capture paths between the APB and core registers. In functional operation ``scan_mode`` and ``scan_en`` must be held low and ``scan_in`` is ignored. Each ``scan_out`` then follows the last register of its chain and carries nothing of use.

The block has 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain k passes through chain k mod 2 of tile k/2 (rounded down), then through a lock-up latch on ``clk`` that is open while ``clk`` is low (``scan_lockup0`` to ``scan_lockup15``, each a ``DLLx1_ASAP7_75t_L``), and then through a segment of the top-level registers stitched by placement. The segment of chain 0 is the APB domain's registers, so ``scan_out[0]`` is driven from that domain. No chain ends on the first stage of a synchronizer. Each tile has two internal chains.

The 16 chains are 3,019 (chain 0) and 3,124 to 3,126 flip-flops long, each with one lock-up latch, and the tile's two chains 2,923 and 2,924 (the project's scan shift simulation on the layouts of signoff-top-2). Each scan flip-flop passes its data on from its inverting output, and whether a chain inverts therefore depends on its length and buffers. The order and the polarity of each chain are to be traced from the final netlist of the release. The project's scan shift simulation traces them and shifts a pattern through each chain of both levels with only ``clk`` toggling.

Power
-----

Supply comes from a bump array on a 50 um pitch, centred on the die, with VDD and VSS alternating in both directions. It has five rows and five columns at 36.08, 86.08, 136.08, 186.08 and 236.08 um in x and y, 13 VDD and 12 VSS bumps, each with a square pad of 16 um. Seen from above with north at the top:

===========  ======  ======  ======  ======  ======
y / x (um)   36.08   86.08   136.08  186.08  236.08
===========  ======  ======  ======  ======  ======
236.08       VDD     VSS     VDD     VSS     VDD
186.08       VSS     VDD     VSS     VDD     VSS
136.08       VDD     VSS     VDD     VSS     VDD
86.08        VSS     VDD     VSS     VDD     VSS
36.08        VDD     VSS     VDD     VSS     VDD
===========  ======  ======  ======  ======  ======

Power at TT on the peak workload, by sign-off's power check (``power_mw``), with the tiles at their own run's figure:

=====================================  ===========  ===========  ===========  ===========
Figure                                 1,350 MHz,   1,350 MHz,   1,500 MHz,   1,500 MHz,
                                       release 1.1  release 1.2  release 1.1  release 1.2
                                                    layouts                   layouts
=====================================  ===========  ===========  ===========  ===========
one tile                               5.178 mW     5.018 mW     6.269 mW     6.029 mW
top's own cells                        23.11 mW     15.73 mW     25.19 mW     17.46 mW
unit                                   64.5 mW      55.88 mW     75.3 mW      65.70 mW
energy per lookup                      47.8 pJ      41.4 pJ      50.2 pJ      43.8 pJ
=====================================  ===========  ===========  ===========  ===========

The release 1.2 figures are those of the final layouts: at 1,350 MHz sign-off's whole run signoff-top-3 with the tiles of signoff-tile-3; at 1,500 MHz the whole run signoff-top-g1500-2 with the tiles of signoff-tile-g1500-3 (runs/power-recovery.rst, "Power of the final layouts"). The goals of release 1.2 are at most 58.0 and 67.7 mW. Energy per lookup is the unit's power over one lookup a cycle. Power at a lighter workload falls with the header's toggle rate and with the number of containers that the key selects name, since the S1 registers of other containers are gated.

The top's grid stage writes the bump map to ``bumps.csv`` in the top's build folder, and a copy is kept in views as ``rmu/rmu_bumps.csv``, one bump a line under the header ``net,x_um,y_um,pad_um``: the net, the centre of the bump in um from the die's lower-left corner and the side of its pad in um. ``make bump-map`` draws it as ``bumps.png`` beside it, with the die outline, the tile outlines in grey, VDD pads in red and VSS pads in blue.

M8 and M9 carry power alone over the whole core. ``VDD`` and ``VSS`` are pins on M9 in the top's LEF view. Straps of both nets pass under each pad, three of each, and the connection from a pad down to M9 must land only on the three straps of the pad's net. The block draws no Pad layer. The pad, its V9 arrays and the Pad layer's density (at least 20% over 100 um windows in the kit's LEF, where a 16 um pad at a 50 um pitch covers 10.2%) belong to the package design. The block's IR runs feed each rail along the full length of its three straps under the pad, which is the model for a square pad landing on them. The widths, pitches and offsets of each layer of both grids, and the via arrays between them, are given in *Nisida-RMU plan*, section "Power grid".

The static drop limit and its shares between the tile and the top are derived in *Nisida-RMU plan*, section "Power grid". The block's IR runs hold each rail at its supply at the feed points under the pads of its net and are made at the typical corner (0.7 V). The drop in the package and in the bumps is therefore outside these figures.

Hand-off views
--------------

``make views`` writes the hand-off views of both levels into build/views/rmu_tile and build/views/rmu, where the GDS and the netlist stand as links to the finished layouts.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - View
     - ``rmu_tile``
     - ``rmu``
   * - GDS
     - the tile's layout
     - the top's layout with the eight tiles merged
   * - LEF
     - abstract with its signal pins on the south edge and its M6 straps as supply pins
     - abstract with its signal pins on three edges and M9 supply pins
   * - Liberty
     - one for each corner: slow, typical and fast
     - one for each corner: slow, typical and fast
   * - Netlist
     - final netlist
     - final netlist, with the tiles as instances of ``rmu_tile``
   * - SPEF
     - one for each corner
     - one for each corner, of the top's own wiring
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The corners are SS (0.63 V, 100 C) for slow, TT (0.7 V) for typical and the kit's FF for fast. The SPEF of a corner is sign-off's own extraction of the level's final layout, from a run of sign-off's parasitics check alone, so that the views are timed on the parasitics on which sign-off times the level; ASAP7 has one set of extraction rules, so the three corners carry the same parasitics. The LEF abstracts and the SDC views are written by the router from the routed databases.

Each Liberty view is OpenSTA's port timing of the level, the timer that sign-off uses, tabulated over a grid: eleven clock slews (0 to 160 ps) by twelve input slews (0 to 320 ps) for the setup and hold constraints of each input, and the eleven clock slews by fourteen loads (1 to 80 fF) for the late and early clock-to-output delay and the output transition of each output. The early clock-to-output arc of each output stands in a second timing group with an ``sdf_cond``, so that a reader takes the smaller of the two for early paths and the larger for late ones. Each clock port carries the earliest and latest clock pin of the registers inside (``min_clock_tree_path`` and ``max_clock_tree_path``, rising and falling), the tiles' own trees included through their views at the top. The view is timed in sessions of one corner each, from the level's constraints without the driving cell on the inputs, because the reader's driver would otherwise be counted a second time on each input arc, and without clock uncertainty, which the reader adds once for the whole path. Its setup and hold constraints hold the derates of the paths inside the block, while its delay arcs and clock tree paths carry none, which the reader applies to them as to any cell. An input's pin capacitance is that of its net inside the level, wire and pins; an output's is 0, its own wire being inside the arc, and its load limit is the grid's largest load. Each clock port also carries the narrowest high and low pulse that the level takes there, as a ``min_pulse_width`` timing group over the clock slew (high pulse in the rise table, low in the fall table): the largest, over every clock pin of the registers, latches, clock gates and tiles inside, of the pin's own minimum width plus what the tree takes from the pulse on the way to it, with the constraints' derates. The cell carries the level's leakage at the corner as ``cell_leakage_power``, OpenSTA's figure from the kit's state-dependent leakage at its default switching probabilities, the tiles' included through their views at the top. The views give no minimum-period check, no internal or switching power, and no ``shift`` mode.

``make check-views`` compares each Liberty view with the level's port timing in OpenSTA on the netlist, the SPEF and the constraints of ``func`` (pulse widths and leakage included; leakage within 1%): at the constraints' own point (ideal slews and 10 fF, a point of the grid) within 1% or 0.5 ps, whichever is larger, and at points midway between those of the grid (clock slews 50 and 110 ps, input slews 50 and 200 ps, loads 6.25, 45 and 75 fF) within the same tolerance, and within 5% or 2 ps on output transitions, whose reading in the timer bends with the load.

The views serve as follows:

* To place the block and route the chip around it, read the top's LEF, and merge the top's GDS, which already holds the tiles.
* To time the chip with the block as one cell, read the top's Liberty view of each corner.
* To time across the block at gate level, read the top's netlist with the tile's netlist, annotate the top's SPEF on the top and the tile's SPEF of the same corner on each of ``u_tile0`` to ``u_tile7``, and read the SDC of the mode.
* The SDC views count the port delays from the mean clock arrival at the unit's registers, which holds only with propagated clocks on the routed netlist and its SPEF.

Known limits and open items
---------------------------

Both levels are signed off (runs signoff-tile-2 and signoff-top-2). The top's static drop is 1.094% on VDD and 0.963% on VSS, and the tile's 0.235% and 0.240%, at the workload's power, which sums to 1.66% and 1.50% at 1.25 times that power against the specification's 3%. Release 1.0 was made from commit f81069c, and release 1.0.1, which changes only the Liberty views and the SPEF, from commit e1bc304, each with both levels signed off under ``--release`` (run records *Release 1.0* and *Release 1.0.1*).

Every Liberty view of both levels agrees with OpenSTA's timing of its level on sign-off's extraction, at the constraints' own point and between the points of its grid (run record *Hand-off views*). Up to release 1.0 the router wrote the Liberty views on its own extraction: the top's views then missed OpenSTA's timing by up to 5.8 ps on the hold constraints of the APB inputs, because the router's timer takes a gate's inputs that carry one signal as switching together, and these notes said wrongly that the release's views were written on sign-off's extraction; they were written on the router's. (5.8 ps at one AOI22x1 on the path of ``apb_penable``). On the router's extraction the tile's port timing lies up to 6.6 ps from that on sign-off's. Both views and SPEF now follow sign-off.

The DRC of both levels reports markers only in rules that stock ASAP7 blocks also break (28,835 at the tile in run signoff-tile-2, 187,922 in 12 rules at the top in run signoff-top-2). Electromigration is not judged, because the kit gives no current-density rule. The top's hold is thinnest at the header inputs (+2.6 ps at FF in signoff-top-2), whose budget has a minimum input delay of 0 ps. The upstream parser must therefore not change ``hdr_valid`` or ``hdr_data`` before the mean clock arrival at the unit's registers.
