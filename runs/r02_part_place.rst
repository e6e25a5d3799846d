=================================================
r02: partition placement and clock tree
=================================================

``tkr_part`` (SURVIVORS = 4) was taken through detailed placement and clock
tree synthesis on 8 threads (``make part-cts``). The outline is 94.176 x
125.820 um, derived in the floorplan log from the synthesized cell area, the
area of the scan swap and the four SRAMs at 53% utilization.

A first placement on earlier RTL read -68.3 ps with 3,997 failing endpoints,
almost all of them port paths. The port budgets were then rederived from one
partition hop (360 ps in the sender, 100 ps in the channel, 400 ps in the
receiver), and the next placement met timing with an ideal clock.

The placed and clock-tree figures are compared in the following table.

======================= =============== ===============
Figure                  3_place         4_cts
======================= =============== ===============
Cells                   21,528          25,186
Cell area               3,042 um2       3,402 um2
Utilization             55.6%           58.7%
SLVT share              18.8%           16.5%
Setup WNS (SS)          +53.9 ps        +0.3 ps
Hold WNS (FF)           -1.3 ps         +6.5 ps
Internal WNS            +161.4 ps       +117.9 ps
======================= =============== ===============

After the tree the worst path runs from a channel-edge input into a clock
gate enable, whose gated clock arrives about 160 ps before the flops::

    Startpoint: fill_valid (input port clocked by clk)
    Endpoint: u_fill_gate.u_icg (rising clock gating-check end-point clocked by clk)
                          316.6  316.6   clock network delay (propagated)
                          600.0  916.6 ^ input external delay
                          156.7 1045.6   clock network delay (propagated)
                          -66.9  951.7   library setup time
                                   0.3   slack (MET)

``fill_valid``, ``rd_valid``, ``sel_valid`` and ``act_in_valid`` each feed a
clock-gate enable with no station register in between. They meet timing with
less than 1 ps to spare, which is not enough for routing. The next fix is to
register these valids before the gates or to gate the stations one cycle
later.

Hold after the tree is +6.5 ps at FF with 2,779 hold buffers, against the
8 ps hold uncertainty already inside the figure. Routing, extraction, the
abstract views and sign-off timing have not been run.

.. image:: ../doc/img/tkr_part_cts.png
   :width: 400
