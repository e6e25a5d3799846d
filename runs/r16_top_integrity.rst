=================================================
r16: top rebuilt without gate cloning
=================================================

``tkr_top`` was built from synthesis to GDS on the finished partition views
of r12 before its ECO (``build/part/views``, copied to
``/var/cache/tkr-build/part/views_r12``), on 8 threads pinned to CPUs 0 to 7
(``make top-route TOP_CORES=8 TOP_CPUS=0-7``, commit ecba8ec; the stages
from the clock tree on ran with 6e778c6, which only adds the copies of the
scripts that a stage reads). The final stage ran from a worktree at 6e778c6
(``make top-final -o top-route``), since later commits change the inputs of
the clock tree and global route. The whole sign-off run is ``signoff run
signoff/tkr_top.toml -j 8 --record -D
top_results=build/top/results/asap7/tkr_top/base -D
part_views=/var/cache/tkr-build/part/views_r12 --out
build/signoff/tkr_top_r16``. Figures are SS for setup and FF for hold, in
ps.

1. What changed against r13
===========================

- Timing repair after the tree and after global routing runs with
  ``-skip_gate_cloning`` (``SKIP_GATE_CLONING = 1``). In r13 a cloned clock
  gate had no CLK, and ``u_fp4_out.fp4_last`` was never clocked.
- The top is routed on the finished partition LEF, not on the clock-tree
  LEF, whose obstructions start 0.43 um higher.
- Repairs before routing work to 80% of the slew limit and 90% of the
  capacitance limit (``SLEW_MARGIN = 20``, ``CAP_MARGIN = 10``).

2. Flow figures
===============

The stage reports of ``flow/tkr_top/report_stage.tcl`` give the following
figures, estimated up to global route and extracted at the end.

====================== ========= ========= =========
Figure                 tree      glob. rt. final
====================== ========= ========= =========
Setup WNS (SS)         -10.6     -7.7      -41.5
Hold WNS (FF)          +7.3      +8.9      -21.5
Register spread (SS)   90.3      121.5     147.0
Cells                  46,867              47,148
====================== ========= ========= =========

Global routing ended with no overflow. Detailed routing went 22,294, 4,895,
3,997, 172, 30, 8, 8, 4, 4, 4, 4 and 0 violations in 12 passes (2 h 21 min,
23.3 GB at its peak), and ``route_fix.tcl`` found no marker.

3. Sign-off
===========

Every item that the unclocked register had failed in r13 now passes:
structure, crossings, constrained, equiv (7,343 registers), rtl, gatesim
(24 runs) and power. The LVS shorts and the 12 LEF differences of
``macros`` are gone. Each of these checks fails only on its pending row,
which has nothing left to cover. The project's check of clock pins
(``make check-clock-pins``) passes on this netlist and names the cloned
gate of r13.

The misses that remain are these (``build/signoff/tkr_top_r16``)::

    slack     setup/func/SS  -41.5 ps, u_part_3/cand_out_valid[0] to
                             u_merge.u_head_gate.u_icg/ENA; 103 endpoints
    slack     hold/func/FF   -21.5 ps, u_fill.fill_data[18] to
                             u_part_4/fill_data[18]; 332 endpoints
    slack     hold/shift/SS  -7.6 ps, scan_in[2] to u_part_1/scan_in[0]
    clocks    slew/func/TT   248.9 ps at u_gather.station_row_q[109]/CLK,
                             154 of 7,343 pins over 60 ps
    electrical slew/func/SS  53 pins over 320 ps, worst place14764/Y 391.9 ps
    ir        drop VDD 3.07 %, VSS 3.09 % against the top's 2 %

Against r13 the setup miss fell from 71.9 to 41.5 ps, hold from 40.1 to
21.5 ps, slew misses from 271 to 53 pins and clock slew from 303.0 to
248.9 ps. The static drop could not be run on r13; r11's run read
1.50 %, and the cause of the difference was not traced.

4. Not run
==========

An ECO of this top (``make top-eco -o top-final``, the reworked
``eco.tcl``) kept 561 of 574 edits and estimated setup at -6.8 ps at
global route, but its reroute of the whole level was stopped at the
session's end, so no ECO result exists. Flat timing and skew were run
with the r12 partition (``signoff/pending``). The partition views are
those of r12, so the list outputs and the partition's own misses are
r12's.
