Static drop of the top and the grid redesign
============================================

The specification allows 3% static drop per rail at 1.25 times the peak workload's power, which the plan splits into 0.5% inside a tile and 1.9% from the bumps to the tile pins at the workload's own power (*Nisida-RMU plan*, section "Power grid"). The first top grid missed its share on VDD.

Cause
-----

signoff-top-1 (commit fe961a5) read 2.39% on VDD and 1.65% on VSS at 63.7 mW. The worst VDD pin was a clock buffer at (38.61, 166.59) um, where the west strip meets the spine, about 30 um from the nearest VDD bump at (36.08, 136.08) um::

    drop/VDD   2.389 % (at most 1.9), 16.72 mV at clkbuf_7_4__f_clk (38.61, 166.59)
    drop/VSS   1.653 % (at most 1.9), 11.57 mV

The drop map (below, left) is worst along the strip between the VDD bumps and over the spine's west end, where the crossbar and the S1 registers are densest. To find which layers carried the drop, the sign-off IR script of that run was rerun on its own layout with one group of layers at a tenth of its resistance at a time:

=====================================  ===============  ==========
Layers at a tenth of their resistance  Worst VDD drop   Change
=====================================  ===============  ==========
none (signoff-top-1 as run)            16.7 mV          
M8, M9, V8, V9                         5.9 mV           -10.8 mV
M5, M6, V2 to V5                       12.5 mV          -4.2 mV
M7, V6, V7                             14.0 mV          -2.7 mV
M1, M2, V0, V1                         13.6 mV          -3.1 mV
=====================================  ===============  ==========

M8 and M9 carried most of it. Their straps were 1.6 um wide at a 10 um pitch for each net, fed at one point on each of two straps under every bump, and the kit gives M7 to M9 the same 0.4 ohm a square as the lower metals. The crossbar's cell density is not the cause: the drop on M1 to M7 near the crossbar is about a third of the total, and those layers also carry signals in the crossbar's congested corner (runs/place.rst).

Fix
---

The redesign puts metal into M8 and M9, which carry no signals, and leaves the M5 to M7 straps in place so that routing tracks, the tile's feed points and the tile's IR run are unchanged (*Nisida-RMU plan*, section "Power grid"):

===================================  ====================================  ====================================
                                     First grid                            Redesigned grid
===================================  ====================================  ====================================
M8 and M9 straps                     1.6 um at 10 um a net, nets 5 um      1.48 um at 5 um a net, nets 2.5 um
                                     apart                                 apart
straps of a net under a 16 um pad    two                                   three
feed points of a bump                one on each of two straps             eight along each of three straps
===================================  ====================================  ====================================

Both changes were first judged on the previous routed layout, with the grid rebuilt in place and the sign-off IR script rerun: the wider straps alone gave 1.10% on VDD and 1.14% on VSS with one point a strap, and feeding along the pads then gave 0.95% and 0.96%. The grid was reviewed before it was built (*Nisida-RMU design review*, R16 to R20). The review caught the configuration's feed points left at the first grid's places, which is now checked by the floorplan check.

Result
------

After the rebuild of both levels at commit 8fe5e4d, ``signoff run signoff/rmu.toml --only power,ir`` (run signoff-top-ir, power 64.1 mW) read::

    drop/VDD   1.093 % (at most 1.9), 7.65 mV at clkbuf_7_4__f_clk (38.61, 166.59)
    drop/VSS   0.96271 % (at most 1.9), 6.74 mV at clkbuf_leaf_59_clk (36.99, 166.32)

=======================================  ===========  ===========  =============
Rail                                     Before       After        Limit
=======================================  ===========  ===========  =============
top, VDD                                 2.389%       1.093%       1.9%
top, VSS                                 1.653%       0.963%       1.9%
tile, VDD (fed at the M7 crossings)      0.235%       0.235%       0.5%
tile, VSS (fed at the M7 crossings)      0.240%       0.240%       0.5%
unit at 1.25 times the power, VDD        3.28%        1.66%        3% (aim 2.7%)
unit at 1.25 times the power, VSS        2.37%        1.50%        3% (aim 2.7%)
=======================================  ===========  ===========  =============

The unit rows are ``scripts/metrics/ir_total.py`` on the tile's IR run (signoff-tile-ir) and the top's. The whole runs signoff-tile-2 and signoff-top-2 on the same layouts read the same: 0.235% and 0.240% in the tile, 1.094% and 0.963% at the top, and 1.66% and 1.50% for the unit (``make metrics-ir``, run metrics-2). The worst point stays at the spine's west end, now at less than half the drop.

The largest currents away from the tiles at the workload's power are 1.19 mA in an M9 segment (VSS, x = 82.79 um), 1.16 mA in an M8 segment (VDD, y = 130.30 um) and 0.39 mA in an M7 segment (VDD, x = 36.83 um). The analysis lumps each tile's power near its middle, so currents over the tiles are not those of the real grid (R17). The kit gives no current-density rule for ASAP7, so electromigration is not judged.

Drop maps
---------

Worst drop in each 2 um bin, blue for none and red at 16.8 mV (2.4%, the unit's whole budget at the workload's power). White areas are the tiles, whose own maps come last on a scale of 3.5 mV (0.5%). In each pair VDD is first, then VSS.

Top before (signoff-top-1):

.. image:: drop_top_before_VDD.png
.. image:: drop_top_before_VSS.png

Top after (signoff-top-2):

.. image:: drop_top_after_VDD.png
.. image:: drop_top_after_VSS.png

Tile, fed at the M7 crossings (signoff-tile-2):

.. image:: drop_tile_VDD.png
.. image:: drop_tile_VSS.png

The maps are drawn by ``make metrics-drop-maps`` from the sign-off IR runs. Timing, routing and congestion after the grid change are in runs/closure.rst. Not run: a DRC pass over the whole new grid outside the whole sign-off run. Eight windows of 12 um over bumps, tile crossings and the core corners were run through sign-off's DRC deck on the new GDS, and no marker away from the window edges fell outside the twelve rules that sign-off does not judge.
