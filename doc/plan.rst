Nisida-RMU plan
===============

Nisida-RMU is the range-match unit of one match-action stage of a 12.8 Tb/s switch, built in ASAP7 for a 1.35 GHz core clock. In each cycle it takes one 1,024-bit packet header vector (32 containers of 32 bits) and the stage's exact-match result. A crossbar at the top selects two 32-bit key fields for each of eight tiles. Each tile compares both keys against ``ENTRIES`` range entries and returns the lowest matching entry with its action pointer. The top merges the eight tile results with the exact-match result by configured priority and returns one result eight cycles after the header was accepted. Rules, crossbar selects, priorities and the default action are written over APB.

The unit takes one header a cycle, which is 1.35 billion lookups a second. It contains no memory macros. Because the rule bounds are compare operands read in every cycle, they are held in flip-flops behind clock gates that open only when an entry is committed.

Ports, registers and the behaviour seen at them, resets included, are specified in *Nisida-RMU interface*. This document gives the structure, floorplan, clocking, power grid and budgets that the implementation follows.

Levels, clocks and modes
------------------------

=========================  ==================================================================
Item                       Value
=========================  ==================================================================
Top level                  ``rmu``, the top-level logic and eight tile placements
Tile, hardened             ``rmu_tile``, instances ``u_tile0`` to ``u_tile7``
Sizing parameter           ``ENTRIES`` of ``rmu_tile``, planned 32, accepted range 20 to 36
Core clock                 ``clk``, 740.7 ps (1.35 GHz)
APB clock                  ``pclk``, 4 ns (250 MHz), asynchronous to ``clk``
Resets                     ``rst_n`` (core) and ``presetn`` (APB), active low
Routing layers             tile M1 to M6, top M1 to M7, M8 and M9 for power only
=========================  ==================================================================

=======  ===============  ===============  ==============================================
Mode     ``scan_mode``    ``scan_en``      Clocks
=======  ===============  ===============  ==============================================
func     0                0                ``clk`` at 740.7 ps, ``pclk`` at 4 ns
shift    1                free             ``clk`` at 10 ns (100 MHz), also on the APB domain
=======  ===============  ===============  ==============================================

``scan_mode`` is set by case analysis in both modes, which keeps the clock multiplexer of the APB domain from being timed as a live multiplexer. ``scan_en`` is set to 0 in ``func`` and left free in ``shift``, where the constraints time both the shift paths and the capture cycle (see Test).

Every flip-flop has a synchronous reset or none. Clock gates, the clock multiplexer and the synchronizers are instantiated through wrappers.

Pipeline
--------

=====  ==========================================  ===================================================
Stage  Place                                       Registers
=====  ==========================================  ===================================================
S1     west strip, beside each container's pins    header, header valid and exact-match input registers
S2     crossbar block, west end of the spine       16 key registers, two 32-bit keys for each tile
S3     tile, at its pins                           key registers
S4     tile, at each entry                         entry match vector
S5     tile, at each group of eight entries        group winner (hit, entry, action)
S6     tile, at its pins                           tile result (hit, entry, action)
S7     spine, at each tile column                  column merge of the north and the south tile
S8     east end of the spine                       final merge with the exact match, output registers
=====  ==========================================  ===================================================

A header accepted in cycle n gives its result on ``res_*`` in cycle n+8. The eight cycles include both port registers. The specification allows at most nine, which leaves one cycle in reserve. It is spent only on a stage that placed timing shows cannot be closed by restructuring its logic, and would then be added to the RTL and to *Nisida-RMU interface* together. Each stage is one cycle from register to register, with no multicycle path.

S2 drives the tile pins directly, with no separate transport stage. Inside the tile, keys at the pins in cycle n give ``match_*`` in cycle n+4. The exact-match result is carried from its S1 register through six delay registers beside the spine and meets the tile results of the same header at S8. S7 and S8 are one-hot priority selects driven by a registered nine-by-nine mask of which source beats which, and S8 uses a copy of that mask delayed by one cycle so that a header is merged under one priority setting.

Stage budget
------------

A stage has about 530 ps for logic and wire at the slow corner (SS, 0.63 V, 100 C).

=====================================================  =============
Item                                                   ps
=====================================================  =============
clock period at 1.35 GHz                               740.7
setup uncertainty                                      -22
5% derate over a full-period path                      -37
scan flip-flop clock-to-output, low Vt                 -100
scan flip-flop setup                                   about -50
logic and wire                                         about 530
=====================================================  =============

The compare (S3 to S4) and the two encode stages are the tightest. At S3 to S4 each key bit drives 2 x ``ENTRIES`` comparator inputs spread over the height of the tile, and S5 to S6 gathers the group winners from that height back to the pins. Their RTL is restructured before any other stage. The encode is a priority-select tree that gathers once toward the pins, and entries are stacked along the tile's height so that each group of eight is local.

Sizing
------

An entry holds ``lo_a``, ``hi_a``, ``lo_b`` and ``hi_b`` (32 bits each), ``valid`` and a 20-bit action pointer, 149 bits in all, and the compare stage holds 4 x ``ENTRIES`` 32-bit comparators. Each tile is planned at 35,000 cells and the top-level logic at 25,000, most of it the crossbar, which makes 8 x 35,000 + 25,000 = 305,000 placed cells. The sign-off configurations accept up to twice these counts (70,000 and 50,000).

``ENTRIES`` is set from the first synthesis. The tile is first synthesized at ``ENTRIES`` = 32 with its hierarchy kept. The count of one entry N_e (its registers, comparators and share of the encode) is read from that report, and the rest of the tile is N_0 = N(32) - 32 N_e. ``ENTRIES`` is then the whole number from 20 to 36 for which N_0 + ``ENTRIES`` x N_e is nearest 35,000, and the tile is synthesized again at that value. If the count at 36 is still below 35,000, or the count at 20 still above it, the planned size in this section is corrected to the synthesized one and no logic is added or removed to reach it.

The tile core follows from the synthesized cell area A (tap cells included) at the starting utilization of 68% and an aspect of 1:2 (width to height)::

   core area = A / 0.68
   W = sqrt(core area / 2),  H = 2 W

W is rounded to whole sites (0.054 um) and H to whole rows (0.27 um). The planned outline assumes about 0.122 um² a cell, and 35,000 cells then give A = 4,270 um², a core area of 6,280 um² and W = 56 um, H = 112 um (415 rows). Registers alone take a large part of this. The entry store has 32 x 149 = 4,768 flip-flops and the staging, pin, pipeline and read registers about 460 more, which at 0.36 um² a scan flip-flop (SDFHx1) is about 1,900 um². The outline is taken from the synthesized area, not from the cell count.

=============================  ===============  ========================
Figure                         Planned          First synthesis
=============================  ===============  ========================
``ENTRIES``                    32               36
cells of one tile              35,000           16,485
cell area of one tile          4,270 um²        3,073.9 um²
tile core area at 68%          6,280 um²        4,562.6 um² (taps in)
tile core W x H                56 um x 112 um   47.736 um x 95.580 um
tile outline W x H                              49.896 um x 97.740 um
cells of the top-level logic   25,000           14,103
cells of the unit              305,000          145,983
=============================  ===============  ========================

The first synthesis (*First synthesis and the setting of ENTRIES*) gave about 478 cells an entry, and the planned 35,000 cells would have needed about 75 entries. ``ENTRIES`` is therefore 36, the top of its accepted range, and the planned size is corrected to the synthesized one: 16,485 cells a tile and 14,103 for the top-level logic, 145,983 for the unit before scan, clock trees and repair. No logic was added to reach the estimate. The outline above is the one that the starting utilization gives for this netlist, with the tap cells counted. The scan flip-flops, which are larger than the plain ones, are swapped in after the floorplan, so the placed tile stands at about 80%.

Floorplan
---------

The die is square. Eight tiles stand in four columns and two rows, with plain channels of width c between the columns. A horizontal spine runs west to east between the rows, and a west strip of width w runs the full height of the west edge. Data flows from the west strip along the spine to the east edge.

With tile width W (tile height 2W), east margin e and north and south margins n and s, the width and height of the die are equal::

   4W + 3c + w + e = 4W + spine + n + s

so the spine is 3c + w + e - n - s wide, independent of W. W is the width of the tile's outline, which is its core width plus the core margin. The tile column pitch W + c must be a whole multiple of the top's M7 strap pitch p, so that all tiles meet the top grid at the same points. With W = 49.896 um and p = 8.64 um (twice the tile's strap pitch of 4.32 um), the least such pitch that leaves a channel is 7p = 60.48 um, so c = 10.584 um, within the specification's 12 um. The spine was first taken at 56.7 um, for which the first global route overflowed by about 1,900 to 3,400 edges, nearly all crossbar wiring, and at 68.58 um the overflow fell to about 40 (*Placement of both levels*). With n = s = 4.05 um and e = 4.104 um, the square then fixes the die side at 2 x 97.74 + 68.58 + 8.1 = 272.16 um and the west strip at 272.16 - 4 x 49.896 - 3 x 10.584 - 4.104 = 36.72 um.

=================  ========================  ==================================
Column             x (um)                    Tiles (north R0, south MX)
=================  ========================  ==================================
0                  36.720 to 86.616          ``u_tile0``, ``u_tile1``
1                  97.200 to 147.096         ``u_tile2``, ``u_tile3``
2                  157.680 to 207.576        ``u_tile4``, ``u_tile5``
3                  218.160 to 268.056        ``u_tile6``, ``u_tile7``
=================  ========================  ==================================

The south row spans y = 4.05 to 101.79 um, the spine 101.79 to 170.37 um and the north row 170.37 to 268.11 um. The north row is placed R0 and the south row MX. All signal pins of ``rmu_tile`` sit on its south edge, and in both rows they therefore face the spine. The tile has 176 signal pins on its south edge, on M3 and M5 in alternating slots, grouped outward from ``clk`` at the middle of the edge.

The west strip holds the S1 registers in container order beside their pins, containers 0 to 15 north of the spine and 16 to 31 south of it. Their outputs run along the strip on M3 and M5 to the crossbar block, 512 from each half. Across 36.72 um the strip has 1,020 M3 and 765 M5 tracks, and at the spine the 512 wires of one half take 29% of the raw tracks. The APB slave, its synchronizers and the clock multiplexer sit at the south end of the strip beside ``pclk`` and ``presetn``.

The crossbar block fills the west end of the spine. Each of the 512 key bits is a 32-way one-hot AND-OR of 16 AO22 cells and a 16-input OR tree, about five levels, driven by registered one-hot selects decoded from the 5-bit select of each key. The placer gathers this logic at the west end of the spine by itself. A fence around the crossbar's registers, or around them and their fan-in, made the first global route far worse (about 52,000 to 312,000 edges over), because it packed the 1,024 header wires into the fence's edge, so the crossbar is left unfenced while the S1 and APB registers are fenced in the strip.

The rest of the spine carries the 512 key wires, the registered ``cfg_`` bus with one register stage at each column, the reset distribution, the exact-match delay line, the S7 column merges between the two tiles of each column, the S8 merge and output registers at the east end, and the scan wiring. These run mostly on M4 and M6. The channels and a band of 2.97 um along the tiles' north and south edges hold no rows, which leaves room for the tiles' pin wiring.

=====  =========================================================  =====  ======================================
Edge   Ports                                                      Pins   Position
=====  =========================================================  =====  ======================================
west   ``hdr_data``                                               1,024  full length, north and south of the spine, in container order
west   ``hdr_valid``, ``hdr_ready``                               2      at the spine
west   ``clk``, ``rst_n``, ``em_hit``, ``em_action``              23     at the spine
east   ``res_valid``, ``res_hit``                                 2      at the spine
east   ``res_action``, ``res_source``, ``res_entry``              30     beside the spine
east   ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``      34     south of the result pins
south  ``pclk``, ``presetn``                                      2      west end
south  ``apb_*``                                                  85     west end, beside the APB slave
=====  =========================================================  =====  ======================================

No port sits on the north edge.

Outline
-------

The outline below is the one that the starting utilization gives for the netlist of the frozen RTL (commit 314d669). A change to the frozen RTL needs a reason from a report, a review or a failing test.

=========================  ==========================================
Item                       Figure
=========================  ==========================================
tile core                  47.736 um x 95.580 um (4,562.6 um2)
tile outline               49.896 um x 97.740 um (4,876.8 um2)
channels between columns   10.584 um (three)
tile column pitch          60.480 um (seven M7 strap pitches)
west strip                 36.720 um
spine                      68.580 um (y = 101.79 to 170.37 um)
east margin                4.104 um
north and south margins    4.050 um each
die side                   272.160 um
die area                   74,071 um2
=========================  ==========================================

Clocks
------

``clk`` enters on the west edge at the spine. Its tree is a trunk along the spine, balanced to the eight tile clock pins and to the top-level registers.

================================  ============  =========================  =====================
Figure                            Plan          Specification's limit      Built (metrics-2)
================================  ============  =========================  =====================
insertion inside a tile           280 ps        380 ps                     210.7 ps
``clk`` pin to tile clock pins    250 ps
``clk`` pin to any flip-flop      about 560 ps  650 ps                     387.2 ps
skew within a tile                60 ps         60 ps                      23.7 ps
skew across the unit              120 ps        120 ps                     55.6 ps
================================  ============  =========================  =====================

The mean arrival at the tile registers is 250 + 280 = 530 ps, and the latest tile register is at about 530 + 30 = 560 ps, which leaves 90 ps below the 650 ps limit. The top's registers are balanced to the same mean and lie, with the tile registers, within the 120 ps unit skew. The port registers are also clocked at the mean, because sign-off counts the port budgets from the mean clock arrival at the unit's registers (see Budgets). The neighbouring units of the stage are built to the same insertion delay, so their port timing meets this unit's at that mean. The skew report lists the arrival of every port register against the mean.

Clock gates are integrated clock-gating cells with their test enable tied to ``scan_en``. A tile has one gate for the bounds of each entry, one for its action, one for each staging word and one for the address and data registers at its ``cfg_`` pins, which is 2 x 36 + 5 + 1 = 78 gates at ``ENTRIES`` = 36. The 36 ``valid`` bits run on the free clock with a load enable. The top has 55 gates: one for each container's S1 registers, one for each key's one-hot select registers, one for the configuration's own registers, two for the priority compares and one for the address and data of each ``cfg_`` stage (see Power).

``pclk`` enters on the south edge at the west end and clocks only the APB slave and its synchronizers. A clock multiplexer at the root of the APB domain passes ``clk`` instead of ``pclk`` while ``scan_mode`` is high, and all registers therefore shift on the core clock port in test. In ``func`` the paths between the two domains are bounded by the specification's maximum delay for crossings and asynchronous inputs (see Budgets). That bound is safe because each crossing is either a two-flop synchronizer or address and data held stable by the four-phase handshake while its request is up.

Power grid
----------

Supply comes from a bump array on a 50 um pitch, centred on the die, with VDD and VSS alternating in both directions. On the 272.16 um die this gives five rows and five columns at 36.08, 86.08, 136.08, 186.08 and 236.08 um, 13 VDD and 12 VSS bumps, each with a 16 um pad.

The top's grid is a mesh from the bumps down to the cell rails. M8 and M9 carry power alone and cover the whole core, with 54 VDD and 53 VSS straps on each layer. M7 is shared with the top's signals and crosses the tiles, where its straps land on the tile's M6 straps. The strip and the spine have separate M5 and M6 straps and M1 and M2 rails.

=====  =====  ==========  ======  =================  ====================================  ==================
Layer  Dir.   Nets        Width   Pitch of a net     First VDD strap                       Extent
=====  =====  ==========  ======  =================  ====================================  ==================
M9     V      VDD, VSS    1.480   5.00, nets 2.50    1.25 um west of each bump column      whole core
M8     H      VDD, VSS    1.480   5.00, nets 2.50    1.25 um south of each bump row        whole core
M7     V      VSS, VDD    0.544   8.64, nets 2.16    1.08 um east of each tile's middle    whole core
M6     H      VDD, VSS    0.288   4.32, nets 2.16    1.08 um from the core's edge          strip and spine
M5     V      VDD, VSS    0.120   4.32, nets 2.16    1.08 um from the core's edge          strip and spine
M2     H      VDD, VSS    0.018   cell rows          on the M1 rails                       strip and spine
M1     H      VDD, VSS    0.018   cell rows          cell rails                            strip and spine
=====  =====  ==========  ======  =================  ====================================  ==================

Widths and pitches are in um. The grid inside the tile is the same in all eight placements:

=====  =====  ==========  ======  =================  ====================================
Layer  Dir.   Nets        Width   Pitch of a net     First VDD strap
=====  =====  ==========  ======  =================  ====================================
M6     H      VDD, VSS    0.288   4.32, nets 2.16    on the tile's horizontal centre line
M5     V      VSS, VDD    0.120   4.32, nets 2.16    1.08 um east of the tile's middle
M2     H      VDD, VSS    0.018   cell rows          on the M1 rails
M1     H      VDD, VSS    0.018   cell rows          cell rails
=====  =====  ==========  ======  =================  ====================================

The tile's M6 straps are its supply pins. They run across the full tile width and are symmetric about the tile's horizontal centre line, which keeps VDD on VDD under MX. Because the column pitch is a whole multiple of p = 8.64 um and MX does not move a strap along x, the top's M7 straps cross the M6 straps of each tile at the same offsets from its west edge: VDD at 8.748, 17.388, 26.028, 34.668 and 43.308 um and VSS 2.16 um west of each. The tile's VSS and VDD M5 straps lie under each M7 pair. Each crossing of an M7 strap with a tile's M6 strap of its net gets a via array.

Via arrays are placed wherever two straps of one net cross:

==========  ====================  ========================================================
Layers      Cut pitch (um)        Reason
==========  ====================  ========================================================
M1 to M2    one cut a rail        rails stacked
M2 to M5    one cut a level       stacked at each rail and M5 strap crossing
M5 to M6    as drawn by the grid  full crossing
M6 to M7    0.078                 the kit's V6 spacing of 45 nm, also at the tile pins
M7 to M8    0.078 (default)       46 nm between cuts, against the kit's 45 nm
M8 to M9    0.114                 the default arrays failed sign-off's GDS wire check, 74 nm between cuts
==========  ====================  ========================================================

M8 and M9 are as wide as the kit's wide-metal rule allows at this pitch. A strap 1 um wide or more needs 1 um of space to a parallel strap (the LEF's spacing table, for a parallel run over 1.8 um, and the DRC deck's M8.S.8 and M9.S.8, for any edge 1 um long or more). The LEF limits M8 to 2 um in width, and the DRC deck limits both layers. With the nets alternating 2.5 um apart, a 1.48 um strap leaves 1.02 um. The pitch of 5 um divides the bump pitch, so three straps of each net pass under every pad in both directions, and a bump lands on them over the pad's full length. The sign-off configuration feeds each rail at points 2 um apart along those straps under the pads of its net (eight points on each of three straps a bump), which the grid stage writes with the bump map. The kit gives no current-density rule for ASAP7, so electromigration is not judged. The largest currents are listed in the power run record.

The first grid had M8 and M9 straps 1.6 um wide at a 10 um pitch and fed each bump at one point on each of two straps. At the workload's power it dropped 2.39% on VDD at a clock buffer where the west strip meets the spine (run signoff-top-1), against the top's share of the limit (see below). Lowering one group of layers at a time to a tenth of its resistance on that layout showed where the drop lies: M8 and M9 took it from 16.7 mV to 5.9 mV, M5 and M6 with the vias below them to 12.5 mV, M7 to 14.0 mV and M1 and M2 to 13.6 mV. The redesign therefore puts its metal into M8 and M9, which take no signal tracks, and keeps the M5 to M7 straps where they were, so the tile's feed points and its IR run are unchanged. Only the ends of the M7 straps moved, by up to 1.3 um, which the routing of the new layout takes into account.

Static drop scales with current, and the specification's limit at 1.25 times the peak workload's power (see Budgets) is therefore 3% / 1.25 = 2.4% at the workload's power. The levels' drops add, and the limit is shared between them:

==================================  ========  ==============
Share at the workload's power       Percent   mV at 0.7 V
==================================  ========  ==============
inside a tile                       0.5%      3.5
bumps to the tile pins (top)        1.9%      13.3
total                               2.4%      16.8
==================================  ========  ==============

The tile's IR run feeds each M6 strap only at the points where the top's M7 straps will cross it. The drop along M6 between those crossings is therefore counted in the tile's share, and the width and pitch of the tile's M5 and M6 straps are set so that the tile meets 0.5% with that feed. The top's run feeds each rail at the bumps of its net only. It lumps the power of each tile near the tile's middle, and the currents that it shows at the M7 crossings over a tile are therefore not those of the real grid. The current landing at each crossing is read from the tile's run instead, and adding the two levels' worst drops stays conservative. Both runs use the activity of the peak workload (all 8 x ``ENTRIES`` entries valid with overlapping ranges, a random header every cycle and continuous APB writes) with all eight tiles in place. The IR runs are made at the typical corner (0.7 V), which sign-off uses for power.

Port budgets of the tile
------------------------

The tile's port budgets are the project's and are set in the tile's sign-off configuration. Like the top's, they are counted from the mean clock arrival at the registers, so the top's part and the tile's part of a path across the boundary add up to one period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget
   * - ``key_valid``, ``key_a``, ``key_b``, ``cfg_write``, ``cfg_read``, ``cfg_addr``, ``cfg_wdata``, ``rst_n``
     - func
     - input delay 0 to 400 ps
   * - ``match_*``, ``cfg_rdata``
     - func
     - output delay 0 to 350 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - shift
     - 4 ns in and out

An input that arrives 400 ps after the mean leaves the tile 740.7 - 400 = 340.7 ps, less setup and uncertainty, from the pin to its pin register. An output delay of 350 ps leaves the top 350 ps after the tile's pin register, and the tile 390.7 ps to reach its pin. The two cross-boundary stages fit as follows, with repeated wire taken at about 0.9 ps/um at the slow corner.

=====================  ====================================  ===================================
S2 to S3               Top, S2 register to tile pin          Tile, pin to S3 register
=====================  ====================================  ===================================
budget                 400 ps                                340.7 ps
clock-to-output        100 ps
wire and buffers       225 ps (up to about 250 um of spine)  60 ps
setup, uncertainty                                           50 ps, 22 ps
5% derate              16 ps                                 3 ps
total                  341 ps                                135 ps
margin                 59 ps                                 206 ps
=====================  ====================================  ===================================

=====================  ====================================  ===================================
S6 to S7               Tile, S6 register to pin              Top, tile pin to S7 register
=====================  ====================================  ===================================
budget                 390.7 ps                              350 ps
clock-to-output        100 ps
wire and buffers       40 ps                                 72 ps (up to about 80 um)
logic                                                        60 ps (column merge select)
setup, uncertainty                                           50 ps, 22 ps
5% derate              7 ps                                  7 ps
total                  147 ps                                211 ps
margin                 244 ps                                139 ps
=====================  ====================================  ===================================

Each path sums to 740.7 ps, and the combined margin of each (265 ps and 383 ps) covers the 120 ps by which the launching and capturing registers may differ in clock arrival. S7 to S8 stays inside the top and carries up to about 230 um of wire from column 0 to the east end, well within one stage.

Power
-----

Release 1.1 drew 64.5 mW at 1,350 MHz and 75.3 mW at 1,500 MHz at TT on the peak workload, by sign-off's figure. Release 1.2 is to draw at least 10% less in both grades, with every other target of both grades as released.

======================================================  ===================  ===================
Figure                                                  1,350 MHz            1,500 MHz
======================================================  ===================  ===================
unit power at TT on the peak workload (sign-off's)      at most 58.0 mW      at most 67.7 mW
mean clock arrival at the port registers, SS, TT, FF    376.4, 262.7,        398.2, 280.6,
                                                        198.9 ps, each       214.9 ps, each
                                                        within 2.5 ps        within 2.5 ps
======================================================  ===================  ===================

Sign-off judges the power goals in both tops' configurations. The mean clock arrival is the one that the stage's neighbouring units are matched to. Sign-off counts the port budgets from the new mean and cannot see it move, so the project's clock metrics compare it with release 1.1's. The static drop limit applies at 1.25 times each grade's new power.

In the workload a new header and new keys arrive every cycle, so the tiles' compare and key fan-out (68% of a tile) have no lever that keeps the function. Of the top's own power, the S1 registers and their wires to the crossbar are the largest part (runs/power-recovery.rst). Only the containers that a key select names are read, and in the workload about 13 of 32 are named.

S1 container gating
    Each container's 32 S1 registers are behind one clock gate, placed in the west strip with them. Its enable is the decode of the current XSEL values, which is the value that the crossbar's one-hot select registers take at the same edge. The crossbar reads container c in cycle m under the select registered at edge m, from data loaded at that edge, so a container that no select names holds its last header without any effect on a result. The enable does not also hold the old container open for a cycle, since that cycle's data is never read. After a core reset every select names container 0.

Registers that change only on writes
    The one-hot select registers of each key load at the edge after that key's XSEL is written or reset, under a gate enabled by a one-cycle flag that the write sets. The configuration's select, priority and default-action registers have one gate, open for a local write and during reset. The priority compares of the final merge load at the edge after a priority write or reset and their delayed copies one edge later, each under a gate. The address and data registers of each ``cfg_`` stage and of each tile's ``cfg_`` pins load only with a write or read strobe, which is the only time that the tiles sample them.

Threshold choice moves only leakage, which is 0.15% of the unit's power at TT at 1,350 MHz and 0.4% at 1,500 MHz, and is no lever here.

Resets
------

``rst_n`` enters on the west edge at the spine and passes a two-flop synchronizer on ``clk``. It is then distributed as a registered synchronous reset. One register beside the synchronizer resets the top's core logic, and ``hdr_ready`` is loaded from the synchronizer in parallel with it. A second register at each tile column drives the ``rst_n`` pins of its two tiles. The tiles leave reset one cycle after S1, while the first accepted header reaches S3 two cycles after S1, so no stage is still in reset when that header arrives. ``hdr_ready`` is low while the header pipeline is in reset and rises in the cycle in which S1 leaves reset.

``core_ready`` is low while the core domain is in reset and for 64 ``clk`` cycles after, and passes a two-flop synchronizer into the APB domain. The core takes a request from the APB side only on a rising edge of the synchronized request seen while ``core_ready`` is high. A request raised before or during a core reset is ignored until it falls.

``presetn`` enters on the south edge at the west end, passes a two-flop synchronizer in the APB domain and is distributed as a registered synchronous reset there. After its release the APB side holds ``apb_pready`` low for 16 ``pclk`` cycles and then starts no request until the acknowledge it sees is low.

No flip-flop that must be reset sits behind a clock gate that stays shut during reset. Bounds, actions and staging words are not reset. What each reset does at the ports is specified in *Nisida-RMU interface*, section "Resets".

Test
----

Every flip-flop is a scan flip-flop. Each tile has two chains, stitched by placement. At the top, chains 0 to 15 each join one tile chain to a segment of the top's registers, also stitched by placement, and the registers of the APB domain form a separate segment on one of these chains. All chains shift on ``clk`` with ``scan_mode`` high. A lock-up latch is placed wherever a chain passes from a tile to a top-level segment. The APB segment runs from its latch straight to its ``scan_out`` port, and its clock branch, which is not balanced to the core's, is timed against the core in shift mode like any other capture path. No chain ends on the first stage of a synchronizer.

``scan_en`` enters on the east edge and drives a buffer tree to the scan enable of each flip-flop and the test enable of each clock gate in the top, and to the ``scan_en`` pin of each tile, which has a separate tree inside. Because ``scan_en`` is left free in ``shift``, the capture paths between the APB and core registers, which share ``clk`` in test, are timed as synchronous paths for setup and hold, and their hold is repaired in that mode. In ``func`` the same paths are asynchronous crossings.

Two checks belong to the project: a scan shift simulation through each chain with only ``clk`` toggling, and a four-state reset simulation in which no control output is unknown after reset.

Budgets
-------

These are the specification's targets. Timing is at SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at FF. Port delays are counted from the mean clock arrival, with a minimum of 0 ps.

====================================  ===============================================================
Target                                Figure
====================================  ===============================================================
setup                                 uncertainty 22 ps, about 530 ps of logic and wire a stage
hold                                  uncertainty 8 ps, at SS and FF
input delay                           header 330 ps, exact match 300 ps, APB 1.6 ns, scan 4 ns in shift
output delay                          result 370 ps, APB 1.6 ns, scan 4 ns in shift
port drive and load                   BUFx4_ASAP7_75t_R, 10 fF
crossings and asynchronous inputs     at most 740 ps
clock insertion                       380 ps in a tile, 650 ps from the ``clk`` pin to any flip-flop
skew                                  60 ps in a tile, 120 ps across the unit
SLVT share                            at most 32% of cells
tile starting utilization             68%
channels between tiles                at most 12 um
static IR drop                        3% per rail at 1.25 times the workload's power
latency                               at most 9 cycles, fixed (planned 8)
throughput                            one lookup a cycle, 1.35 lookups a ns
====================================  ===============================================================

Speed grades
------------

The unit is built in two speed grades from the same RTL, testbench and outline. The released grade runs ``clk`` at 740.7 ps (1.35 GHz). Grade g1500 runs it at 666.6 ps (1.5 GHz) for the chip's faster switch pipeline, and takes 1.5 lookups a ns at one header a cycle. Everything in the sections above holds for both grades except the figures below. The constraints take the grade from the variable ``RMU_GRADE`` (empty or ``g1350`` for the released grade), and the grade's sign-off configurations are ``rmu_tile_g1500`` and ``rmu_g1500``.

=========================================  ===========================  ===========================
Figure                                     Released grade               g1500
=========================================  ===========================  ===========================
``clk`` period in ``func``                 740.7 ps                     666.6 ps
header input delay (also ``scan_in``)      330 ps                       297 ps
exact-match input delay                    300 ps                       270 ps
result and ``hdr_ready`` output delay      370 ps                       333 ps
(also ``scan_out``)
crossings and asynchronous inputs          at most 740 ps               at most 666 ps
tile spine inputs                          400 ps                       360 ps
tile spine outputs                         350 ps                       315 ps
lookups a ns                               1.35                         1.5
=========================================  ===========================  ===========================

The header, exact-match and result budgets keep the share of the period that the stage's neighbouring units take in the released grade (330, 300 and 370 ps of 740.7 ps), and the tile's spine budgets are scaled in the same way. APB stays at 1.6 ns in and out on ``pclk`` (4 ns), scan shift at 10 ns on ``clk`` with 4 ns budgets, and the scan ports take the grade's header and result budgets in ``func``. Corners, the 5% on-chip variation and the 22 ps setup and 8 ps hold uncertainty are those of the released grade, and so are the limits on clock insertion (380 ps in a tile, 650 ps from the ``clk`` pin), skew (60 ps in a tile, 120 ps across the unit), SLVT share (32% in each tile, in the top's own logic and over the unit) and static IR drop (3% per rail at 1.25 times the grade's own peak-workload power, 0.5% in a tile and 1.9% at the top at the workload's power). Latency stays eight cycles.

Port budgets count from the mean clock arrival at the unit's registers in both grades. A 333 ps output budget leaves 666.6 - 333 - 22 = 311.6 ps for the launch register's offset from the mean, its clock-to-output delay and the wire to the pin. Sign-off allows port registers at most 33.3 ps from the mean at this period.

The grade keeps the released layout's outline rather than deriving it again from a netlist: a tile core of 884 sites by 354 rows in a tile outline of 49.896 um by 97.740 um, the die of 272.16 um a side with the same origins, the tiles in the same places, channels of 10.584 um and one tile grid for all eight placements, fed from the same bumps. The die-area goals of 4,877 and 74,072 um2 leave no room for another site column or row pair, so a netlist grown by synthesis against the shorter period could not be given a larger outline. The grade therefore starts from the released grade's synthesized netlists, which keep the tile's starting utilization at 67.9%, and closes the period in layout, with lower threshold voltages, sizing and placement on the critical cones. Its layouts are built by the same scripts in build/g1500 (``make GRADE=g1500``), and the released grade's layouts stay as released. The grade's top differs from the released one in three layout settings (mk/grade.mk): the gates that only the APB registers and APB ports feed are placed in the APB fence with those registers, the APB registers' scan enables have a buffer of their own there, and the ECO stage moves repeaters that legalization left far outside the strip's fences back beside their driver and loads. Without them the APB nets crossed the corner where the west strip meets the spine twice, and the top's global routing after its repairs was worse than the released grade's (runs/grade-1500.rst, "Global-route gate").
