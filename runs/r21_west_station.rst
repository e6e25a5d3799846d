=====================================================
r21: west station at the top
=====================================================

The top of r20 missed setup by 48.7 ps at global route on one path: the
west port's 355 ps input budget and about 210 ps of framing logic and wire
reached ``act_in_valid`` of ``u_part_0`` and ``u_part_4`` 565 ps after the
mean clock, against the partition's input budget of 460 ps. The same ports
were 1,119 of the port budget misses of r16 (``act_in_data``, 703.3 ps
against 460). r21 adds a register stage in the top, the west station, so
that the port's budget ends at a top flop and column 0 receives its beat
from a register like every other column. All top runs of this record used
CPUs 0 to 11 and 12 threads, on the partition views of r20
(``build/part/views``, the threshold ECO of commit 979a709). Setup is at
SS and hold at FF, in ps, from the flow's reports with estimated
parasitics.


1. RTL and cycle table
======================

``tkr_west`` registers every taken or padded beat in 1,024 data flops and
a valid flop (commits 36f40b1 and 15fa069). Every edge after the west port
moves by one, as the following table gives.

=============================== ========= ========= =======
Figure                          r20       r21       Limit
=============================== ========= ========= =======
FP4 latency (cycles)            41        42        44
Last row group (cycles)         49        50        52
=============================== ========= ========= =======

The bench passes with both figures (``signoff run signoff/tkr_top.toml
--only lock,design,bench,coverage,mutants``, 5 checks passed), and the
model's tests and case folders follow the new first gather edge (28). A
first version gated each half of the data with a clock gate whose enable
was the framing logic's beat-taken signal. The tree's repair stopped at
-83.1 ps on ``u_west.g_station[0].u_station_gate.u_icg_c10/ENA``, because
the enable comes from ``act_valid`` and a gate's clock arrives before the
registers'. The gates were removed and the data flops load every cycle.
The review of the change (design review, case C3) found no failing case.


2. Placement of the station
===========================

The top column keeps the width that gives the specified die (50.688 um),
and the floorplan now stops if the top's cells would fill it beyond 55%.
It was seen to stop on a copy of the floorplan with the limit at 0.45
("the top's cells need 0.50 of the 50.688 um column, above 0.45"). The
station is counted apart because it stands in the west strip (298.6 um2
before scan). Without that, the column would have grown to 51.072 um and
the die to 435.072 um.

The strip beside the partitions is 7.8 um of rows. Four placements were
tried, and the following table gives them.

=== =============================== ============ ============== ======================================
Run act_data pins, cluster box      Placed setup Tree           Global route
=== =============================== ============ ============== ======================================
a   level with partition pins,      +36.0        legalization   not reached
    cluster box 60 to 100 um                     failed on 213
                                                 cells
b   over the whole row, cluster     +54.9        setup +20.5,   3,237 edges over after 25 extra
    box 60 to 100 um                             hold +8.6      iterations, stopped
c   1.5 times their range, cluster  +92.4        setup +8.2,    first route clean after 11 extra
    box in the middle channel                    hold -42.7     iterations
=== =============================== ============ ============== ======================================

In (a) the strip beside each row's lowest 66 um held the port buffers,
the station flops, the column-0 partitions' 1,944 tie cells and, after the
tree, the hold buffers. The bin beside the cluster's region reached 97%
before the tree. In (b) the station's wires back down to the partition
pins ran round the cluster's 40 um region, which took the strip's whole
width, and the cells excluded from it piled at its edges (73% and 77%).
(c) is the flow as committed (d3ea890), and its placement is pictured in
``doc/img/tkr_top_place.png`` (the station's cells along the west edge
beside each row). Its strip is 42 to 50% full before
the tree, and the cluster's 23 registers (8.4 um2) stand in a 9 um box at
the west end of the middle channel.

In (c) the tree left 3 registers of ``u_merge`` (``sel_count[20]``,
``take_q[4]``, ``take_q[0]``) 70 to 110 ps late behind a long-wire buffer
(``max_length17275``) on their leaf net. The registers spread 130.3 ps at
SS, but 17.6 ps from the 5th to the 95th percentile
(``flow/common/clock_spread.tcl`` on ``4_cts``). The hold miss of -42.7 ps
is the scan input of ``sel_count[20]``. The tree added 4,757 hold buffers
(r20: 2,939). The three registers stand in the centre column channel at
y = 156.6, 245.7 and 285.9 um. ``clock_repair.tcl`` put its delay chain
for their group (``clk_group_232``) at one point, (199.5, 143.1) um, and
the long net from it to the three registers then got a long-wire buffer.
``clock_repair.tcl`` now moves every free register more than 20 ps after
the mean, once the groups are balanced, to the nearest free leaf whose
registers arrive within 20 ps of it, and removes buffers left with no load.
On a copy of r21's placement, run through the tree stage alone on 3
threads, it moved 7 registers (the three above 25 to 69 um, and four of
``u_merge`` 23 to 24 ps late), removed ``max_length17275`` and one delay
buffer, and the registers spread 41.6 ps at SS (p5 to p95 17.6 ps), where
r21's tree had 130.3 ps. The r21 database below was built before this
change (commit 70d8893), so its detailed route still has the late
registers.


3. Global route
===============

The first route of (c) was clean after 11 extra iterations. The flow's
repair after it ends with an incremental route of the changed nets, and
after 284 hold buffers that route stopped with GRT-0232. Two other ways
were tried, as the following table gives.

=================================== ============== ==========================================
Repair and route                    Edges over     Result
=================================== ============== ==========================================
flow's repair, incremental route    stopped        GRT-0232 after 296 hold buffers
repair, full route of every net     111            setup -250.6 ps on u_part_4/rd_valid[0]
                                                   (511 ps of wire after a detour), hold -0.6
region adjustment 0 at the north    174 (first     GRT-0113 (capacity underflow), stopped
pins, before the first route        route)
=================================== ============== ==========================================

Every overflow lay at the west end of the north pins (x = 189.2 to
191.5 um, y = 291.3 to 303.2 um, 77 of the 111 edges on M6), where r19's
incremental route had stopped too. The top now repairs in its own step
(``flow/tkr_top/grt_repair.tcl``), routes the changed nets once after both
repairs, and lets that route end congested there for the detailed router.
That route (commit of this record) left 45 edges over on 31 cells of the
grid, all within x = 180 to 200 um and y = 290 to 304 um. The flow's
report at global route read as follows.

=============================== ============ ============
Figure                          r20          r21
=============================== ============ ============
Setup WNS, TNS at SS            -48.7, -293  -8.7, -8.7
Hold WNS at FF                  +11.1        +12.8
Register spread at SS           64.6         137.5
Cells                           44,731       52,464
Cell area (um2)                 6,191        7,040
=============================== ============ ============

The one setup miss ends at ``u_merge.take_q[4]``, from ``u_regs.topk[1]``.
The spread is the three late ``u_merge`` registers of section 2. The
partitions' clock pins arrive at 388.2 to 408.4 ps. The detailed route
started at 22:22 on the same 12 threads.


4. Scan shift
=============

``make check-scan-shift`` passed on the partition netlist after both of
its ECOs (``build/part/views_r21/tkr_part.v``) and on the top's netlist
written from the global-route database, with 2,033 flops on each partition
chain and 4,183 on each of the top's chains 16 and 17 (both inverting):
"PASS part, 2 chains, 61 s" and "PASS top, 18 chains, 341 s".


5. Detailed route and final stage
=================================

The detailed route (12 threads, started 22:22) ended clean after its
eleventh pass, in 1 h 38 min at up to 24.6 GB, and ``route_fix.tcl`` found
no marker to take up. Its passes are given in the following table against
r20's on the same threads, as the router's violation count at the end of
each pass.

======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Pass    0       1       2       3       4       5       6       7       8       9       10
======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
r20     21,446  5,092   4,327   234     64      n/a     n/a     n/a     n/a     n/a     n/a
r21     21,288  5,048   4,025   256     56      20      17      16      16      11      0
======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The 45 edges that global route had left over at the west end of the north
pins were taken by the detailed router. The flow's final report, with the
extracted parasitics of each corner, read as follows.

=============================== ============================================
Figure                          r21 routed, extracted, before the ECO
=============================== ============================================
Setup WNS, TNS at SS            -19.3, -56.3 ps (5 endpoints)
Hold WNS, TNS at FF             -27.4, -132.6 ps
Register spread at SS, FF       106.7, 91.9 ps
Partition clock pins at SS      340.9 to 371.9 ps
Cells, cell area                52,464, 7,040 um2
=============================== ============================================

Every setup miss runs from ``u_part_3``'s candidate outputs to clock gate
enables of the merge's list rows (``u_merge.g_row[14].u_row_gate.u_icg``,
-19.3 ps), the class of r16's worst path. The hold misses end at the reset
block and the register stations (``u_reset.top_rst_n[2]`` from
``u_reset.u_sync.q``, -27.4 ps; ``beats_station[5]`` from
``u_regs.length[11]``, -17.1 ps), which the threshold ECO does not repair.
The west port paths no longer appear among the misses. The threshold ECO
on the partition views of r21 (``TOP_ECO_VIEWS=build/part/views_r21``)
ran next.


6. ECO and sign-off
===================

The threshold ECO on the partition views of r21 (``make top-eco
TOP_ECO_VIEWS=build/part/views_r21``) swapped 57 cells and took none back.
It read setup -19.3 to -1.8 ps, hold -27.4 ps unchanged (it repairs no
hold), and slew misses 46 to 18. ``signoff run`` then judged the ECO'd top
with every check but drc, bench, coverage, mutants and gatesim, 15 cores,
in 13 min 34 s (``build/signoff/tkr_top_r21``). The following table gives
its verdicts.

=============== ======== ===========================================================
Check           Verdict  Figure
=============== ======== ===========================================================
slack           OPEN     setup -1.8 ps at SS (1 endpoint, ``u_part_3/cand_out_valid[0]``
                         to ``u_merge.g_row[7].u_row_gate.u_icg/ENA``); hold -27.4 ps at
                         FF (34 endpoints, ``u_reset.top_rst_n[2]``), -17.1 ps in shift
                         (33, ``beats_station[5]``)
electrical      OPEN     18 pins over 320 ps at SS, worst ``u_xbar.bank_q[60]/D`` 430.9 ps
clocks          OPEN     clock pin slew 141.2 ps at TT on 120 of 8,368 pins
ir              OPEN     VDD 1.70%, VSS 2.21% against 2% (r16: 3.07% and 3.09%)
lvs, levels     PASS     with ``-D part_views=build/part/views_r21``, see text
drc             PASS     run alone, see text
routing, equiv, PASS
structure, rtl,
crossings, grid,
power, sdc,
constrained,
exceptions
=============== ======== ===========================================================

Power read 411.2 mW. ``make check-ir`` on the two r21 sign-off reports
summed 2.62% against 3% (partition 0.41%, top 2.21%) and passes. The first
run compared the partition against the r20 views (``build/part/views``),
so lvs found the partition cell drawn differently from its library and
levels read the stale r20 partition run. Both ran again with
``-D part_views=build/part/views_r21`` (``build/signoff/tkr_top_r21_lvs``,
6 min 50 s): lvs passes with every wire of the GDS traced to the cells'
pins, and levels finds the partition's own PASS on the same GDS, so the
pending row tkr_top:levels is removed. drc ran alone after that on 12
cores (``build/signoff/tkr_top_r21_drc``, 22 min) and passes: the deck ran
on 273 of the die's 1,364 windows, and its 261,498 markers lie in the 18
rules that stock blocks break too.


7. Flat timing and skew
=======================

``make check-flat-timing`` and ``make check-skew`` ran on the ECO'd top
with the r21 partition's netlist and parasitics (``CHECK_PART_VIEWS=
build/part/views_r21``), against r16 with r12 as follows.

=============================== ======================= =======================
Flat figure                     r16 with r12            r21 with r21
=============================== ======================= =======================
Setup, func, SS                 -56.9 ps (231)          -5.8 ps (3)
Hold, func, FF                  -33.2 ps (450)          -27.4 ps (175)
Hold, shift, FF                 n/a                     -17.1 ps (174)
Setup, shift, SS                +444.1 ps               +511.1 ps
Skew across the levels, SS      248.5 ps                146.7 ps
Register spread, SS             173.1 ps                106.7 ps
=============================== ======================= =======================

The earliest register at SS is a west station flop
(``u_west.beat_data[916]``, 593.0 ps) and the latest the far merge
register ``u_merge.sel_count[20]`` (699.7 ps), which the tree step of
commit 7d2a535 now moves. The station's flops sit about 75 ps before the
top's mean, so the next run has to see them balanced by the group delays
of ``clock_repair.tcl``. Among the flat hold misses is
``u_part_4/g_act[1].data_q[5]`` (-15.1 ps), a partition input fed by the
station.


8. Not run
==========

bench, coverage, mutants and gatesim at the top on r21 (the bench,
coverage and mutants passed on the RTL), the skew check's sessions that
count clock gates, the port budgets on the r21 pair (they need ``make
handoff``), ``make handoff`` itself and the release run.
