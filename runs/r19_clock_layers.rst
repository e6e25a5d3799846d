==================================================
r19: upper clock nets on M5 and up, at both levels
==================================================

The build folder did not survive into this run, so ``tkr_part`` was built
again from synthesis at commit 0c53360 (8 threads, CPUs 0 to 7). Up to the
clock tree it matched r18: the global route of its tree, before any repair,
gave the same register arrivals to the tenth of a ps. Figures are SS for
setup and FF for hold, in ps. Register arrivals were read by
``flow/common/clock_spread.tcl`` (minimum, 5th and 95th percentile, maximum)
on ``4_cts.odb``, either with placement parasitics or after a global route
with the stage's own layer reserves and 30 congestion iterations, before any
repair.


1. Cause
========

r18 found that the partition's level-2 clock nets grew from about 150 um to
237 to 337 um during the congestion iterations and took short M3 and M4
steps. The tree builder stops its H-tree once a region holds 15 sinks or
fewer, so each level-2 buffer drives 9 to 16 leaf buffers across a quarter
of the block, and that net is as long as the quarter. On M4 it shares the
most crowded horizontal layer with the signal nets, and its detours there
are resistive. On M5 and M6 the same nets are wider, lower in resistance
and less crowded.


2. Partition probes
===================

Four trees and two layer ranges were routed globally from the same
placement. ``-num_static_layers 3`` and ``4`` built the same tree as the
base, since the H-tree still stopped at 15 sinks a region, and were not
routed. Smaller clusters gave a deeper tree.

=============================== ======= ======= ======= ======= =======
Tree and clock layers           min     p5      p95     max     spread
=============================== ======= ======= ======= ======= =======
Base, after the tree            303.9   306.0   325.9   341.3   37.4
Base, M4 to M6 (as r18)         315.6   319.6   357.2   392.6   77.0
Base, M5 and M6                 311.2   314.6   339.9   352.3   41.1
Clusters of 12 in 20 um, M4     308.7   314.2   346.3   359.8   51.0
Clusters of 12 in 20 um, M5     global route overflowed (GRT-0116)
Clusters of 8 in 15 um, M4      347.6   352.5   384.3   512.1   164.6
Clusters of 8 in 15 um, M5      349.9   354.8   388.2   492.0   142.1
=============================== ======= ======= ======= ======= =======

At FF the base spread 77.9 ps on M4 and 32.4 ps on M5. Before repair the
global route of the base tree read setup -158.8 ps and hold -44.5 ps on M4,
and -34.4 ps and -2.4 ps on M5. The three ``act_valid_q`` registers, r18's
port skew miss at 392.6 ps, are no longer among the latest. The longest
upper net is still 284 um of guides (``clknet_2_2_0_clk_regs``), but on M5
and M6 its leaves arrive within the spread above.

``flow/tkr_part/route.mk`` now sets ``MIN_CLK_ROUTING_LAYER = M5``. With it
the flow's own global route stage ended without overflow at setup +1.0 ps
and hold +2.5 ps after repair, with 620 hold buffers (r18: 979) and 26,904
cells.


3. Top probes
=============

The top was built to its tree on the partition's clock-tree views
(``make part-views-early``), only to judge the tree. Its registers fell
into 263 groups between 356.5 and 611.3 ps at SS before alignment, and the
alignment target was set by the latest partition pin plus the partition's
internal tree less the planned 60 ps, 621.0 ps.

=============================== ======= ======= ======= ======= =======
Gate split and clock layers     min     p5      p95     max     spread
=============================== ======= ======= ======= ======= =======
By count, M4 to M7              602.4   621.4   645.8   708.2   105.7
By count, M5 to M7              593.5   610.4   632.0   759.6   166.1
At most 60 um, M4 to M7         607.4   623.8   664.5   673.1   65.7
At most 60 um, M5 to M7         592.8   604.6   626.7   636.3   43.6
=============================== ======= ======= ======= ======= =======

Split by count alone, ``u_gather``'s gate left 13 issue station registers
on one leaf net of 268 um (``clknet_1_0__leaf_u_gather.gather_clk_c6``),
which arrived at 708 to 760 ps. With each copy held to 60 um the gate
became 33 copies instead of 15, and that leaf is gone. ``flow/tkr_top``
now sets ``CLOCK_GATE_MAX_SPAN = 60`` and ``MIN_CLK_ROUTING_LAYER = M5``.


4. Partition route and ECO
==========================

With the upper clock nets on M5 and M6 the partition routed globally with
no overflow and detailed routing reached no marker in its ninth pass
(16,786 markers after the first, 339 after the fourth, 17 after the seventh
and eighth), in 1 h 39 min on 8 threads and 12.7 GB. The reroute stage found nothing to fix. The flow's
figures follow.

====================== ========= ========= ========= =========
Figure                 r18 grt   r18 final r19 grt   r19 final
====================== ========= ========= ========= =========
Setup WNS (SS)         -8.1      -29.4     +1.0      -11.3
Setup failing ends     2         39        0         13
Hold WNS (FF)          -6.1      -10.0     +2.5      +1.9
Hold buffers (grt)     979                 620
Cells                  27,515    27,515    26,904    26,904
SLVT cells             11.9%     11.9%     12.2%     12.2%
====================== ========= ========= ========= =========

The 13 setup misses all end at ``u_sorter.group_entry``. The worst starts
at ``g_act[0].data_q[55]``, whose output passes two hold buffers (83 ps at
SS) before the sorter's first gate. Those buffers serve a short path through
the same gate, which keeps 11.7 ps of hold slack at FF with them, so no load
can be moved ahead of them, and the ECO found no stronger cell for the
sorter's gates.

``signoff run`` on the routed partition before its ECO
(``build/signoff/tkr_part_r19pre``) said OPEN on two groups and passed
every other, lvs, drc, routing, clocks, ir and the function checks among
them. Clocks now pass: the port skew of r18 (65.9 ps against 44.4) is gone,
and clock slew stays met.

================ ====================================================
Check            r19 before the ECO
================ ====================================================
slack            setup -11.3 ps at SS (13 endpoints, sorter path above);
                 hold met at every corner
electrical       12 pins over the 250 ps slew limit at SS and 4 at TT and
                 FF, worst ``_26001_/A`` 330.5 ps, one of 14 XOR inputs on
                 ``net5990`` behind a BUFx5
================ ====================================================

Its clock figures at SS were a mean register arrival of 309.2 ps, a clock
skew of 44.6 ps, port skew of 26.3 ps (limit 44.4) and a clock slew of
36.0 ps. Static drop was 0.41% on VDD and 0.40% on VSS, and power 49.7 mW,
36.8 mW of it in the SRAMs (estimates, since the SRAM models are typical
only). The figures are in ``runs/signoff.csv``.

The ECO (``make part-eco``, 8 threads) estimated setup +1.0 ps at global
route with 15 edits kept and 5 taken out, routed to no marker and read
setup -11.6 ps and hold +1.6 ps extracted. Its sign-off
(``build/signoff/tkr_part_r19``) took the slew misses at SS to 6, but
failed routing and drc with 4,486 corner-spacing markers on M2 to M5 (for
example ``_00073_`` against a clock leaf at 29.331, 48.537 um) and lvs with
9 wire pieces of the database missing from the GDS, where KLayout joined M2
paths with short end segments on scan-in and scan-enable nets. The ECO
rerouted 36 edited nets and 13 nets with split ends, but the markers lie on
many more nets, and the wires of ``_00073_`` (a scan-in net) came out with a
via at every bend, unlike the detailed router's wires before. The cause was
not found in this run, so the partition before its ECO is the one that the top
was built on and that this record signs.

To separate the router from the edits, the clean routed partition was loaded
with no edit, its global route opened and closed incrementally, and
``detailed_route`` called as the ECO calls it. It found 1,005 markers in its
first pass on a database that sign-off had passed, and still 1,005 after its
third, when it was stopped. A detailed route over a routed level therefore
works on every net, not only on the changed ones, which fits the rewritten
wires above. An ECO that routes only its own nets, with every other wire
held, is still to be written.


5. Top route
============

The top was built again from synthesis on the routed partition's views
before its ECO (``make part-views PART_ECO=0`` into
``/var/cache/tkr-build/part/views_r19``, then ``make top-final
TOP_VARIANT=r19`` on 7 threads, CPUs 8 to 14). The partition's Liberty view
gives its clock tree from 242.4 to 310.0 ps at SS (middle 276.2 ps).

====================== ========= ========= ========= =========
Figure                 r18 tree  r18 grt   r19 tree  r19 grt
====================== ========= ========= ========= =========
Setup WNS (SS)         -15.1     -130.3    +0.5      +0.3
Hold WNS (FF)          +5.7      -2.8      +7.1      +9.6
Register spread (SS)   152.6     184.2     34.6      71.0
Mean arrival (SS)      640.8     668.8     608.0     623.7
====================== ========= ========= ========= =========

Global routing ended without overflow, and its repair added 227 hold
buffers. Detailed routing went from 21,493 markers after its first pass to
5,225, 4,245, 305, 69, 3 and 10, and to none after its eighth, in 2 h 52 min
on 7 threads and 25.1 GB at its peak. Its later passes ran on one thread
for most of their 40 minutes, so a few workers around the last markers in
the east column (near 399.7, 230.5 um) set the pace. The reroute stage
found nothing to fix. The flow's final report, extracted, follows.

====================== ========= =========
Figure                 r19 grt   r19 final
====================== ========= =========
Setup WNS (SS)         +0.3      -52.7
Setup TNS (SS)         0         -708.5
Hold WNS (FF)          +9.6      -2.9
Register spread (SS)   71.0      85.5
Mean arrival (SS)      623.7     576.5
Cells                  46,165    46,165
====================== ========= =========

The extracted clock reaches the top's registers 47 ps earlier than the
global-route estimate, while the partitions' views keep their own
insertion, so the paths between the levels move against their budgets.


6. Not run
==========

No ECO of the top of r19, no port budget check on the r19 pair, and no IR drop of the new top grid in a
sign-off run. The partition's clock budget table in the specification,
section 6.1, was not measured again. ``.ci/run`` passed from a fresh clone
of commit 3fa0a2a with an empty HOME (30 min 29 s on 7 CPUs).
