First synthesis and the setting of ENTRIES
==========================================

The tile was synthesized at the slow corner (LVT cells, 740.7 ps, register names kept) at three values of ``ENTRIES`` on the RTL of commit 83f2bf9, with ``make build/tile/synth.v`` and copies of the package at 20 and 32. The figures are those of the synthesis note on cells, registers and area.

=========  ======  =========  =========  =================
ENTRIES    Cells   Registers  Area um2   Slack at 740.7 ps
=========  ======  =========  =========  =================
20          8,836      3,398    1,695.6  11 ps
32         14,585      5,223    2,732.9  19 ps
36         16,485      5,847    3,073.9  19 ps
=========  ======  =========  =========  =================

An entry costs about 478 cells (149 flip-flops, four 32-bit compares, its clock gates and its share of the read multiplexer and encode). The planned 35,000 cells a tile would need about 75 entries, so ``ENTRIES`` is set to 36, the top of the accepted range, and the tile comes out at 47% of its planned size. Nothing was added to reach the estimate. The top's own logic synthesized to 14,103 cells (3,115 registers, 2,250.2 um2) against the planned 25,000, most of it the crossbar and the S1 registers. The unit as synthesized is therefore 8 x 16,485 + 14,103 = 145,983 cells against the planned 305,000, before scan, clock trees and repair. The plan's sizing section carries the corrected figures.
