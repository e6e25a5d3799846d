=================================================
r12: partition clock gates split by location
=================================================

``tkr_part`` was rebuilt from synthesis on 8 threads (``make part-views``,
commits 1f8034c and acf2fdd) with the widened grid of r09 and two changes to
its clock tree. Its views from the clock tree (``make part-views-early``)
served the top of r11 while it routed. Figures are the flow's stage reports
(``flow/common/report.tcl``), SS for setup and FF for hold, in ps, unless
sign-off is named.

1. Clock gates
==============

In r05 each clock gate drove up to 416 registers spread over the block, and
the tree builder hung each gate early enough for the subtree below it, so
the four activation slot gates were clocked about 290 ps before the
registers. Their enable is the ``act_in_valid`` pin, and the top had
about 105 ps for 165 ps of logic into it (r10).

``flow/common/gate_clone.tcl`` now runs before the tree (``clock.tcl``). It
halves the registers of every gate at the median of the longer side of
their box until each group holds at most ``CLOCK_GATE_MAX_SINKS`` (24), and
gives each group a copy of the gate with the same clock, enable and test
enable, at the group's centre. The enable and test-enable nets are then
buffered (``repair_design``) before the tree is built::

    gate_clone.tcl: g_act\[0\].u_act_gate.u_icg split into 8 gates for 128 registers
    gate_clone.tcl: u_list.u_list_gate.u_icg split into 32 gates for 416 registers
    clock.tcl: 170 clock gate copies added

The copies keep the master ``ICGx1_ASAP7_75t_R``, whose model the scan
shift simulation already has. The 29 gates became 199.

2. SRAM clock pins
==================

Each SRAM clock pin (25 fF) now has a ``BUFx12_ASAP7_75t_L`` of its own,
3 um off the macro edge that holds the pin and driven from the input of the
leaf buffer of the nearest register whose clock is not gated
(``clock_repair.tcl``). In r05 all four ring clock pins hung on one leaf net.

3. Clock tree
=============

Arrivals at the clock pins after the tree, with placement parasitics
(scratch script on ``4_cts.odb``, not committed), were as follows.

=================================== ================ ================
Figure                              r05              r12
=================================== ================ ================
Registers, min / max / mean (SS)    254 / 413 / 333  270 / 374 / 330
Clock gates, mean (SS)              about 45         239
Worst clock pin slew (TT)           211 (sign-off)   41.9, none over 60
=================================== ================ ================

The stage reports read as follows.

=============== ========= ========= =========
Stage           3_place   4_cts     5_1_grt
=============== ========= ========= =========
Setup WNS       +45.3     +22.7     -7.6
Hold WNS (FF)   0.0       +7.1      +0.1
Cells           21,311    26,233    27,005
Cell area um2   3,027.6   3,559.7   3,651.6
=============== ========= ========= =========

The one failing endpoint at global route is the scan input of a
``u_pack.g_stage[4]`` register, behind hold buffers.

4. Detailed route
=================

Detailed routing on 8 threads (its limit is 64 passes) brought the
violations down as follows, and then kept one marker from about its
twentieth pass on::

    Violations after the first passes: 17991, 5539, 5158, 774, 301, 195, 177, 134, 121, 42, 23, 11, ...
    violation type: Metal Spacing
        srcs: net:VDD net:g_pass\[0\].cand_clk
        bbox = (35.9460, 85.5730) - (35.9790, 85.6070) on Layer M3

The marker lies between a supply via stack and a gated clock net, which
carries the tree's double-spacing rule. Every eighth pass reworks the
whole block and took 15 to 30 minutes with the top routing beside it, so
the run ended after its 64th pass with that marker, in 4 h 45 min at a peak
of 12.6 GB (``5_2_route.log``). A reroute stage (``route_fix.tcl``) now follows
detailed routing at both levels: it takes each signal net of the final
violation report, drops its non-default rule and its wires, and routes it
again on the routed database. On this partition it took
``g_pass[0].cand_clk`` off its rule (``CTS_NDR_194``) and started the router
again, whose first pass reworks the whole block; it had not finished when
this record was written::

    route_fix.tcl: 1 markers, 1 signal nets to reroute
    route_fix.tcl: g_pass\[0\].cand_clk loses rule CTS_NDR_194

5. The marker checked again
===========================

That reroute did not finish before the machine stopped. Later, a fresh run
of the router's checker over the whole routed database (``drt::check_drc``,
scratch script) did not report the marker. It printed
387 markers, all on the edges of its own tiles (x = 7.97, 31.93, 79.81 um
and the like), which sign-off's routing check leaves out. A check of a
6 x 6 um box around the marker found nothing either, with and without the
net's double-spacing rule.

``route_fix.tcl`` therefore now checks each marker of the violation report
again before it reroutes anything: the router's checker runs afresh on the
written database in a box of ``ROUTE_FIX_CHECK_MARGIN`` (2 um) around the
marker, and only the nets of markers found again are rerouted. On r12::

    route_fix.tcl: Metal Spacing on M3 at (35.9460, 85.5730) between VDD and g_pass\[0\].cand_clk: 0 markers in a fresh check of its box
    route_fix.tcl: 1 markers, 0 found again, 0 signal nets to reroute

Sign-off's routing check judged the result (section 7). Whether the check
of a box finds a marker that is real has not been shown on a real marker.

6. ECO
======

The ECO (``eco.tcl``) now ends with a slew repair (``repair_design`` on the
extracted parasitics, 10% kept back). Its reroute on the routed partition
stopped twice with DRT-1231, a pin without an access point, each time in
the router's third pass and on the SE pin of an unchanged flop::

    [ERROR DRT-1231] Pin bank_out_data\[774\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin bank_out_data\[623\]$_DFF_P_/SE does not have access point

The first run rerouted the 339 nets of the 157 cells it added or resized.
The second also rerouted every net of the cells within 1 um of those
(3,904 nets); its first pass left 13,435 violations, and it stopped in the
same way. The slew repair now leaves the scan-enable nets and their
drivers alone, and the neighbourhood reroute was taken out again.
The third run, with the scan-enable tree left out of the slew repair,
stopped in the same way on ``bank_out_data[774]``'s SE pin. Its repair
resized 76 cells and inserted no buffer (162 slew violations found), the
setup pass resized 8 cells and the hold pass inserted 75 buffers.

The fourth run also rerouted every scan-enable net from its guides (529
nets in all, ``ECO_REROUTE_SCAN_ENABLE = 1``). It passed the point where the
others had stopped: its first three passes left 6,560, 1,856 and 1,565
violations, each pass about 20 minutes on 6 threads. It was stopped there
to free memory for the top, whose detailed route had been killed at
21.2 GB when the partition's ECO, its sign-off run and the top's router ran
together on the 48 GB machine. The partition's views and sign-off are
therefore those of the routed database before the ECO (``make part-views
PART_ECO=0``). Whether the fourth run's reroute ends without violations is
not known.

7. Sign-off
===========

The whole of ``signoff run signoff/tkr_part.toml`` ran on the routed
database before the ECO (``-D part_results=build/part/results/asap7/tkr_part/base``,
both modes, SS, TT and FF). It ended SIGNOFF FAIL, on ir (a pending row
that no longer fails), slack and record, with clocks and electrical open.
Routing, DRC, LVS, the grid and the static drop passed::

    PASS  routing      6 of 6 items passed, 212 s
    PASS  drc          3 of 3 items passed, 341 s
    PASS  lvs          7 of 7 items passed, 106 s
    FAIL  ir           2 of 3 items passed  (ir_drop_pct 0.44, pending row to remove)
    FAIL  slack        32 of 36 items passed
            fail output_setup/func/SS: -0.046748 ns, g_pass[1].cand_value_q[1]$_DFF_P_/QN to cand_out_value[33]
            fail setup/func/SS: -0.025202 ns, u_readback.parity_r$_DFF_P_/QN to u_readback.read_selected[6]$_DFF_P_/D; 7 of 8843 endpoints miss
            fail hold/func/FF: -0.001558 ns, cand_in_index[19] to g_pass[2].cand_index_q[1]$_DFF_P_/D; 7 of 8843 endpoints miss
    OPEN  clocks       port_skew/func/SS 52.2 ps against 44.4 (17 of 1,984 port registers);
                       slew/TT 164.1 ps against 60 on 12 of 4,106 clock pins (u_pack.g_stage[4].lane_q[89])
    OPEN  electrical   slew/SS 225 pins over 250 ps, worst 826 ps (u_pack.g_stage[6].lane_q[88] D);
                       port_buffers: scan_in[1] meets logic with no buffer
    FAIL  record       power_mw, setup_slack_ns and timed_endpoints differ from runs/signoff.csv (r05)

With the ir row taken off ``signoff/pending`` and the slack row added, a
second whole run with ``--record`` ended SIGNOFF OPEN (slack, clocks and
electrical open, 24 checks passed); its figures are in ``runs/signoff.csv``.

.. image:: ../doc/img/tkr_part_route.png
   :width: 300

The routed partition (``make part-pictures``). Figures of that run: 27,005 cells, 3,651.6 um2 of cells, 60.7%
utilization, 332,259 um of wire, 49.68 mW, static drop 0.44% (2.77 mV),
clock latency 310.6 ps at SS, clock skew 104.2 ps.

8. Open and unchecked
=====================

* The ECO has not completed on the partition, so its setup, hold and slew
  misses above stand, and the published views are those of the routed
  database before the ECO.
* The views' obstructions on M1 to M6 and the implant layers start at
  y = 0.085 um, against 0.517 um in the clock-tree views on which the top
  was placed and routed.
* The clock slew misses and the port skew have not been traced to their
  nets in this record.
* The copies of the clock gates add enable and test-enable load. The tree
  stage inserted 3,665 hold buffers, against 2,367 in r09, and which of the
  changes costs them has not been looked into.
