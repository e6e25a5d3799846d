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

5. Open and unchecked
=====================

* No clean routed database, final views, ECO or sign-off run of r12 exists
  yet.
  The partition views used by the top are those of its clock tree.
* The clock figures above are estimates at the tree stage. Port skew,
  clock slew, electrical slew and the static drop have not been judged by
  sign-off on this build.
* The copies of the clock gates add enable and test-enable load. The tree
  stage inserted 3,665 hold buffers, against 2,367 in r09, and which of the
  changes costs them has not been looked into.
