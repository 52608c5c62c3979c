Sign-off runs
=============

Release 1.2's layouts were run in signoff-tile-3, signoff-top-3 (with signoff-top-3-fix), signoff-tile-g1500-2, signoff-tile-g1500-3 and signoff-top-g1500-2 below; the sections after them are release 1.0's and 1.1's. The release run of release 1.2 repeated their figures at all four levels under ``--release`` (runs/release-1.2.rst).

Tile, run signoff-tile-3 (release 1.2)
--------------------------------------

``signoff run signoff/rmu_tile.toml -j 8 --record``, started at commit 961727a on the tile of the RTL of commit 11a696a, laid out with the settings of commit 1926a9d (final DEF MD5 af18b375caad) and its hand-off views as committed in 961727a. Other runs shared the machine (sign-off's drc with other seeds, at a lower priority, and the project's scan, reset and gating simulations), so its times are not comparable with release 1.1's.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        30 of 30 items passed, 296 s
   PASS  ir           2 of 2 items passed, 2444 s
   PASS  drc          3 of 3 items passed, 2499 s
   PASS  mutants      2 of 2 items passed, 2559 s
   PASS  faults       6 of 6 items passed, 24 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rmu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record

================================  ==========================================
Figure                            Value
================================  ==========================================
setup slack, func SS              +44.6 ps
hold slack, FF                    +5.9 ps in both modes (SS +18.4 ps)
clock latency, skew               224.9 ps mean at SS, 22.9 ps skew
port skew, clock slew             14.1 ps, 25.4 ps
cells, area                       16,345 synthesized, 3,743.7 um2 placed
die area                          4,876.8 um2 (goal at most 4,877)
power (TT, peak workload)         5.018 mW (release 1.1: 5.178 mW)
static drop VDD / VSS             0.292% / 0.341% (limit 0.5%), fed at the M7 crossings, worst at the tile's clock root buffer
DRC                               0 violations (29,097 markers in rules that a stock block also breaks)
mutants                           30 of 30 and 20 of 20 control mutants caught
coverage                          100% of lines (86) and branches (15)
================================  ==========================================

Tile, run signoff-tile-2
------------------------

``signoff run signoff/rmu_tile.toml -j 10 --record``, started at commit 1bc2da5 on the tile rebuilt by ``make route`` (byte-identical to the layout of signoff-tile-1), with the testbench of 1bc2da5 and the IR feed points at the top's M7 crossings. 22 minutes. Verdict: **SIGNOFF PASS** (27 checks passed; frozen, macros, antenna, rebuilt, levels, faults and record not applicable). runs/signoff.csv holds its figures.

::

   PASS  slack        30 of 30 items passed, 166 s
   PASS  drc          3 of 3 items passed, 997 s
   PASS  mutants      2 of 2 items passed, 1058 s
   PASS  ir           2 of 2 items passed, 1295 s
   SIGNOFF PASS rmu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

================================  ==========================================
Figure                            Value
================================  ==========================================
setup slack, func SS              +37.6 ps
hold slack, FF                    +8.0 ps in both modes (SS +29.6 ps)
clock latency, skew               219.4 ps mean at SS, 23.7 ps skew
port skew, clock slew at TT       15.3 ps, 26.3 ps
cells, area                       16,485 synthesized, 3,764.1 um2 placed
die area                          4,876.8 um2 (goal at most 4,877)
power (TT, peak workload)         5.18 mW
static drop VDD / VSS             0.235% / 0.240% (limit 0.5%), fed at the M7 crossings
DRC                               0 violations (28,835 markers in rules that a stock block also breaks)
mutants                           30 of 30 and 20 of 20 control mutants caught
coverage                          100% of lines (86) and branches (15)
RTL simulation                    23.3 s for the nine bench runs
================================  ==========================================

Top, run signoff-top-3 (release 1.2), and signoff-top-3-fix
-----------------------------------------------------------

``signoff run signoff/rmu.toml -j 12 --record``, started at commit 11acd44 on the top of the RTL of commit 11a696a with the clock root settings of commit 22b10be (final DEF MD5 c11b903bebbf) and its hand-off views as committed in 11acd44, after signoff-tile-3 in the default folder, so that each tile counts at 5.018 mW. The project's own checks and the view-grid sessions shared the machine at a lower priority.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 9 s
   FAIL  crossings    6 of 8 items passed, 461 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb.apb_prdata[28] (pclk) to scan_out[0] (clk)
           fail other/u_apb.request_wdata: u_apb.request_wdata, scan_out*: matches no crossing that an earlier entry has not taken
   PASS  slack        36 of 36 items passed, 857 s
   PASS  clocks       13 of 13 items passed, 3078 s
   PASS  ir           2 of 2 items passed, 3186 s
   PASS  drc          3 of 3 items passed, 3606 s
   PASS  mutants      2 of 2 items passed, 3652 s
   PASS  faults       8 of 8 items passed, 42 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rmu (not signed off): 30 passed; failed: crossings; not applicable: frozen, antenna, record

The scan stitch by location ends the APB segment on another register in release 1.2's layout, and the configuration's entry for that crossing (functional mode only, into ``scan_out[0]``, which carries shift data only) named release 1.1's. Commit 5468326 names any APB register there; on the same layout ``signoff run signoff/rmu.toml --only crossings -j 4 --out build/signoff/rmu.crossings`` (signoff-top-3-fix) gives ``PASS  crossings    8 of 8 items passed, 85 s``. The release's whole run is to show it in one run.

================================  ==========================================
Figure                            Value
================================  ==========================================
setup slack, func SS              +47.1 ps
hold slack, FF                    +2.6 ps (SS +6.2 ps)
``clk`` mean arrival SS/TT/FF     374.03 / 262.30 / 200.23 ps (release 1.1: 376.4 / 262.7 / 198.9)
port registers, offset; slew      26.8 ps from the mean at SS (37.0 allowed); clock slew 40.0 ps (60 allowed)
cells, area                       14,440 synthesized (145,159 with the tiles), 3,447.3 um2 of the top's own placed
power (TT, peak workload)         55.88 mW with the tiles (release 1.1: 64.5 mW; goal at most 58.0)
static drop VDD / VSS             0.510% / 0.701% (at most 1.9%)
DRC                               0 violations (191,334 markers in rules that a stock block also breaks)
mutants                           30 of 30, and 19 of 20 control mutants caught (the request edge detector's survives, runs/closure.rst)
coverage                          100% of lines (308) and branches (77)
lookups                           1.0 a cycle, 1.35 a ns, latency 8 cycles
================================  ==========================================

Grade g1500 tile, run signoff-tile-g1500-2 (release 1.2)
--------------------------------------------------------

``signoff run signoff/rmu_tile_g1500.toml -j 12 --record``, started at commit 11acd44 on the grade's tile of the RTL of commit 11a696a (final DEF MD5 4007f85b1175) and its hand-off views as committed in e6ad46e. Sign-off's drc with other seeds and the project's own checks shared the machine at a lower priority.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        30 of 30 items passed, 189 s
   PASS  drc          3 of 3 items passed, 1339 s
   PASS  mutants      2 of 2 items passed, 1501 s
   PASS  ir           2 of 2 items passed, 1912 s
   PASS  faults       6 of 6 items passed, 42 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rmu_tile_g1500: 29 passed; not applicable: frozen, macros, antenna, levels, record

================================  ==========================================
Figure                            Value
================================  ==========================================
setup slack, func SS              +25.6 ps at 666.6 ps
hold slack, FF                    +6.0 ps in both modes (SS +17.1 ps)
clock latency, skew               220.2 ps mean at SS, 22.1 ps skew
port skew, clock slew             12.3 ps, 27.2 ps
cells, area                       16,345 synthesized, 3,750.4 um2 placed
power (TT, peak workload)         6.029 mW (release 1.1: 6.269 mW)
static drop VDD / VSS             0.301% / 0.300% (limit 0.5%), worst at the tile's clock root buffer
DRC                               0 violations (30,045 markers in rules that a stock block also breaks)
mutants                           30 of 30 and 20 of 20 control mutants caught
coverage                          100% of lines (86) and branches (15)
================================  ==========================================

Grade g1500 tile, run signoff-tile-g1500-3 (release 1.2)
--------------------------------------------------------

``signoff run signoff/rmu_tile_g1500.toml -j 6``, started at commit 8e82fac on the grade's tile as rebuilt by CI run ci-7 (final DEF MD5 4007f85b1175, the layout of signoff-tile-g1500-2) and its hand-off views with fourteen loads as committed in 8e82fac, so that the top's run beside it counts the tiles' power. ``make views`` of the released grade ran beside it. 21:13. Verdict: **SIGNOFF PASS** (30 checks passed; frozen, macros, antenna and levels not applicable); its figures are those of signoff-tile-g1500-2, and the record check compared them with runs/signoff.csv and passed.

::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        30 of 30 items passed, 192 s
   PASS  power        3 of 3 items passed, 1064 s
   PASS  ir           2 of 2 items passed, 1117 s
   PASS  drc          3 of 3 items passed, 1138 s
   PASS  mutants      2 of 2 items passed, 1222 s
   PASS  faults       6 of 6 items passed, 46 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rmu_tile_g1500: 30 passed; not applicable: frozen, macros, antenna, levels

Grade g1500 top, run signoff-top-g1500-2 (release 1.2)
------------------------------------------------------

``signoff run signoff/rmu_g1500.toml -j 10 --record``, started at commit 8e82fac on the grade's top of the RTL of commit 11a696a as rebuilt by CI run ci-7 (final DEF MD5 5d1fedec3aab, the layout of runs rmu1500_fin and rmu_g1500.record) and its hand-off views as committed in 8e82fac, after signoff-tile-g1500-3 in the default folder. The released grade's ``make views`` shared the machine for its first 16 minutes. 28:09. Verdict: **SIGNOFF FAIL** on record alone: every other check passed (31), and record asked for the pending row ``rmu_g1500:record``, under which nothing failed any more, to be removed. The row was removed with the figures committed (commit d42fdce).

::

   PASS  rebuilt      7 of 7 items passed, 7 s
   PASS  slack        36 of 36 items passed, 265 s
   PASS  crossings    8 of 8 items passed, 431 s
   PASS  power        4 of 4 items passed, 940 s
           note: each rmu_tile counts with the 6.029 mW of its own run
   PASS  clocks       13 of 13 items passed, 1013 s
   PASS  ir           2 of 2 items passed, 1136 s
   PASS  mutants      2 of 2 items passed, 1604 s
   PASS  drc          3 of 3 items passed, 1618 s
   PASS  faults       8 of 8 items passed, 66 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rmu_g1500:record: remove the row
   SIGNOFF FAIL rmu_g1500 (not signed off): 31 passed; failed: record; not applicable: frozen, antenna

================================  ==========================================
Figure                            Value
================================  ==========================================
setup slack, func SS              +9.7 ps at 666.6 ps
hold slack, FF                    +4.0 ps in both modes (SS +24.9 ps)
``clk`` mean arrival SS/TT/FF     398.06 / 282.04 / 216.31 ps (release 1.1: 398.2 / 280.6 / 214.9)
port registers, offset; slew      30.6 ps from the mean at SS (33.3 allowed); clock slew 36.9 ps (60 allowed)
cells, area                       14,440 synthesized (145,159 with the tiles), 3,490.0 um2 of the top's own placed
power (TT, peak workload)         65.70 mW with the tiles (release 1.1: 75.3 mW; goal at most 67.7)
static drop VDD / VSS             0.664% / 0.681% (at most 1.9%)
DRC                               0 violations (191,812 markers in rules that a stock block also breaks)
mutants                           30 of 30, and 19 of 20 control mutants caught (the request edge detector's survives)
coverage                          100% of lines and branches
lookups                           1.0 a cycle, 1.50 a ns, latency 8 cycles
================================  ==========================================

Grade g1500 tile, run signoff-tile-g1500-1
------------------------------------------

``signoff run signoff/rmu_tile_g1500.toml -j 10 --record``, started at commit 9d56db3 on the grade's tile rebuilt by ``make GRADE=g1500 route`` from the released grade's synthesized netlist, with the grade's hand-off views of the tile as committed in views/g1500/rmu_tile. 22 minutes. Verdict: **SIGNOFF PASS** (29 checks passed; frozen, macros, antenna, levels and record not applicable). runs/signoff.csv holds its figures under ``rmu_tile_g1500``.

::

   PASS  slack        30 of 30 items passed, 123 s
   PASS  drc          3 of 3 items passed, 940 s
   PASS  mutants      2 of 2 items passed, 1018 s
   PASS  ir           2 of 2 items passed, 1128 s
   PASS  gatesim      18 of 18 items passed, 1193 s
   SIGNOFF PASS rmu_tile_g1500: 29 passed; not applicable: frozen, macros, antenna, levels, record

================================  ==========================================
Figure                            Value
================================  ==========================================
period                            666.6 ps
setup slack, func SS              +39.3 ps (TT +123.4 ps, FF +161.5 ps)
hold slack, FF                    +7.7 ps in both modes (SS +22.7 ps)
clock latency, skew               217.9 ps mean at SS, 28.5 ps skew
port skew, clock slew at TT       20.9 ps, 26.0 ps
cells, area                       16,485 synthesized, 18,698 placed, 3,753.6 um2
die area                          4,876.8 um2 (goal at most 4,877)
power (TT, peak workload)         6.27 mW
static drop VDD / VSS             0.279% / 0.242% (limit 0.5%), fed at the M7 crossings
DRC                               0 violations (28,384 markers in rules that a stock block also breaks)
mutants                           30 of 30 and 20 of 20 control mutants caught
================================  ==========================================

Grade g1500 top, run signoff-top-g1500-1
----------------------------------------

``signoff run signoff/rmu_g1500.toml -j 12 --record``, started at commit 00323f7's layout scripts (the top's settings of runs/grade-1500.rst, "Global-route gate") on the grade's top rebuilt by ``make GRADE=g1500 route``, with the tile of signoff-tile-g1500-1 as its macro and the grade's hand-off views as committed at 920ff50. 31 minutes. Verdict: **SIGNOFF PASS** (31 checks passed; frozen, antenna and record not applicable). runs/signoff.csv holds its figures under ``rmu_g1500``.

::

   PASS  slack        36 of 36 items passed, 240 s
   PASS  ir           2 of 2 items passed, 1230 s
   PASS  mutants      2 of 2 items passed, 1495 s
           note: survivor 90 (control): rtl/top/rmu_config.sv:92: '!request_seen' stuck at 1 in 'request_sync && !request_seen', in the logic of u_config.accept
   PASS  drc          3 of 3 items passed, 1561 s
           note: the deck ran on 157 of the die's 784 windows; --seed draws others
           note: 189312 markers lie in 12 rules that stock blocks break too, and are not judged
   SIGNOFF PASS rmu_g1500: 31 passed; not applicable: frozen, antenna, record

================================  ==========================================
Figure                            Value
================================  ==========================================
period                            666.6 ps
setup slack, func SS              +11.5 ps (TT +105.2 ps, FF +154.7 ps)
hold slack, FF                    +6.0 ps in both modes (SS +23.1 ps func)
clock latency, skew               398.2 ps mean at SS in func, 62.1 ps skew
port skew, clock slew at TT       16.8 ps in func (limit 33.3), 41.1 ps in shift (limit 500), 49.2 ps
cells, area                       14,111 synthesized, 3,351.9 um2 of the top's own cells placed
die area                          74,071 um2 (goal at most 74,072)
power (TT, peak workload)         75.3 mW for the unit (64.5 mW in the released grade)
static drop VDD / VSS             0.963% / 0.996% (limit 1.9%), fed along the bump pads
wiring                            442,851 um of signal wire, 339,878 vias, no router violation
DRC                               0 violations on the 157 windows drawn (189,312 markers in 12 rules that stock blocks also break)
mutants                           30 of 30 and 19 of 20 control mutants caught
lookups                           1.0 a cycle, 1.5 a ns, latency 8 cycles
================================  ==========================================

Top, run signoff-top-2
----------------------

``signoff run signoff/rmu.toml -j 12 --record``, started at commit b724144 on the top rebuilt with the redesigned grid, with the tile of signoff-tile-2 as its macro. The inputs that the report lists are the same files as for signoff-tile-2. 29 minutes. Verdict: **SIGNOFF PASS** (29 checks passed; frozen, antenna, rebuilt, faults and record not applicable). runs/signoff.csv holds its figures.

::

   PASS  slack        36 of 36 items passed, 323 s
   PASS  ir           2 of 2 items passed, 1281 s
   PASS  mutants      2 of 2 items passed, 1752 s
           note: survivor 90 (control): rtl/top/rmu_config.sv:92: '!request_seen' stuck at 1 in 'request_sync && !request_seen', in the logic of u_config.accept
   PASS  drc          3 of 3 items passed, 1761 s
           note: 187922 markers lie in 12 rules that stock blocks break too, and are not judged
   SIGNOFF PASS rmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  ==========================================
Figure                            Value
================================  ==========================================
setup slack, func SS              +40.5 ps
hold slack, FF                    +2.6 ps func, +3.8 ps shift (SS +24.5 ps)
clock latency, skew               377.6 ps mean at SS, 75.4 ps over the top's own registers
port skew, clock slew at TT       44.8 ps in shift (28.9 ps in func, limit 37.0), 46.8 ps
cells, area                       14,111 synthesized, 3,468.5 um2 of the top's own cells placed
die area                          74,071 um2 (goal at most 74,072)
power (TT, peak workload)         64.5 mW for the unit
static drop VDD / VSS             1.094% / 0.963% (limit 1.9%), fed along the bump pads
wiring                            439,517 um of signal wire, 329,217 vias, no router violation
DRC                               0 violations (187,922 markers in 12 rules that stock blocks also break)
mutants                           30 of 30 and 19 of 20 control mutants caught
lookups                           1.0 a cycle, 1.35 a ns, latency 8 cycles
================================  ==========================================

The record of each class of miss of the first pass, and the project's own checks on these layouts (run metrics-2), is runs/closure.rst.

Earlier runs
------------

Tile, run signoff-tile-1
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rmu_tile.toml -j 4 --record`` on the tile's routed layout of commit 8d98a26 (RTL of 314d669, testbench of 53ebb6e), 47 minutes. Verdict: **SIGNOFF PASS** (26 checks passed; frozen, macros, antenna, rebuilt, levels, goals, faults and record not applicable). runs/signoff.csv holds the figures it recorded.

================================  ==========================================
Figure                            Value
================================  ==========================================
setup slack, func SS              +37.6 ps
hold slack, func FF               +8.0 ps (func SS +29.6, shift FF +8.0)
clock latency, skew               219.4 ps mean at SS, 23.7 ps skew
port skew, clock slew at TT       15.3 ps, 26.3 ps
cells, area, utilization          18,563 placed, 3,764.1 um2, 83.1% of the core
power (TT, peak workload)         5.13 mW (leakage 0.010 mW)
static drop VDD / VSS             0.219% / 0.230% (limit 0.5%), fed at the M6 pins
router violations, opens, shorts  0, 0, 0
DRC                               0 violations (28,835 markers in rules that a stock block also breaks)
mutants                           30 of 30 and 20 of 20 control mutants caught
coverage                          100% of lines (86) and branches (15) of the tile's RTL
================================  ==========================================

Excerpt of the verdict::

   PASS  slack        30 of 30 items passed, 577 s
   PASS  mutants      2 of 2 items passed, 2816 s
   PASS  drc          3 of 3 items passed, 2688 s
   SIGNOFF PASS rmu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

That run fed the IR analysis at the tile's whole M6 pins, because it started before the configuration named the feed points where the top's M7 straps cross the M6 straps. The drop with those feed points is run separately below.

Tile, run signoff-tile-ir
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rmu_tile.toml --only power,ir`` on the same layout with the configuration of fe961a5, which feeds each rail only where the top's M7 straps cross the tile's M6 straps (115 VDD and 110 VSS points, written by scripts/tile_feed_points.py). The drop along M6 between crossings now counts in the tile's share.

=============  ===================  ===================
Rail           Fed at the M6 pins   Fed at M7 crossings
=============  ===================  ===================
VDD            0.219%               0.235%
VSS            0.230%               0.240%
=============  ===================  ===================

Both are within the tile's 0.5%. Power on the peak workload was 5.18 mW at TT.

Top, run signoff-top-1
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rmu.toml -j 4 -D top_build=build/top2 --out build/signoff/rmu.final`` on the top rebuilt after the APB fix (RTL of 314d669, flow and configuration of fe961a5), with the routed tile of signoff-tile-1 as its macro, 84 minutes. The testbench was being strengthened while the run went on, so its function checks ran on versions of tb/rmu_tb.sv between 53ebb6e and 21bfb2c. Verdict: **SIGNOFF FAIL** (26 passed; failed: structure, crossings, ir, record; not applicable: frozen, antenna, rebuilt, faults).

==============  ======  =========================================================================
Check           Result  Figures and reason
==============  ======  =========================================================================
slack           PASS    setup +48.5 ps (func SS), hold +5.4 ps (FF, both modes), 36 items
clocks          PASS    13 items (tree, port skew, clock slew at TT)
electrical      PASS    13 items
bench, gatesim  PASS    nine runs on the RTL; on the synthesized and final netlists from four starts
coverage        PASS    3 items
mutants         PASS    27 of 30 and 19 of 20 control mutants caught
equiv, rtl      PASS    final netlist against synthesis and against the RTL
lvs, routing    PASS    no open, short or router violation; 434,410 um of signal wire
drc             PASS    157 of 784 windows; 149,198 markers in 12 rules that stock blocks also break
levels, goals   PASS    the tile's whole run passed; 1.0 lookup a cycle, 1.35 lookups a ns, latency 8
power           PASS    63.7 mW for the unit on the peak workload at TT
structure       FAIL    the 16 lock-up latches were not listed as allowed
crossings       FAIL    scan_out[0] is driven by the APB segment's last flop in functional mode
ir              FAIL    VDD 2.39% against the top's 1.9% share; VSS 1.65%
record          ERROR   runs/signoff.csv has no row for rmu (the run was made without --record)
==============  ======  =========================================================================

Excerpt of the verdict::

   FAIL  ir           1 of 2 items passed, 2601 s
           fail drop/VDD: 2.3893 % (at most 1.9), 16.7 mV at clkbuf_7_4__f_clk (38.61, 166.59)
   PASS  mutants      2 of 2 items passed, 4715 s
   PASS  drc          3 of 3 items passed, 5052 s
   SIGNOFF FAIL rmu (not signed off): 26 passed; failed: structure, crossings, ir, record; not applicable: frozen, antenna, rebuilt, faults

The mutants that survived are two stuck bits of single HI_B registers (u_tile1 entry 19 bit 10, u_tile7 entry 35 bit 22) whose value the drawn run never needs, an inverted constant bit in the APB read-data multiplexer's arm for an access that the bench never reaches, and the core's request edge detector held high, which the four-phase handshake leaves harmless in every run.

Among this run's DRC markers are GCUT.AUX.1, M2.A.1, M3.A.1 and the W.5 rules of M4, M5 and M7 in the top's own rows, which were first taken for faults of the top; sign-off counts all of its markers among the 12 rules that stock blocks also break and judges none of them.

The structure and crossings failures were configuration omissions: with the lock-up latches under ``[[allow]]`` and the scan output's path named as a crossing of scheme other (signoff/rmu.toml, commit 678a592), ``--only structure,crossings`` on the same layout passes (run signoff-top-fix: structure 7 of 7, crossings 8 of 8). The VDD drop is a real miss of the top's grid: its worst point is a clock buffer at the spine's west end (38.61, 166.59 um), where the crossbar and the S1 registers are densest and the nearest VDD bumps lie 30 um or more away. The project's sum over both levels at 1.25 times the workload's power (scripts/metrics/ir_total.py) gives 3.28% on VDD and 2.36% on VSS against 3%.

Project's own checks on the same layouts (run metrics-1, ``make metrics`` with the top's parasitics extracted from its final DEF): flat setup +26.0 ps at SS and hold +7.3 ps at FF in both modes over 174,091 instances; clk pin to any flip-flop 322.0 to 381.0 ps, unit skew 58.9 ps; tile insertion 187.0 to 210.7 ps, skew 23.7 ps; SLVT 2.7% tile, 1.4% top, 2.5% unit; tile starting utilization 67.9%. Both final netlists are proved equal to their RTL by the equivalence targets, and the scan shift and reset simulations pass on them.
