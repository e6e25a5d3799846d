=======================================================
r22: top clock repeaters, bump sites and buffer ECO
=======================================================

r22 rebuilds the top from synthesis on the partition views of r21 (the
views in ``build/part/views`` are byte-identical to r21's). It answers the
sign-off misses of the r21 top: the clock slew at TT, hold at FF on the
reset and register stations, 18 slew pins and the top's VSS drop. The top
flow ran on CPUs 0 to 11 with 12 threads. Trials of single stages ran on
CPUs 12 to 14 with 3 or 4 threads. Setup is at SS and hold at FF, in ps.


1. Causes in r21
================

The r21 sign-off was read together with its reports and database.

- Clock slew. The 120 clock pins over 60 ps at TT sat on 7 nets. Each was a
  branch or leaf net of the tree with loads 60 to 150 um from its driver,
  for example ``clknet_2_0_0_channel_1_clk_regs`` (BUFx8, 11 loads, farthest
  107.8 um, 154 um of wire, 140.8 ps) and ``net17274`` (148.6 um of trunk
  to the ``clone_1_channel_2`` delay chain, 108.2 ps). The tree step's own
  estimate at SS already read 155 and 115 ps on those nets.
- Hold at FF. ``u_reset.u_sync.q`` to ``u_reset.top_rst_n[2]`` missed by
  27.4 ps because the capture clock came through ``net17274``, whose wire
  alone took 110 ps at FF, so the capture register was clocked 135 ps after
  the launch register.
- Static drop. The VSS peak (13.9 mV, 2.21%) lay in the west strip beside
  the west station's 1,024 flops, at every row between y = 10 and 90 um and
  150 and 240 um. VSS bumps were offset from VDD by half a pitch in x and
  y, so the nearest VSS column stood at x = 36 um. The committed source
  list was also from an older, narrower die and had no column over the
  east edge.


2. Changes
==========

The following table lists each change with its commit.

============================================ ========================================================= =========
Change                                       Where                                                     Commit
============================================ ========================================================= =========
Repeaters on long clock nets                 ``flow/tkr_top/clock_repair.tcl``, before the groups are  e824282
                                             balanced
VSS bumps offset in y only, sources          ``flow/tkr_top/bumps.py``, ``signoff/tkr_top.toml``       2feae96
regenerated on the locked die
Hold buffers and long-wire repeaters on the  ``flow/common/route_eco.tcl`` (was ``slew_eco.tcl``),     218e2a2,
routed database, top stage of its own        ``make top-buffer-eco``                                   6f33e15
M4 and M6 reserve 0.05 at global route       ``flow/tkr_top/global_route.tcl``                         6f33e15
============================================ ========================================================= =========

A clock net whose estimated slew at SS exceeds 50 ps has its loads cut
into clusters of at most 40 um. A cluster farther than 50 um from the
driver gets a BUFx8 50 um short of it. A net that drives registers hands
every cluster to a repeater, because the group balancing that follows
delays a free leaf in front of its driver. The first version left
registers beside repeaters on one net, and the balancing then delayed the
repeated leaves with them, up to 813 ps against a target of 679 ps.


3. Tree and global route
========================

The first route of r22 cleared its overflow only after 27 extra
iterations and took ``net15139`` (``place15140`` to
``u_part_4/rd_valid[0]``, 224 um apart) through the middle channel on 846
um of guides, 476 of them on M3. Setup read -57.7 ps there after repair.
``-critical_nets_percentage 10`` gave the same route. With 0.05 kept back
on M4 and M6 (0.10 before), the same tree routed without overflow.

====================================== ============= ============= ============= =============
Figure                                 r21 tree      r22 tree      r22 route,    r22 route,
                                                                   0.10 on M4/M6 0.05 on M4/M6
====================================== ============= ============= ============= =============
Setup at SS                            +8.2          +2.0          -57.7         +13.7
Hold at FF                             -42.7         -0.3          +14.0         +14.4
Register spread at SS                  130.3         52.7          47.1          47.1
Clock repeaters                        0             78            78            78
Group delay buffers                    669           1,303         1,303         1,303
====================================== ============= ============= ============= =============

The figures are the flow's stage reports with estimated parasitics
(``4_cts_summary.txt``, ``5_1_grt_summary.txt``).


4. Bumps
========

``signoff run --only power,ir`` on the routed r21 top after its threshold
ECO, with the new sources (77 sites a rail, 616 points):

::

    drop/VDD pass 1.6981 % (at most 2), 10.7 mV at hold21083 (5.535, 173.07)
    drop/VSS pass 1.8941 % (at most 2), 11.9 mV at clkbuf_leaf_31_west_clk (4.752, 16.2)

VSS was 2.21% with the old sources, VDD unchanged.


5. Detailed route
=================

The detailed route (12 threads) took 3 h 0 min at up to 25.8 GB, against
r21's 1 h 38 min. Its sixth pass spent about 45 min on one worker at 78 markers,
while a trial ECO shared the machine. It ended on 5 markers, one M6 short
and four end-of-line keep-outs between ``bank_data[1573]`` and
``beat_fp4_scale[43]`` at (383.8, 232.7) um. ``route_fix.tcl`` found all
five again and rerouted the two nets on the routed database, whose first
pass reworks the whole block: 2,070 markers after that pass and 1,746 after
the next, 48 min in. It was stopped there, since its passes would not have
ended within the session, and the final stage, the threshold ECO and the
sign-off run below were started by hand, outside the stage runner, on the
detailed route's own database with its 5 markers. The router's violation count at the end of each pass is
given in the following table against r21's.

======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Pass    0       1       2       3       4       5       6       7       8       9       10 to 17
======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
r21     21,288  5,048   4,025   256     56      20      17      16      16      11      0
r22     22,711  5,854   5,036   577     163     83      39      12      12      5       5
======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======


6. Buffer ECO trial on r21
==========================

``route_eco.tcl`` was tried on the routed r21 top after its threshold ECO
(4 threads, CPUs 12 to 14). It found 18 slew misses and 103 endpoints under
the hold target of 5 ps at FF, and put in 8 repeaters and 112 hold
buffers, most of them beside ``u_part_4``'s ``act_in_data`` pins in the
west strip. With only the new nets routed, 13 M2 shorts between hold nets
and held neighbours stayed through 20 passes. With the nets of every cell
within 2 um of a new cell routed again (1,825 nets), 40 to 41 markers, M2
end-of-line keep-outs and spacing, stayed from the fifth pass on. The
second held route for the markers' nets and neighbours was added after
that; its trial was stopped twice, once by the kernel at 0 GB free beside
the top's detailed route and once by hand for the same reason, so it has
not yet run to its end.

The partition's slew stage was run again through ``route_eco.tcl`` on a
copy of the partition's build (3 CPUs, 8 threads): 2 repeaters, setup 7.7
ps, hold 1.9 ps, slew misses 5 to 0 as in r21. Its LEF, Liberty, netlist,
clock insertion files and SPEF (dates aside) are byte-identical to r21's
views. The GDS has the same length and differs in 1,608 bytes, which were
not compared further.


7. Final report, threshold ECO and sign-off
===========================================

The flow's final report on the extracted database read setup +4.6 ps and
hold +2.6 ps (r21: -19.3 and -27.4). The threshold ECO swapped 40 cells:
setup +9.3 ps, hold +2.6 ps, slew misses 70 to 19.

``signoff run signoff/tkr_top.toml -j 15 --out build/signoff/tkr_top_r22
-D top_results=build/top/results/asap7/tkr_top/base_eco`` with every check
but drc, bench, coverage, mutants and gatesim said FAIL with 17 checks
passed. The checks that did not pass are given in the following table.

=========== ========== ==================================================================
Check       Verdict    Item
=========== ========== ==================================================================
slack       FAIL       every timing item passes; only the pending row of r21 is left
clocks      FAIL       every item passes (clock slew 48.0 ps at TT, port skew 34.2 ps at
                       SS); only the pending row of r21 is left
electrical  OPEN       19 slew pins at SS, worst ``place13792/A`` 371.2 ps; 1 at TT and FF
ir          OPEN       VSS 2.0025% (12.6 mV at ``hold26280``, 8.6 um, 16.2 um), VDD 1.97%
routing     FAIL       the 5 markers of section 5
lvs         FAIL       1 short, ``bank_data[1573]`` to ``beat_fp4_scale[43]`` on V6
goals       ERROR      the bench figures were not measured in this run
=========== ========== ==================================================================

Setup at SS is +9.3 ps (``u_part_3/cand_out_valid[0]`` to a merge row
gate enable, r16's class) and hold at FF +2.6 ps (``u_west.beat_data[644]``
to ``u_part_4/act_in_data[132]``). In shift, setup passes with 519 ps and
hold with +2.6 ps. levels passes with the partition's own PASS, power reads
412.4 mW. The slack and clocks rows left ``signoff/pending``.


8. Flat timing of the r22 pair
==============================

``make check-flat-timing check-skew`` on the routed r22 top after its
threshold ECO and the r21 partition views, extracted at both levels
(``CHECK_TOP_RESULTS=.../base_eco``, 2 threads on CPUs 12 to 14):

::

    flat timing  func   SS  setup  WNS     -88.9 ps  TNS       -432.3 ps      10 failing endpoints
    flat timing  func   FF  hold   WNS      -8.6 ps  TNS       -223.5 ps      63 failing endpoints
    flat timing  shift  SS  setup  WNS     519.0 ps  TNS          0.0 ps       0 failing endpoints
    flat timing  shift  FF  hold   WNS      -8.6 ps  TNS       -223.5 ps      63 failing endpoints

Hold inside ``u_part_4`` from the west station (``u_west.beat_data[644]``
to ``g_act[1].data_q[4]``) misses by 8.6 ps flat, where the top alone reads
+2.6 ps at the partition pin (r21: -27.4 ps, 175 endpoints). The setup
misses are new: ``u_fill.fill_data[322]`` reaches ``u_part_3``'s
``fill_data[66]`` through ``place14300`` (BUFx3, 79.9 fF, 290.9 ps of slew)
and 580.8 ps of wire and input buffering, where the top alone found the
partition pin's setup met. The top's view of the partition pin does not
show that wire's cost, so the top's ECO, which reads only top-level slack,
does not find it either. Both classes are open.


9. Bump sites swapped
=====================

With VDD offset in y instead of VSS (VSS rows from 16 um), ``signoff run
--only power,ir`` on the r22 top after its threshold ECO read VDD 2.0527%
at ``clkbuf_leaf_31_west_clk`` (5.2, 22.4) um, over the limit, so the
committed sites stand (VSS 2.0025%, VDD 1.97%). The west strip needs more
of the grid, not other sites.


10. Skew across the hierarchy
=============================

::

    clock skew   func   SS  skew  110.9 ps (limit 100)  setup  110.9  hold   -0.8  spread   90.8 ps  FAIL
    clock skew   func   FF  skew   76.4 ps (limit 100)  setup   76.4  hold  -68.2  spread   69.8 ps  PASS

r21 read 146.7 ps at SS with a spread of 106.7 ps.


11. Buffer ECO on r22
=====================

``route_eco.tcl`` ran by hand on the r22 top after its threshold ECO, with
the settings of ``make top-buffer-eco`` and a hold target of 0 ps (hold is
met at sign-off, and hold buffers in the west strip would add to its drop).
It found the 19 slew misses, put in their repeaters, and routed 731 nets
(711 of them beside the new cells) with every other wire held: 5,291
markers after the first pass, 40 after the tenth. The second held route
took the 40 markers' nets and neighbours (1,373 nets), ended on 40 markers
and left more than 1,000 nets without wires, so the script stopped on its
routed-design check. The guides of that second route are the likely cause:
it calls the incremental global route again after a detailed route, which
has not been shown to give guides there. The buffer ECO is therefore not
yet part of ``make signoff``, and sign-off, the checks and the hand-off
read the top after its threshold ECO (``base_eco``).


12. Own checks
==============

``make check-ir`` with the r22 top's sign-off report and the partition's
r21 report sums 2.41% against 3% (top 2.00%, partition 0.41%) and passes.
``make check-slvt`` on the partition netlist and the r22 top netlist after
its threshold ECO reads 6.3% at the top and 12.3% in the partition, under
28%, and passes.
``make check-scan-shift`` on the partition netlist and the r22 top netlist
after its threshold ECO passed through all 18 chains ("PASS part, 2 chains,
63 s" and "PASS top, 18 chains, 410 s"; 4,183 flops on each top chain).
