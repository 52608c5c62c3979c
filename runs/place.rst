Placement of both levels
========================

Both levels were placed from commit e2ac4cd with ``make place`` (four threads), on the netlists of ``make synth`` at ``ENTRIES`` = 36. Timing is at the slow corner (SS, 0.63 V, 100 C) with the constraints' 22 ps setup uncertainty and 5% derates, ideal clocks, wires estimated from placement. The first figure of each slack is the router's sign-off forecast, which the placement stage repairs against; the second is plain timing of the same database.

==================  =====================  =====================
Figure              rmu_tile               rmu
==================  =====================  =====================
outline             49.896 x 97.740 um     272.16 um square
cells placed        18,438                 24,819 (8 tiles)
cell area           3,636.9 um2            3,246 um2 own, 39,014.7 um2 tiles
utilization         80% (68% at floorplan) 58% with the tiles
WNS, forecast       +49.7 ps               +17.5 ps
WNS, plain          +59.8 ps               +72.1 ps
TNS                 0                      0
worst hold, ideal   -8.1 ps                -0.8 ps
global-route        7 tracks on 7 edges    38 tracks on 38 edges
overflow
RVT / LVT / SLVT    81% / 14% / 5.5%       70% / 25% / 5%
==================  =====================  =====================

Both levels are within the target of 37 ps of zero setup slack, and both have positive slack, so no RTL change was needed for placed timing. The tile's worst path is the compare stage, from the S3 key registers through the fan-out buffers to an entry's match register (623 ps of arrival against 682.7 ps required). The top's worst forecast endpoint is the data input of a scan lock-up latch, which the functional constraints time although it carries only shift data; its worst register-to-register paths, into the crossbar's key registers, have about 120 ps.

Hold is not repaired before the clock tree, so the hold figures stand for information only. The overflow left after placement is the router's estimate; detailed routing was not run in this step.

The spine height was the one setting that decided the top. At 56.7 um the first global route had 1,877 to 3,428 gcell edges over capacity, almost all of it crossbar wiring leaving the spine's west end; at 68.58 um it had 37 to 50. A fence around the crossbar's registers, or around them and their fan-in cone, made it far worse (52,000 to 312,000 edges over) and was dropped. Cells in the 3 um margins north and south of the tiles had caused local overflow at the tiles' pin rows, so those bands hold no rows.

Pictures (made by ``make pictures`` from the DEF of each placement): runs/rmu_tile_place.png shows the tile's cells with its M5 and M6 straps, runs/rmu_place.png the top's placement density with the eight tiles. Not checked in this step: clock trees, routing, DRC, IR drop and scan shift.
