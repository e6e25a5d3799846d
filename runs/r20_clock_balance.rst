=====================================================
r20: clock balance across the levels, threshold ECO
=====================================================

The partition was built again from the flow of r19 on 8 threads (CPUs 0 to
7) and came out the same: 16,786 markers after the first detailed route
pass and none after the ninth (1 h 37 min, 12.8 GB), setup -11.3 ps on 13
endpoints and hold +1.9 ps in the flow's final report. Its new threshold
ECO and views followed (``make part-views``, commit dafbe1c), then the top
from synthesis on those views (``make top-eco TOP_CPUS=0-11``, 12 threads,
commit 4997175). Figures are at SS for setup and FF for hold, in ps.


1. Probes on the partition after its tree
=========================================

Three probes ran on the r19 partition's tree database (``4_cts.odb``) with
placement parasitics, each in a session of its own. They decided the
changes of this run.

Skew search. OpenSTA's ``report_clock_skew`` follows every wire and gate
from each register's output to every pin with a setup or hold check, clock
gate enables among them. With the project's clock wire setting
(``flow/common/setup_rc.tcl``) it read::

    gates counted     setup skew 127.6 ps  u_list.list_final (339.1) to u_shadow.u_even_gate.u_icg_c2/CLK (211.5)
    enables cut       setup skew  61.4 ps  g_act[1].data_q[25] (365.8) to g_act[1].data_q[125] (289.2), CRPR 15.1
    both              hold skew -100.9 ps  u_list.entry_value[217] (304.6) to u_list.entry_value[230] (355.3), CRPR 50.2

``set_disable_timing`` on the enable pins did not take the gates out of the
search (the same 127.6 ps); disconnecting the pins in the session did. The
hold pair shares its whole clock path down to one leaf, and
``report_checks`` between the two flops shows the 50.2 ps of common path
pessimism given back to the hold slack, while the skew report subtracts it
a second time. The flat check (``scripts/flat_timing.tcl``) now cuts the
enables for its held figure, prints the figure with the gates from a
session of its own, and recomputes OpenSTA's worst hold pair with the
pessimism given back.

SRAM clock pins. With the platform's estimate for clock wires (51 ohm/um)
the ring SRAMs' clock pins read 396 ps against the registers' 288 to 317,
because their buffers take the clock from the net above the nearest free
leaf. With the project's M5 setting they read 323.9 to 324.9 ps against a
mean of 315.4 ps, and the weight SRAMs 289.4 and 301.3 ps, all within the
12 ps that a rebalancing step would have allowed. The step was written and
tried, moved nothing, and was not kept.

Threshold ECO. ``flow/common/vt_eco.tcl`` with a setup target of 40 ps took
the tree database from 9 slew misses to none (2 drivers) and setup from
+0.6 to +32.7 ps (109 cells one flavour faster), with hold unchanged at
+1.55 ps. Two faults of OpenROAD were met on the way and are worked round in
the script: a swap drops the parasitics of the nets on the cell's pins
(a hold miss of -6.9 ps appeared on a path with no swapped cell until the
parasitics were loaded again), and the incremental update left the worst
slack at -579 ps while every path read +32 ps (delays are computed afresh
after each batch). A search for hold paths after swaps crashed (edge index
out of range), so the script repairs no hold.


2. Partition ECO and sign-off
=============================

The threshold ECO (``make part-eco``, setup target +5 ps, hold guard 15
ps) swapped 54 cells, none taken back::

    vt_eco.tcl: slew round 0, 6 of 6 drivers swapped
    vt_eco.tcl: slew round 1, 1 of 1 drivers swapped
    vt_eco.tcl: setup round 0, 29 failing ends, 47 of 47 cells swapped, worst setup 4.1 ps
    vt_eco.tcl: setup round 1, 2 failing ends, 1 of 1 cells swapped, worst setup 7.7 ps
    vt_eco.tcl: 54 cells swapped, 0 taken back; setup -11.3 to 7.7 ps, hold 1.9 to 1.9 ps, slew misses 12 to 5

Extracted afresh in the ECO's own final report, setup is +7.7 ps with no
failing endpoint, hold +1.9 ps, SLVT 12.3% of 26,904 cells. The views give
the registers' insertion from the clock pin, with no driving cell on the
port, as 276.9 ps at SS (258.9 to 303.5), 206.0 ps at TT and 165.9 ps at
FF, over 4,066 registers.

``signoff run signoff/tkr_part.toml`` on the ECO's result (3 cores, 27 min)
passed lvs, drc, routing, equiv, rtl, gatesim, mutants, clocks, ir and
every other check but two: slack failed only because its pending row had
nothing left under it (setup +7.7 ps, hold +1.9 ps), and electrical stayed
open with 5 pins over the 250 ps slew limit at SS and 4 at TT and FF, the
worst ``_26001_/A`` at 321.7 ps, one of 14 XOR inputs on ``net5990``. Its
driver ``place5991`` is a BUFx5 already of the fastest flavour; a stronger
buffer is wider and needs a route, which this ECO does not make.

Run again with the slack row removed from ``signoff/pending``
(``build/signoff/tkr_part``, ``--record``), it says SIGNOFF OPEN with 26
checks passed and electrical open. Its figures: setup +7.7 ps (func, SS),
hold +1.9 ps (FF), shift setup +3,339.5 ps and hold +1.9 ps, clock latency
309.2 ps, clock skew 44.6 ps, port skew 26.3 ps (limit 44.4), clock slew
36.0 ps at TT, static drop 0.41% (2.6 mV), power 49.7 mW.


3. Top to global route
======================

Synthesis to global route took 40 min on 12 threads. The partition clock
pins were balanced to the top's registers with no planned lateness::

    clock_repair.tcl: slow         u_part_0/clk  393.3 ps, registers inside  670.2 ps, top mean  667.1 ps
    clock_repair.tcl: slow         u_part_3/clk  389.4 ps, registers inside  666.3 ps, top mean  667.1 ps
    clock_repair.tcl: slow         u_part_2/clk  403.5 ps, registers inside  680.4 ps, top mean  667.1 ps

====================== ========= ========= ========= =========
Figure                 r19 tree  r19 grt   r20 tree  r20 grt
====================== ========= ========= ========= =========
Setup WNS (SS)         +0.5      +0.3      -26.3     -48.7
Setup TNS (SS)                             -149.9    -293.0
Hold WNS (FF)          +7.1      +9.6      +13.7     +11.1
Register spread (SS)   34.6      71.0      40.0      64.6
Mean arrival (SS)      608.0     623.7     668.4     678.2
Partition pins (SS)                        389.7-405.1 387.6-407.4
Hold buffers                     227       2,939     258
====================== ========= ========= ========= =========

Global routing had no overflow (25% of the resources used). The setup
misses are the path that the 60 ps of r19 covered: ``act_valid`` and
``act_first`` through the west cluster's beat-valid logic (an OR4, an
OA211 and a NOR2, all SLVT, and two SLVT buffers) into ``act_in_valid`` of
``u_part_0`` and ``u_part_4``. The port's 355 ps and 210 ps of top logic and
wire reach the pin 565 ps after the top's mean clock, against the
partition's 460 ps input budget. Inside the partition that pin enables the
slot gates, which are clocked about 37 ps before the registers, and the
partition's view asks for the pin 3.9 ps before the clock at the pin. With
the partitions on time, the path misses by 48.7 ps at global route.


4. Top detailed route, and what was not run
===========================================

Detailed routing of the top (12 threads, started 1 h 3 min after the top's
synthesis began) went from 21,446 markers after its first pass to 5,092,
4,327, 234 and 64 after its fifth, 2 h 23 min in and at most 22.2 GB; r19
took 21,493, 5,225, 4,245, 305, 69, 3, 10 and none. The sixth pass was
running when this record was written, so there is no routed, extracted or
signed-off top of r20, and no flat timing, skew or port budget check on the
r20 pair. The top's threshold ECO (``make top-eco``) has not run on the top
either; the west port path could gain nothing from it, since its cells are
SLVT already.

The clock budget table of the specification (section 6.1) was not measured
again.
