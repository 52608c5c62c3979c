Clock trees, routing and GDS of both levels
===========================================

Both levels were taken from placement to a filled, routed database and a merged GDS with ``make route``: the tile from commit 73c5989 (its RTL unchanged since 83f2bf9), the top from the RTL of commit 314d669 on the tile's routed views. Figures are the flow's own timing on extracted parasitics (slow: func at SS; fast: func at FF; shift at FF for hold), in ps, before sign-off.

==========================  ====================  ====================
Figure                      rmu_tile              rmu
==========================  ====================  ====================
setup, slow                 +24.8                 +45.5 (clk)
hold, slow                  +29.7                 +38.5
hold, fast                  +9.1                  +11.8 (clk), +9.3 (pclk)
hold, shift, fast           +9.1                  as fast
TNS                         0                     0
router DRC violations       0                     0
check_wiring faults         0                     0
cell area (no fill)         3,790 um2, 83%        42,571 um2 with tiles, 58%
RVT / LVT / SLVT            86.9 / 10.4 / 2.7%    92.3 / 6.3 / 1.4%
insertion, SS               207.2 to 230.6        352.0 to 406.3 (own
                                                  registers, func)
==========================  ====================  ====================

Tile. The tree was built with a 35 ps skew bound and clock wires estimated on M5; it has 363 buffers in five levels over 5,847 sinks and 77 clock gates. A hold margin of 5 ps in the first run added 382 hold buffers, of which 68 missed only the margin that the sign-off forecast already holds, so the second run used none and needed 323. Global routing left one gcell edge one track over its adjusted capacity with free tracks around it, and detailed routing ended clean after five iterations. The first sign-off of the routed tile failed electrical on four ports (cfg_read, cfg_write, key_a[23], key_valid) that met logic with no buffer, because setup repair had removed their buffers; the scripted ECO stage puts a BUFx2 on every such port with all other cells locked, reroutes the touched nets and leaves no violation.

Top. Placed on the routed tile's views, the top's first tree and repairs under the default forecast padded hold at the header inputs with about 2,900 buffers in the west strip, and the incremental global route then overflowed by 4% of the die, up to 246% near the APB and header registers. The cause was the forecast's margin for coupling at the header inputs, which sign-off, timing by tables alone, does not count, so the top's stages repair against the plain forecast. On global routes the repair then buffered 12,261 nets over and into the tiles against switching neighbours, which no limit asks for, so those cures are turned off at the top. A balancing step after the tree compares the mean arrival at the top's registers with the tile registers' arrival (tile pin plus the view's clock path) and would add delay ahead of register-only branches; with the trunk as built it needed none. The final ECO puts port buffers on hdr_valid and rst_n and repairs the last three hold ends on extracted wires.

Across the unit the extracted arrival runs from 320.8 ps (a lock-up latch) to 439.8 ps (an S1 register) at the slow corner with the 5% derates, 118.9 ps of skew against the 120 ps limit and 439.8 ps of insertion against 650 ps; the project's clock script (runs/signoff.rst) gives the figures from sign-off's parasitics.

Pictures: runs/rmu_tile_final.png and runs/rmu_final.png, from the final DEF of each level. Not run here: IR drop, DRC by the kit's deck, LVS and power, which are sign-off's (runs/signoff.rst).
