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

::

    M6              756289        ...   (0.20, failed run)
    Total          5642183       1485276           26.32%             0 /  0 /  0
