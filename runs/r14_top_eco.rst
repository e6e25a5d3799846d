=================================================
r14: ECO of the routed r13 top
=================================================

The routed top of r13 (0 detailed-route violations, partition clock-tree
views) was taken through its ECO (``flow/common/eco.tcl``) on the finished
partition views of r12 before the partition's ECO (``make top-eco
PART_VIEWS=/var/cache/tkr-build/part/views_early TOP_CORES=8
TOP_ECO_VIEWS=/var/cache/tkr-build/part/views_r12``, a copy of
``build/part/views`` from ``make part-views PART_ECO=0``; commits 2aa5e79
and the one that adds this record). Figures are the flow's, SS for setup
and FF for hold, in ps. No sign-off run of the ECO result exists; the
routed r13 top before it has one (section 6).

1. Timing on the finished views
===============================

On the finished partition views the routed, extracted r13 top reads
worse than on the clock-tree views (eco.tcl's first report, and the flow's
final report of r13)::

                         clock-tree views   finished views
    setup WNS slow             -7.2             -71.9
    hold WNS fast             -40.1             -40.1

The worst setup paths end at ``u_merge.g_level1[*].u_node.take_right``
from the outputs of ``u_part_3`` and ``u_part_7``, where the ECO found no
stronger cell to take (146 such lines). The partition's own sign-off run
(r12) misses setup on the output ``cand_out_value[33]`` by 46.7 ps.

2. First ECO: DRT-1231
======================

The ECO resized 18 cells, inserted 354 hold buffers (most at partition
inputs: ``fill_data``, ``fill_addr``, ``sel_count``), resized 107 cells
for 233 slew misses, and removed the wires of 840 nets. Detailed routing
left 6,557 and 1,332 violations after its first two passes and stopped in
the third on::

    [ERROR DRT-1231] Pin u_merge.g_head\[5\].skip_row_q\[4\]$_SDFFE_PP0P_/SI does not have access point

That flop was not touched by the ECO. The partition's ECO had stopped on
the same error at SE pins (r12).

3. Second ECO: the whole level routed again
===========================================

``flow/tkr_top/eco_reroute.tcl`` wraps ``eco.tcl`` for the top: once the
incremental global route has ended, the wires of every other signal and
clock net are removed too (55,913 nets), so that the router routes the
whole level from its guides. The ECO's edits were the same as in the first
run. Detailed routing went 21,944, 4,678, 3,776, 227, 34, 8, then 5 to 10
until the 39th pass, then 1 and 0 after its 40th and 41st (2 h 4 min on 8
threads, 24.7 GB at its peak).

The final report of the result (``6_final_summary.txt`` of ``base_eco``,
extracted)::

    setup WNS slow                   -767.2 ps
    setup TNS slow                 -13570.6 ps
    hold WNS fast                     -11.0 ps
    hold TNS fast                     -95.3 ps
    register spread slow              234.5 ps
    cells                             48050

The report first stopped with STA-0340: the ECO variant had no
``6_final.sdc``, which the flow copies from ``5_route.sdc``. ``top.mk``
now copies the ECO's own ``6_1_fill.sdc`` to it.

4. Why setup got worse
======================

The worst path runs from ``u_fill.fill_addr[8]`` to the ``fill_addr[8]``
pins of ``u_part_0`` and ``u_part_1``. Its net ``fill_addr[17]``, from
``_43704_`` (INVx3), had a hold buffer put in front of
``u_part_4/fill_addr[8]``. In the extracted SPEF of each run::

                        before the ECO    after the ECO
    net capacitance         25.4 fF          157.0 fF
    net resistance         3.16 kohm        17.54 kohm
    _43704_/Y load          27.5 fF          158.9 fF
    _43704_ to place14091     63.9 ps        1256.5 ps (wire and cell)

The hold buffer's net was routed by the incremental global route through
the north channel, which r11 found at 75% of its tracks. Which of the 354
hold buffers' nets were routed the same way has not been counted. The ECO
reads no timing after its edits (eco.tcl), so it could not see this.

5. What the sign-off run judges
===============================

With setup at -767.2 ps, the ECO's result is not the top to hand off.
``make top-final-views`` merges the finished partition views' GDS into the
routed r13 top before its ECO, in the flow variant ``base_views``
(``6_final.gds``, 26 s). The database in that folder still holds the
clock-tree views' LEF, whose obstructions start 0.43 um higher than the
finished LEF's.

6. Sign-off run of the routed r13 top
=====================================

``signoff run signoff/tkr_top.toml -j 8 --record -D
top_results=build/top/results/asap7/tkr_top/base_views -D
part_views=/var/cache/tkr-build/part/views_r12 --out
build/signoff/tkr_top_r13``, with the partition's own run of r12 (same GDS)
in ``build/signoff/tkr_part``. Excerpts::

    FAIL  structure    undriven: clone_1_u_fp4_out.u_out_gate.u_icg_c1.CLK
    FAIL  crossings    clocked/func: u_fp4_out.fp4_last takes no clock of the SDC
    FAIL  macros       lef/tkr_part: 12 differences from the LEF that the layout was made with
    OPEN  slack        setup/func/SS: -71.9 ps, u_part_7/cand_out_value[33] to
                       u_merge.g_level1[2].u_node.take_right; 18 endpoints
                       hold/func/FF: -40.1 ps, 129 endpoints in u_gather
                       hold/shift/SS: -18.05 ps, scan_in[4] to u_part_2/scan_in[0]
    OPEN  electrical   slew/func/SS: 271 pins over, worst u_gather.u_gather_gate.u_icg_c7/CLK 589.7 ps
    OPEN  clocks       slew/func/TT: 303.0 ps on 170 of 7,342 clock pins
    FAIL  equiv        clocks: u_fp4_out.fp4_last differs from the synthesised netlist
    FAIL  gatesim      12 of 24: fp4_last expected 1, seen 0
    FAIL  rtl          registers: 87 of 7361 next states differ; clocks: u_fp4_out.fp4_last
    ERROR power, ir    the workload fails on the final netlist (fp4_last)
    OPEN  lvs          shorts: 6, two of them into u_part_1
    OPEN  levels       tkr_part: build/signoff/tkr_part/report.json says OPEN
    PASS  drc          3 of 3 items passed, 2284 s
    PASS  routing, grid, placement, parasitics, corners, exceptions, sdc, bench,
          coverage, mutants, goals
    SIGNOFF FAIL tkr_top (not signed off): 15 passed; failed: gatesim, equiv,
          rtl, structure, crossings, macros, power, ir, constrained; open: lvs,
          slack, clocks, electrical, levels

**The clock gate of fp4_last has no clock.** The flow's timing repair
(OpenROAD's gate cloning in ``repair_timing``) copied the top's clock gate
copy ``u_fp4_out.u_out_gate.u_icg_c1`` to ``clone_1_u_fp4_out.u_out_gate.u_icg_c1``
and left its CLK pin unconnected, so the register ``u_fp4_out.fp4_last``
is never clocked (``6_final.v``). The routed top is therefore wrong, and
every gate-level run of the workload fails. r11 had no such clone and
passed rtl, equiv and gatesim. The 87 registers of the rtl check were not
traced further; the equivalence with the synthesised netlist finds only
the one clock. ``flow/tkr_top/cts.mk`` now sets SKIP_GATE_CLONING = 1,
which the flow's repairs from the clock tree on pass as
``repair_timing -skip_gate_cloning``; the top has not been rebuilt with it.

**Shorts.** The top was routed on the clock-tree views' LEF, whose
obstructions start 0.43 um higher than the finished LEF's, and two of the
six shorts reach into ``u_part_1``. The top has to be routed on the
finished views.

**Clock slew got worse, not better**: 303.0 ps on 170 pins against r11's
143.2 ps on 174. The copies of a split gate share the original's CLK net,
and ``u_gather.u_gather_gate.u_icg_c7/CLK`` sees 589.7 ps.

7. Open and unchecked
=====================

* No sign-off run of ``base_eco`` has been made.
* The ECO needs hold buffers that stay near their pins, or a timing pass
  after the reroute with the hold buffers of a failing net taken out again.
  Neither is written.
* The partition's ECO was run a fifth time with ECO_REROUTE_SCAN_ENABLE = 1
  and reached 0 violations after 3 h 20 min of detailed routing, then
  stopped on ``invalid command name "remental"``: ``eco.tcl`` had been
  edited and restored while it ran, and OpenROAD reads its main script as
  it goes. The result was lost. A sixth run was started and stopped
  after its first pass, since it could not finish in the time left.
