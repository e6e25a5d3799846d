===========================================================
r11: top on split partition clock gates, wider top column
===========================================================

``tkr_top`` was rebuilt from synthesis on the partition's views from its
clock tree (r12, ``make part-views-early``), through placement, the clock
tree and global routing on 4 threads, and routed on 8 threads
(``make top-route PART_VIEWS=build/part/views_early``, commits 1f8034c and
acf2fdd). Those views have the outline, pins and obstructions of the routed
partition and the timing of its clock-tree database. Figures are the
flow's stage reports (``flow/tkr_top/report_stage.tcl``), SS for setup and
FF for hold, in ps, with estimated parasitics unless sign-off or flat
timing is named.

1. Floorplan
============

The top column is now sized for ``column_density`` (0.50, ``setup.tcl``)
and the placer's target density is 0.45, set apart from it. The column is
50.688 um wide and the die 434.688 x 304.320 um (1.428:1), against
42.6 um and 426.624 um in r10::

    top column           4871.4 x 1.50 / (0.50 x 302.2) + 2 x 1.08 = 50.53 um, 50.688 um used
    die                 434.688 x 304.320 um, 1.428 : 1

The densest 10 um bins of the top column held 49% of cells after placement
and 56% after the repair at global route (71% in r10). The densest bin of
the die (64%) is the west cluster.

2. Timing through global route
==============================

The partition's clock gates now stand beside their registers (r12), so the
activation slot gates are clocked with the partition's leaves and the
``act_in_valid`` paths, which held every setup miss of r10, have time.

=========================== ========== ========== ==========
Figure                      3_place    4_cts      5_1_grt
=========================== ========== ========== ==========
Setup WNS                   -21.3      -3.2       +0.8
Setup TNS                   -101.5     -7.0       0
Hold WNS (FF)               -6.2       +8.4       +9.5
Top register mean           n/a        623.3      660.7
Top register spread         n/a        90.9       167.3
Partition clock pins        n/a        423.1-441.7 430.3-458.3
Cells                       37,896     46,787     47,318
Cell area um2               5,411.9    6,221.6    6,293.4
=========================== ========== ========== ==========

r10 read -39.1, -88.1 and -129.4 ps of setup at the same stages. The
partition's internal tree in its clock-tree views is 262.4 ps at SS
(333.2 ps in r05)::

    clock_repair.tcl: 93 groups delayed by 409 buffers, registers 590.8 to 691.2 ps, mean 622.6 ps (slow)
    clock_repair.tcl: registers at 622.6 ps, partition tree 262.4 ps, pin target 420.2 ps (slow)

The register spread at global route (167.3 ps) is twice that of the tree
stage, read with the global routes' parasitics on the clock nets.

3. Global route
===============

With 0.20 of M6 kept back, the router's extra iterations left one M6 edge
one track over at the west edge of the fill entry box (x = 190.4 um,
y = 294 to 299 um), both with 30 iterations and with 50. M6 carries 24% of
its capacity and reaches no pins, so it now keeps 0.15 back
(``global_route.tcl``); the global route and its repair then had no
overflow. A region adjustment of the north channel's M6 was tried first; the
router printed capacity underflows (GRT-0113) with it, and the run was
stopped and not used.

The last lines of the router's report on the routed run::

    M6              756289        178459           23.60%             1 /  0 /  1   (0.20, stopped)
    Total          5642183       1485276           26.32%             0 /  0 /  0   (0.15)

The congestion map of this global route follows (``make top-congestion-map``).
The partitions read as full, since the top routes over them on M7 only. The
upper half of the top column and the north channel are the most crowded.

.. image:: ../doc/img/tkr_top_congestion.png
   :width: 500

4. Detailed route
=================

Detailed routing on 8 threads ended with no violation after six passes, in
1 h 44 min and at a peak of 23.2 GB (``5_2_route.log``)::

    Violations after each pass: 21770, 4469, 3781, 125, 13, 0

r10 left 31,275 after its first pass and stalled near 204 from its seventh,
223 of 236 of them in the top column. The reroute stage
(``route_fix.tcl``) found no marker to fix. The routed top follows.

.. image:: ../doc/img/tkr_top_route.png
   :width: 500

5. Extracted timing
===================

The final report of the routed top (``6_final``, extracted parasitics, the
partition's clock-tree views) reads as follows.

=========================== ==========
Figure                      6_final
=========================== ==========
Setup WNS                   -47.7
Setup TNS                   -424.9
Hold WNS (FF)               -39.6
Hold TNS (FF)               -192.3
Top register mean           610.2
Top register spread         195.5
Partition clock pins        381.5-409.4
=========================== ==========

Both the worst setup and the worst hold path run inside ``u_gather``, whose
gated clock tree has a level-2 buffer (``clkbuf_2_3_0_u_gather.gather_clk``,
BUFx8) driving 73.8 fF, with 97 ps of wire to one leaf buffer and a slew of
302 ps there at SS. The top's own gates are not split by location as the
partition's now are, and the top register spread grew from 90.9 ps after
the tree to 195.5 ps routed.

6. Channels and floorplan check
===============================

The channel table of this global route (``make top-channels``, which fails
by design above 60%) gives the north channel 316 nets, 75% of its M4 and M6
tracks at x = 281.5 um (fill station 1), and the middle channel 55%::

    channel_nets: north channel: 316 nets, 75% of 247 M4 and 175 M6 tracks
    channel_nets: FAIL, over 60% in north channel

The floorplan check passes on the placed top, on these views and on CI's
stand-in (die 443.520 x 297.792 um, 1.489:1, with the stand-in's outline)::

    check_floorplan: PASS (settings, outline, copies, channels, keepout, utilization, pins, layers, scan)

7. Sign-off's timing group
==========================

Sign-off's timing group alone ran on this top (``signoff run
signoff/tkr_top.toml --only timing -D part_views=build/part/views_early
-D top_results=build/top/results/asap7/tkr_top/base``). It reads the base
``6_final`` database, before any ECO, with the clock-tree views of the
partition, so it is a partial run and not the top's sign-off::

    FAIL  parasitics   3 of 4 items passed   (a pending row for a passing check)
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 222 pins over; worst _30307_/Y 0.5233 ns (at most 0.32)
    OPEN  slack        25 of 30 items passed
            fail setup/func/SS: -0.047684 ns, u_gather.lane_bank[15]$_DFF_P_/QN to u_gather.station_row_q[37]$_DFF_P_/D; 23 of 22558 endpoints miss
            fail hold/func/TT: -0.003142 ns, u_merge.sel_count[8]$_SDFFE_PP0P_/QN to u_merge.count_q[4]$_SDFFE_PP0P_/SI
            fail hold/func/FF: -0.039582 ns, u_gather.lane_row[29]$_DFF_P_/QN to u_gather.station_row_q[101]$_DFF_P_/D; 30 of 22556 endpoints miss
    FAIL  corners      11 of 12 items passed   (a pending row for a passing check)
    OPEN  clocks       8 of 10 items passed
            fail slew/func/TT: 143.2 ps (at most 60), u_merge.g_head[4].next_entry_q[2]$_DFFE_PN_/CLK; 174 of 7343 pins over
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          22 of 22 items passed

The two FAIL lines came from pending rows for checks that passed, and
those rows were removed. Port skew passed, and the clock slew misses are on
the top's own gated trees.

8. Own checks on the routed netlist
===================================

The scan shift simulation ran on the routed top netlist (``6_final.v``)
with the partition's netlist from its clock tree (``check-scan-shift-top``
with ``SCAN_TOP_NETLIST`` and ``SCAN_PART_NETLIST`` set to them), and the SLVT
share on the same two netlists (``check-slvt``)::

    scan_shift: tkr_top: scan_in reaches only SI and partition scan_in pins, and every SE comes from scan_en
    scan_shift: chain 17: 3735 bits compared at scan_out[17], all equal
    scan_shift: PASS top, 18 chains, 316 s
    slvt share  tkr_part    12.3 %  limit 28 %  PASS  (3238 of 26233 standard cells: ...)
    slvt share  tkr_top      6.0 %  limit 28 %  PASS  (2842 of 47318 standard cells: ...)

The partition figures are those of its clock-tree netlist, not of a routed
one.

9. Whole sign-off run
=====================

Later, the whole of ``signoff run signoff/tkr_top.toml`` ran on
this routed top before any ECO, with ``--record`` (``-D
top_results=/var/cache/tkr-build/top_r11/results -D
part_views=/var/cache/tkr-build/part/views_early``, a copy of this run's
results). Its GDS holds the partition's clock-tree GDS. The verdict was
SIGNOFF FAIL: ten checks failed only on pending rows written before the run
that no longer failed (equiv, rtl, placement, macros, grid, routing,
antenna, power, ir, drc), and those rows are gone. Open were::

    OPEN  structure    constant_output: 19 constant outputs not listed under [[allow]]: reg_rdata[13], ...
    OPEN  crossings    unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_part_7.scan_in[1]
    OPEN  lvs          wells: 44136 n-wells reach no tap (fill every row): 382.737,255.8985 um, ...
    OPEN  slack        setup/func/SS -47.7 ps (23 endpoints); hold/func/FF -39.6 ps (30); hold/func/TT -3.1 ps
    OPEN  clocks       slew/func/TT 143.2 ps on 174 of 7,343 pins
    OPEN  electrical   slew/func/SS 222 pins over, worst 523 ps
    OPEN  levels       tkr_part: no run of its own has judged this GDS
    FAIL  drc          3 of 4 items passed, 1666 s  (the fourth, a pending row that no longer failed)

Figures of that run: 47,318 cells, 6,293.4 um2 of cells, 850,300 um of wire,
no router violation, no DRC violation, a static drop of 1.50% (9.43 mV),
9.43 mW for the top's own cells, clock skew 195.5 ps and port skew
146.9 ps.

The untapped wells lie inside the partitions, whose clock-tree GDS has no
fill cells. The crossings are those of mode func, where the SDC takes
``scan_in`` out of timing, and the constant outputs are ``reg_rdata[13]``
to ``[31]``, which the register map reads as 0 (interface, section 5.2).
Both are now listed with their reasons in ``signoff/tkr_top.toml``
(``[[crossing]]``, ``[[allow]]``), and a run of those two groups on the
same database passed them (``--only structure,crossings``, out
``build/signoff/tkr_top_r11_struct``).

Own checks on this top with the routed partition of r12 (before its ECO),
``make check-flat-timing check-skew check-slvt check-ir check-scan-shift``
with this run's results::

    flat timing  func   SS  setup  WNS    -105.3 ps  TNS      -6132.6 ps     198 failing endpoints   2316 stopped registers  FAIL
    flat timing  func   FF  hold   WNS     -39.6 ps  TNS       -774.1 ps     123 failing endpoints   2316 stopped registers  FAIL
    flat timing  shift  SS  setup  WNS     461.8 ps  TNS          0.0 ps       0 failing endpoints   2316 stopped registers  PASS
    flat timing  shift  FF  hold   WNS     -39.6 ps  TNS       -774.1 ps     123 failing endpoints   2316 stopped registers  FAIL
    clock skew   func   SS  skew  316.6 ps (limit 100)  setup  315.8  hold -316.6  spread  195.5 ps   2316 stopped registers  FAIL
    clock skew   func   FF  skew  256.3 ps (limit 100)  setup  184.3  hold -256.3  spread  188.8 ps   2316 stopped registers  FAIL
    slvt share  tkr_part    12.1 %  limit 28 %  PASS  (3259 of 27005 standard cells: ...)
    slvt share  tkr_top      6.0 %  limit 28 %  PASS  (2842 of 47318 standard cells: ...)
    ir sum  total       1.94 %  limit 3 %  PASS   (tkr_part 0.44 %, tkr_top 1.50 %)
    scan_shift: PASS part, 2 chains, 77 s
    scan_shift: PASS top, 18 chains, 633 s

The worst flat setup path ends at ``u_merge.g_level1[3].u_node.take_right``
in the top, and the next four at the enables of the activation slot gate
copies in ``u_part_4`` (-85.0 ps). The 18 chain heads, fed only from
``scan_in``, are explained in mode func by ``flat_timing.tcl``, which
printed::

    flat_timing: func SS, 8 copies of tkr_part, 37907 register and SRAM clock pins timed, 2316 stopped, 18 endpoints fed only from ports out of timing (scan_in)

10. Open and unchecked
======================

* The top was placed, clocked and routed on the partition's views from its
  clock tree. Its ECO, final report and GDS are to take the finished views
  (``TOP_ECO_VIEWS``); that has not run, so the GDS of this run holds the
  partition's clock-tree GDS and is not for sign-off.
* The whole sign-off run (section 9) judged the top with the partition's
  clock-tree GDS inside it, not the routed partition.
* A trial of the ECO stage on the clock-tree views resized no cell and
  planned 88 hold buffers. Its setup pass stopped at the endpoint of every
  path that ends on a register, which commit f0539e9 fixes; the trial's
  detailed route started from 1,483 markers and was still running when this
  record was written.
* The top's own clock gates are not split by location, and the routed
  spread of the top's registers (195.5 ps) is more than twice that after
  the tree.
* No bad input shows that flat timing still refuses an unconstrained
  endpoint fed from a port other than scan_in in mode func.
