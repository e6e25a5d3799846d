===================================================
r17: partition closure run, stopped at global route
===================================================

``tkr_part`` was built again from synthesis with the bitonic sorter (r15)
and the changes below, to close its clock, slew and port misses of r12
(``taskset -c 8-13 make part-final NUM_CORES=6 PART_ECO=0``, commits
e878e56 to ec90e42, and three variants in scratch builds on 2 or 3
threads). No variant reached detailed routing. Figures are the flow's,
SS for setup and FF for hold, in ps.

1. Changes
==========

- The bitonic partial sorter of r15 and the outline held at the frozen
  85.968 x 138.240 um (``PART_FROZEN_OUTLINE``), since the smaller netlist
  gave 85.536 x 137.700 um.
- ``u_readback`` finds the zero mask for both token parities and then
  selects one, so that ``parity_r`` drives about 10 pins instead of about 150
  (r12: five buffers in a row, -25.2 ps). The new logic was proved equal to
  the old with Yosys ``equiv_induct``.
- The list outputs ``cand_out_*`` are closed against 21 fF, the load of the
  top's merge in r13 (20.6 fF), instead of 3 fF.
- Clock: gate copies span at most 30 um and tree clusters at most 30 um;
  early register groups are brought to the latest one by delay buffers in
  front of their gate or leaf buffer (``flow/common/clock_groups.tcl``).
- Scan inputs get a port buffer when the chains are stitched; repairs work
  to 80% of the slew limit; no gate cloning; the router stops after 20
  passes and leaves its last markers to ``route_fix.tcl``.

2. Clock tree
=============

A scratch build of the same netlist measured the registers' clock
arrivals after the tree (SS, placement estimate, the clock study's own
script)::

                          r12 tree   delay buffers off   delay buffers on
    register spread          98.1          106.7               38.3
    mean insertion          307.8          290.6              337.0
    setup WNS               +22.7              -               +62.5

The delay buffers numbered 519 to 670 BUFx2 cells, about 2% of the cell
area. ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and did
nothing.

3. List output registers and global routing
===========================================

The list output registers were held beside their east pins through global
placement and kept in a strip along the east edge. Placed, setup went from
+45.3 to +91.1 ps. Global routing then overflowed every time at the weight
SRAMs' north-east corner, where the SRAMs' read data turns north in the
10 um east channel, and where the strip's input nets cross the SRAM band:

==================================== ============================== ==========
Variant                              Global route                   Iterations
==================================== ============================== ==========
strip beside the pins (76.5-93.9 um) 20 overflows, failed           204
strip above the SRAMs (87.7-102.7)   still overflowing, stopped     135
strip 6 um higher (92.2-107.2)       still overflowing, stopped     58
held only, no region                 still overflowing, stopped     44
no list output placement (H)         0, then GRT-0232 (section 4)   15
==================================== ============================== ==========

The held registers were first stacked on one spot, and the placer's
buffering stopped on RSZ-2008 (wire step options empty); they are now
spread in pin order. The list output placement has been taken out again
(commit 671e1a9).

4. Variant H
============

Without the list output placement the tree reached a register spread of
46.6 ps (mean 309.0 ps) and setup +0.4 ps after the repair at global
route. The repair then found 710 hold misses at FF, worst -113.9 ps at
``act_valid_q[1]``, whose clock arrives at 301.5 ps after the tree, near
the mean. It inserted about 470 hold buffers, and the incremental global
route stopped on::

    [WARNING GRT-0704] Try reduce the layer adjustment from 12% to 8%
    [ERROR GRT-0232] Routing congestion too high.

The input delays of the partition are measured from one register chosen
as the mean clock arrival when the SDC is read after the tree
(``u_list.entry_value[114]`` here). A scratch session on the same
``4_cts.odb`` and ``4_cts.sdc``, with the flow's layer settings and a
global route of five iterations, reads this path as met at FF::

     174.1   reference register's clock (u_list.entry_value[114], behind
             two clock delay buffers and its gate)
     261.3   data arrival at act_valid_q[1]/D
     213.7   act_valid_q[1]/CLK
      34.5   slack (MET)

At SS the same session reads +96.6 ps. The flow's -113.9 ps on the same endpoint therefore does not come from the
tree or the global route alone. What the flow's stage differs in (its setup
repair before the hold repair, or the full congestion iterations) was not
found before the session ended, and is the first thing to read in the next
run.

5. Not run
==========

No detailed route, final views or sign-off run of this partition exists.
The top's runs of this session use the r12 views.
