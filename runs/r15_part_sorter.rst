================================================
r15: partition placement with the bitonic sorter
================================================

``tkr_part`` was synthesized and placed on 3 threads (``make part-place``)
with the bitonic partial sorter of the specification, section 1.2, in place
of the rank sorter that design review finding D1 had put in its stead. The
same target was run on the rank sorter at the same flow commit (ecba8ec) for
comparison. Both runs end at detailed placement with an ideal clock and
estimated parasitics.

The plan's network, with three compare-exchange layers in series in each
cycle, had arrived at 1,380 ps against 833 ps at synthesis. In the new
sorter the third and fifth layers decide in parallel with the layer before
them, so each cycle holds two compares in series. Both stages meet timing
at SS. The worst sorter path runs from the input station through the first
stage::

    Startpoint: g_act[0].data_q[46]$_DFF_P_
    Endpoint: u_sorter.group_entry[30]$_DFF_P_
                 95.5   95.5 ^ g_act[0].data_q[46]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                 50.5  321.1 ^ place5161/Y (BUFx2_ASAP7_75t_L)
                 56.9  601.1 v _21639_/Y (OA21x2_ASAP7_75t_SL)
                 78.1  701.4 ^ place4984/Y (BUFx2_ASAP7_75t_L)
                       786.3   data arrival time
                       824.8   data required time
                        38.5   slack (MET)

Its delays divide as follows: clock to output 95.5 ps, the layer-1 compare
175.1 ps, the layer-1 swap to the pair multiplexers 135.5 ps, the compare of
layers 2 and 3 on the pair entries 138.1 ps, the swap select and its fanout
of 25 loads 157.2 ps, and the two output multiplexers 84.4 ps. The second
stage's worst path has 76.7 ps of slack, with 151.5 ps in the half-cleaner
compare and 154.9 ps in the layer-6 compare on the full key.

The figures of both runs are compared in the following table. The sorter's
cells are its registers, its two clock gates and the combinational cells in
the fan-in of its registers back to the input station.

============================== ================= =================
Figure                         Rank sorter       Bitonic sorter
============================== ================= =================
Sorter stage 1 slack (SS)      +271.8 ps         +38.5 ps
Sorter stage 2 slack (SS)      +231.3 ps         +76.7 ps
Sorter cells, synthesized      2,109             2,651
Sorter cell area, synthesized  275.7 um2         320.8 um2
Sorter cells, placed           2,156             2,571
Sorter cell area, placed       299.5 um2         328.5 um2
Sorter flops                   278               238
Partition cells, synthesized   17,821            17,448
Partition cells, placed        21,344            21,113
Cell area, placed              3,031.2 um2       2,987.6 um2
Setup WNS (SS)                 +46.8 ps          +24.2 ps
Internal WNS (SS)              +97.7 ps          +28.5 ps
Hold WNS (FF, before the tree) +0.1 ps           -11.2 ps
SLVT share                     15.0%             15.9%
Outline                        85.968 x 138.240  85.536 x 137.700
============================== ================= =================

The rest of the partition synthesized about 900 cells smaller in this run
(the list's fan-in by 642, the packing's by 315), although its RTL is
unchanged. ABC maps the whole partition in one pass, so this is mapping
variation and not a property of the sorter. The worst setup path of the
partition is the scan chain end to ``scan_out[0]`` in both runs, and the
next is the readback's ``read_selected`` from ``parity_r``, which lost
69 ps with the new placement. The hold misses are the ring SRAM write data
from the input station (``wdata_in[11]``, 46.8 ps against 58.0 ps), which
hold repair after the clock tree covers.

The outline is derived from the synthesized cell area (``outline.tcl``), so
the smaller netlist gave a smaller partition than the frozen outline of the
specification, section 13. The top was not rebuilt on it. The clock tree,
routing and sign-off of the partition with the bitonic sorter were not run.
