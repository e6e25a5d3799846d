=================================================
r13: top clock gates split by location
=================================================

``tkr_top`` was rebuilt from its placed database of r11 (same synthesis,
floorplan and placement, on the partition's clock-tree views
``build/part/views_early``) through the clock tree and global routing on 8
threads, and routed on 8 threads (``make top-route
PART_VIEWS=/var/cache/tkr-build/part/views_early TOP_CORES=8``, commits
3019f11 and b443917). Figures are the flow's stage reports
(``flow/tkr_top/report_stage.tcl``), SS for setup and FF for hold, in ps,
with estimated parasitics unless sign-off or flat timing is named.

1. Clock gates
==============

The routed top of r11 had 174 clock pins over the 60 ps clock slew limit
at TT, behind its own clock gates, which drive up to 517 registers spread
up to 274 um along the top column. ``clock_trunk.tcl`` now splits them by
location with the partition's ``gate_clone.tcl`` before the trunk sorts the
sinks into spines, so that each copy joins the spine of its place.

A first run split every gate with more than 24 registers into groups of at
most 24 (416 copies added). After its global route the fill entry registers were clocked
280 ps late, and hold missed by 225.7 ps at FF (scratch script on
``4_cts.odb`` with the flow's global route)::

     4   81.0   13.9   23.9  296.9 ^ clkbuf_leaf_2_channel_1_clk/Y (BUFx12_ASAP7_75t_L)
     1    2.6   25.2  280.3  577.2 ^ clk_group_5_017109/Y (BUFx2_ASAP7_75t_L)
     1    1.7   13.3   16.5  593.7 ^ u_fill.u_entry_gate.u_icg_c1/GCLK (ICGx1_ASAP7_75t_R)
                            -225.7   slack (VIOLATED)

The fill entry's and stations' gates hold 140 and 137 registers in boxes of
27 x 9 and 17 x 9 um at the congested north end of the top column. Split,
they became 24 copies there, each with delay buffers of its own, and the
global route took the leaf of ``channel_1`` to them a long way round. The
flow's hold repair then inserted 789 buffers and left -89.1 ps.

A group whose registers fit in ``CLOCK_GATE_COMPACT_SPAN`` (30 um) in both
directions is now split no further, whatever its size. 161 copies were
added, for example::

    gate_clone.tcl: u_gather.u_gather_gate.u_icg split into 15 gates for 373 registers
    gate_clone.tcl: u_merge.g_row\[10\].u_row_gate.u_icg split into 9 gates for 200 registers
    gate_clone.tcl: u_xbar.u_out_gate.u_icg split into 6 gates for 517 registers
    clock_trunk.tcl: 161 clock gate copies added

2. Global route
===============

The second run's global route ended with no overflow, but the incremental
route after the wire repair stopped on GRT-0232. The congestion report
named horizontal edges one track over in the north channel beside fill
station 1 (x = 281.0 um, y = 291.8 to 301.5 um), among the fill buses and
a leaf of ``u_gather``'s clock. M4 now keeps 0.15 back instead of 0.20
(``global_route.tcl``), and the third run passed.

=========================== ========== ========== ==========
Figure                      r11 4_cts  4_cts      5_1_grt
=========================== ========== ========== ==========
Setup WNS                   -3.2       -10.6      -4.0
Setup TNS                   -7.0       -44.0      -7.2
Hold WNS (FF)               +8.4       +7.3       +5.9
Top register mean           623.3      596.2      620.5
Top register spread         90.9       90.3       170.3
Partition clock pins        423-442    393-410    402-418
Cells                       46,787     46,867     47,696
Cell area um2               6,221.6    6,286.7    6,380.0
=========================== ========== ========== ==========

The repair at global route inserted 646 hold buffers (r11: 348). The
register spread doubles from the tree to the global route,
as in r11, read with the global routes' parasitics on the clock nets.

3. Detailed route
=================

The first detailed route on 8 threads left 21,524, 4,853 and 3,876
violations after its first three passes (r11: 21,770, 4,469 and 3,781) and
was killed by the kernel at 21.2 GB in its fourth pass, after 1 h 49 min,
while the partition's ECO (12.6 GB) and the partition's sign-off run were
running beside it on the 48 GB machine. It was started again alone beside
the top's sign-off run of r11, with its out-of-memory score raised so that
the router, not the sign-off run, would be the one stopped.

The second run repeated the first one's passes exactly (8 threads) and went
on past them: 21,524, 4,853, 3,876, 224, 28 and 5, then 5 after every
further pass up to the 38th, then 1 and 0 after the 39th and 40th
(``5_2_route.log``: 2 h 13 min, 22.4 GB at its peak). The reroute stage
(``route_fix.tcl``) then found no marker to check again.

The flow's final report of the routed top, still on the partition's
clock-tree views (``6_final_summary.txt``, extracted)::

    setup WNS slow                     -7.2 ps
    setup TNS slow                    -19.4 ps
    hold WNS fast                     -40.1 ps
    hold TNS fast                    -957.2 ps
    register spread slow              219.1 ps
    partition tree slow               262.4 ps
    cells                             47696

4. Open and unchecked
=====================

* The ECO, the GDS with the routed partition and the sign-off run of this
  routed database are recorded in r14.
* The global route's repair inserted 646 hold buffers, against 348 in r11,
  and which of the copies' paths need them has not been looked into.
