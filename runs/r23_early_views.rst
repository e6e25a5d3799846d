=========================================================
r23: input slews of the views, and the top on early views
=========================================================

r23 rebuilds both levels from synthesis on a fresh machine. The partition
flow is unchanged from r21 and ran on 8 threads (CPUs 0 to 7). The top was
placed, clocked and routed on the partition's views of its clock tree and
took the finished views from its ECO on. Stages up to global route ran on 8
threads and the rest on 12. Setup is at SS and hold at FF, in ps, unless a
corner is named.


1. Partition
============

The partition came out as in r21: detailed route with no marker after 9
passes (16,786, 4,564, 4,041, 339, 42, 18, 17, 17 and 0), the threshold ECO
at setup +7.7 ps, and the slew ECO with 2 repeaters (5 slew misses to 0)
and hold +1.9 ps. The register insertion of the views is 276.9 ps at SS
(259.0 to 303.5 ps), 206.0 ps at TT and 165.9 ps at FF, as in r21.

``make signoff-part`` (3 cores, CPUs 0 to 2, 20 min) said::

    SIGNOFF PASS tkr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults


2. Views
========

Three changes were made to ``flow/tkr_part/views.tcl``.

- Input slews. The SDC drives every data input with a ``BUFx4_ASAP7_75t_R``,
  whose delay ``write_timing_model`` puts into the view's arcs, and the top
  then counts its own driver again. The view is now written with slews on
  the inputs instead, 10 ps for hold and 100 ps for setup, and 40 ps on
  ``clk``. On the placed partition the hold arcs moved by 0.0 to +4.1 ps
  (mean +2.1) and the setup arcs by -2.9 to +6.5 ps (mean -1.3).
- Slew limit. ``write_timing_model`` gives no input pin a limit, and r22's
  fill path reached ``u_part_3`` at 290.9 ps of slew while its view held a
  scalar setup arc written at a BUFx4's slew. Each data input of the view
  now carries ``max_transition : 100``, which the top's repair and
  sign-off's electrical check both read.
- Obstructions. See section 4.

The views of the clock tree (``make part-views-early``) read 275.6, 204.5
and 164.2 ps of register insertion at SS, TT and FF, against 276.9, 206.0
and 165.9 ps in the finished views.


3. First top on the early views
===============================

The first top kept the r22 flow with an M6 pair over every second
partition pair in place of every fourth (section 6). Its figures, from the
flow's stage reports:

====================== ========= ========= ==========================
Figure                 Tree      Glob. rt. Routed, threshold ECO
====================== ========= ========= ==========================
Setup (SS)             +18.2     -10.8     +6.4
Hold (FF)              +11.5     +14.8     -4.3
Register spread (SS)   27.1      64.2      90.9
Cells                  55,166    55,904    55,904
====================== ========= ========= ==========================

Detailed routing ended with no marker in 1 h 23 min on 12 threads, at
most 27.1 GB. Sign-off of this top (``build/signoff/tkr_top_r23eco``, the
checks of the design, layout and timing groups without drc) found the
following.

::

    FAIL  macros       lef/tkr_part: 12 differences from the LEF that the layout was made with:
                       the obstructions on LVTN, the obstructions on LVTP, ... and 7 more
    OPEN  lvs          6 shorts: ..., net18304 to net22227 to net33425 to the inside of u_part_4,
                       net1773 to the inside of u_part_2 and 1 more
    OPEN  electrical   slew/func/SS: 47 pins over; worst place18379/A 0.4099 ns (at most 0.32)
    FAIL  slack        hold/shift/FF: -0.004279 ns, u_fill.fill_data[9]$_DFF_P_/QN to
                       u_fill.entry_data_q[119]$_DFF_P_/SI

The run was stopped there and the top built again (section 5).


4. Obstructions of the abstract
===============================

``write_abstract_lef -bloat_occupied_layers`` draws each obstruction over
the area that the database's shapes occupy. At the clock tree the lowest
shapes end 0.517 um above the south edge, and once the rows are filled
0.091 um above it. The first top routed M1 to M6 wires through that strip
on the early view, which the finished partition fills, and two of the six
shorts ran into ``u_part_2`` and ``u_part_4``. Every obstruction of the
abstract now covers the whole outline, and the early and finished LEFs are
byte-identical.


5. Second top
=============

The top was built again from synthesis on the new views, with the repairs
before routing working to 70% of the slew limit (80% before). Its figures,
from the flow's stage reports:

====================== ========= ========= ========= ==================
Figure                 Tree      Glob. rt. Routed    Threshold ECO
====================== ========= ========= ========= ==================
Setup (SS)             +17.5     -4.9      -3.3      +3.8
Hold (FF)              +12.2     +13.1     -7.1      -5.1
Register spread (SS)   35.6      48.0      90.9      90.9
Cells                  55,394    56,363    56,363    56,363
Slew misses            n/a       n/a       23        19
====================== ========= ========= ========= ==================

Placement repair put 629 buffers on 213 nets (411 on 138 with 20%). Global
routing had no overflow. Detailed routing ended with no marker after 8
passes (23,347, 5,595, 4,457, 226, 43, 3, 3 and 0) in 1 h 20 min on 12
threads, at most 25.5 GB, and the reroute stage found nothing to fix. The
threshold ECO swapped 50 cells.

``signoff run signoff/tkr_top.toml -j 8 --out build/signoff/tkr_top_r23``
with the checks of the design, layout and timing groups but drc ran on
the top after its threshold ECO. routing and lvs passed, so their pending
rows were removed, and macros passed with the abstract of section 4. ir
is given in section 6. The misses:

::

    FAIL  slack        hold/func/FF: -0.005105 ns (at least 0), u_west.beat_data[901]$_DFF_P_/QN to
                       u_part_4/act_in_data[389]; 6 of 24800 endpoints miss, by 0.0104 ns in all
    OPEN  electrical   slew/func/SS: 19 pins over; worst place17772/A 0.3796 ns (at most 0.32)

The hold misses are the partition pins whose view now carries the
input's own slew, and the slew misses are long wires behind placement
buffers in the channels.


6. Grid
=======

The top's M6 pairs over the partitions follow every second partition pair
(10.8 um apart, as M7) in place of every fourth, which halves the M5 run
between two M6 straps under the west strip. The sign-off run of section 5
had no partition run for the GDS of the views, which the slew stage had
written again after the partition's sign-off, so its levels check failed and
its power (14.5 mW) left the partitions out. After ``make signoff-part`` on
those views (PASS), ``signoff run --only levels,power,ir``
(``build/signoff/tkr_top_r23_ir``) counted each partition at 49.73 mW of
its own run, 412.4 mW in all, and read the following drop.

=========== =============== ===============
Rail        r22             r23
=========== =============== ===============
VDD         1.97%           1.52%
VSS         2.0025%         1.46%
=========== =============== ===============

``make check-ir`` sums 1.93% (top 1.52%, partition 0.41%) against 3%.


7. Buffer ECO
=============

On the first top, ``route_eco.tcl`` found 47 slew misses and 7 endpoints
under its hold target of 6 ps, and routed 1,769 nets (1,680 of them beside
the new cells) with the rest held. The first route ended on 25 markers
after 10 passes (5,462, 2,294, 1,817, 320, 105, 74, 44, 44, 25, 25). A
second route in the same session, of the 165 nets of the first route near
the markers on their own guides, ended on 59 markers (4,110 after its first
pass), because the held neighbours had no guides left. Restoring their
stored guides was tried on a copy of the partition and stopped the router
with DRT-0218 on 126 of 127 nets. Markers left by the buffer ECO are now
repaired by ``route_fix.tcl`` in a session of its own (stages
``buffer_fix`` and ``slew_fix``), whose incremental global route gives the
neighbours new guides.

``route_fix.tcl`` was tried on a copy of the routed partition on which a
held route of 39 nets had been cut short after one pass with 4 markers. It
found all 4 again and routed 144 nets (3 marker nets and their
neighbours), with 1,298 markers after its first pass, and was stopped
after 40 min on 3 threads. A held route of the same 39 nets run to its end
had reached no marker. The buffer ECO has not run on the second top.


8. Flat checks
==============

``make check-flat-timing check-skew check-flat-budgets`` on the second top
after its threshold ECO and the partition views, extracted at both levels
(2 threads, CPUs 11 to 14), with the budget table of ``make handoff``:

::

    flat timing  func   SS  setup  WNS      -8.2 ps  TNS        -13.0 ps       2 failing endpoints
    flat timing  func   SS  hold   WNS      12.6 ps  TNS          0.0 ps       0 failing endpoints
    flat timing  func   FF  hold   WNS     -10.1 ps  TNS       -117.7 ps      38 failing endpoints
    flat timing  shift  SS  setup  WNS     528.7 ps  TNS          0.0 ps       0 failing endpoints
    flat timing  shift  SS  hold   WNS      12.6 ps  TNS          0.0 ps       0 failing endpoints
    flat timing  shift  FF  hold   WNS     -10.1 ps  TNS       -117.7 ps      38 failing endpoints
    clock skew   func   SS  skew  119.5 ps (limit 100)  spread   96.9 ps  FAIL
    clock skew   func   FF  skew   76.2 ps (limit 100)  spread   76.1 ps  PASS
    port budgets func   SS  max   15851 judged  worst margin  -124.0 ps at u_part_4/cfg_beats[6]     27 over
    port budgets func   SS  min   15851 judged  worst margin   -39.6 ps at u_part_4/act_in_data[11]  275 over
    port budgets func   FF  min   15851 judged  worst margin   -40.4 ps at u_part_4/act_in_data[11]  758 over

Hold at SS is met flat in both modes. The setup misses end at
``u_part_4/cfg_beats_q[6]`` and ``sel_valid_q``, and the hold misses at
FF at ``u_part_4``'s ``g_act`` data registers, fed from the west station.
The fill path into ``u_part_3`` of r22 (-88.9 ps) no longer misses.

``make check-slvt`` reads 6.0% at the top and 12.3% in the partition.


9. Not run
==========

The top's drc, bench, coverage, mutants and gatesim were left out of the
top's sign-off run. The buffer ECO, the scan shift simulation on the r23
netlists and the release run were not run.
