=================================================
r05: partition outline, routing and views
=================================================

``tkr_part`` (SURVIVORS = 4, channel-edge stations loaded every cycle) was
rebuilt from synthesis and taken to GDS on 8 threads (``make part-views``):
synthesis, floorplan, placement, clock tree, global route, detailed route,
the final extraction, one ECO round on the routed database (``part-eco``) and
the abstract and timing views. Synthesis gave 17,821 cells and 2,473.9 um2
with 4,106 flops and 29 clock gates.

1. Outline
==========

The outline is derived in the floorplan log (``flow/tkr_part/outline.tcl``)
so that the die of eight copies comes out at 1.4 : 1. The die width is the
west strip (10 um), four partition widths, three column channels of 10 um,
the top column of the top floorplan (43.4 um at about 30,000 top cells) and
0.2 um for the 192 nm grid. The height is the south strip (4 um), two
partition heights and the middle and north channels of 12 um. The floorplan
log gives the following lines::

    standard cells      17821     2473.9 um2
    scan swap            4106      299.3 um2 more
    macros                        3370.8 um2
    core area            6144.0 / 0.53 =  11592.4 um2
    die 1.4 : 1        4 w + 83.6 = 1.4 (2 h + 28), w h = A: w = 84.70 um
    SRAM row           50.16 + 3 x 10.0 + 1 = 81.16 um least width
    die                85.968 x 138.240 um
    core               85.104 x 137.160 um, utilization 52.6 %
    die of eight       427.5 x 304.5 um, 1.404 : 1

The four SRAMs still stand along the south edge in the planned order (ring
pair west, weight pair R0 and MY toward the east), so the width of 84.7 um
leaves three pin-facing channels of 11.31 um in place of the earlier 14 um.
A channel must hold the hold buffers of the SRAM inputs (about five an input,
2 um of row beside each pin) and the 2 um keep-out, for which 10 um is the
least width that the flow accepts.

2. Global route
===============

The first global route did not converge. The router disabled the clock
nets' non-default rules one at a time and restarted its 30 congestion
iterations each time, so the run was stopped. A run of the same database
with ``-allow_congestion`` gave the following table::

    M2              208248        103356           49.63%             2 /  1 / 414
    M4              222883        110700           49.67%             4 /  2 / 832
    M5              249707         80701           32.32%             1 /  4 / 816
    M6              190422        107468           56.44%             3 /  1 / 1848
    Total          1163270        566987           48.74%            11 / 12 / 4403

Almost all of the overflow lay over the weight banks and in the east
channel. The side-edge pins were spread evenly over the full height, so
about 1,100 of the 1,812 edge positions stood beside the banks, each one a
wire across the partition. The SRAMs block M1 to M4, which leaves only M6 to
carry them there. The edge positions beside the banks (below 88.16 um) were
therefore thinned to 55% of the M6 tracks, 749 positions below and 1,063
above (``PART_SRAM_BAND_SHARE`` in ``pins.tcl``). The pins of neighbouring
copies still stand at the same height.

With the new pins the overflow fell to 8, all on M3 and M5 in the east
channel where bank 1's read data turns north. A vertical reserve of 0.16 on
M3 and M5 left 2 there and 0.12 left none (``fastroute.tcl``, set again in
``PRE_GLOBAL_ROUTE_TCL`` because the floorplan stores the platform's
reserves in the database). Detailed routing then ended with no violation
(14,210 after the first pass, 130 after the fourth).

3. Timing
=========

The global route repairs added 1,459 hold buffers to the 3,318 of the clock
tree stage. The worst hold endpoints there, as after extraction, were the
hops from ``u_pack.g_stage[3]`` to ``u_pack.g_stage[4]``, whose gated clock
arrives 100 to 130 ps after the stage before it. After extraction one output path and 14 hold endpoints
missed::

    fp4_out_scale[12] (output)            707.11  717.80  -10.69 (VIOLATED)
    u_pack.g_stage[4].lane_q[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  306.53  291.16  -15.37 (VIOLATED)

The ECO script (``eco.tcl``) reads the extracted parasitics at both
corners, replaces the slowest driver on each failing setup path by the next
stronger cell, and puts a chain of ``BUFx2_ASAP7_75t_R`` in front of each
endpoint under 5 ps of hold at FF, one buffer for each 10 ps missing. It
then legalizes the new cells with every other cell locked, reroutes the 122
nets that changed, refills and writes its own flow variant, whose final
report extracts it afresh. One inverter (``INVx1`` to ``INVx2``) and 61 hold
buffers were added.

A first version of the ECO also ran ``repair_design`` on the 65 nets over
the 250 ps slew limit and let every cell move during legalization. It
rerouted 389 nets and three ``fp4_out`` paths then read -100.7, -54.8 and
-36.5 ps, so that step was left out. The slew misses stay open. A second
version started the incremental global route only after the edits, so 13
of the new nets got no route guide and stayed open while the router reported
no violation (sign-off's routing and lvs checks found them). The script now
starts the incremental route before the first edit and stops when a net is
left unrouted.

The figures of each stage are compared in the following table. Slacks are
the flow's own, with estimated parasitics up to global route and the
extracted SPEF at each corner after it.

======================= ========== ========== ========== ========== ==========
Figure                  r02 4_cts  4_cts      5_1_grt    6_final    ECO
======================= ========== ========== ========== ========== ==========
Die (um)                94.2x125.8 86.0x138.2 86.0x138.2 86.0x138.2 86.0x138.2
Cells                   25,186     25,509     27,448     27,448     27,509
Cell area (um2)         3,402      3,431      3,602      3,602      3,606
Utilization             58.7%      58.8%      60.3%      60.3%      60.4%
SLVT share              16.5%      12.9%      12.0%      12.0%      12.0%
Setup WNS at SS (ps)    +0.3       +19.9      +15.2      -10.7      +5.7
Setup TNS at SS (ps)    0          0          0          -10.7      0
Hold WNS at FF (ps)     +6.5       +7.2       -12.7      -15.4      +5.0
GRT overflow            n/a        n/a        0          n/a        n/a
Router violations       n/a        n/a        n/a        0          0
======================= ========== ========== ========== ========== ==========

The hold figure includes the 8 ps hold uncertainty, and the ECO leaves 5 ps
above it for flat timing. Detailed placement (``3_place``) of this outline read
-12.6 ps setup at SS with an ideal clock, within the 44 ps allowed there.

4. Views
========

``make part-views`` writes ``tkr_part.lef`` (pins on the M4 and M6 tracks,
obstruction over M1 to M6, supply pins on M6), ``tkr_part.gds``,
``tkr_part.v``, ``tkr_part_slow.spef`` and ``tkr_part_fast.spef`` (one
extraction, since ASAP7 has one set of rules) and the Liberty views
``tkr_part_slow.lib``, ``tkr_part_typ.lib`` and ``tkr_part_fast.lib``. Each
Liberty view is written in its own session with only its corner loaded,
from the SDC read with ``PART_CLOCK_DRIVER = 0``. ``make part-views-early``
writes the same names from ``4_cts`` with estimated parasitics, and
``make part-views-floorplan`` from the floorplan with an ideal clock.

5. Sign-off
===========

The whole run (``signoff run signoff/tkr_part.toml``, modes func and shift
at SS, TT and FF, DRC included) was made on the repaired database. Its
figures are setup +7.1 ps at SS and hold +5.0 ps at FF, 327,840 um of signal
wire, 60.4% utilization and 48.4 mW. The verdict of each check is given in
the following table.

============ ======= ===================================================
Check        Verdict Figure or reason
============ ======= ===================================================
lock         PASS
design       PASS
bench        PASS    15 runs through the top, 64 channels a cycle
coverage     PASS
mutants      PASS
gatesim      PASS    24 runs on both netlists
size         PASS    17,821 synthesized cells
equiv        pass    scan_en = 0, scan outputs not compared
rtl          pass
structure    pass
crossings    pass
placement    pass    27,509 cells
macros       pass
grid         pass
antenna      pass    the kit has no antenna rules
routing      pass    no router marker, no open or short
lvs          pass    traced from the GDS (no ASAP7 deck)
parasitics   pass
power        pass    48.4 mW
corners      pass
slack        pass    setup +7.1 ps, hold +5.0 ps, both modes
constrained  PASS
sdc          PASS
exceptions   PASS
drc          pass    no marker beyond the 16,509 of stock-block rules
electrical   OPEN    116 pins over the 250 ps slew limit at SS
clocks       OPEN    port skew 77.1 ps (limit 44.4), clock slew 211 ps
ir           OPEN    VSS 3.75% (limit 1.0%)
record       ERROR   no row in runs/signoff.csv yet
============ ======= ===================================================

A lower-case pass means that every item of the check passed and that only
its row in ``signoff/pending`` failed, because nothing is left under it.

6. Open and unchecked
=====================

The following misses are left open, each with its cause.

* Slew. 116 pins at SS pass the 250 ps limit (worst 444 ps at
  ``wire9864/A``, 425 ps at the edge buffer ``output3428/A``). They are long
  nets from the ``fp4_out`` and ``cand_out`` stations to the east edge
  buffers, and from the fill registers to bank 0. Repairing them on the
  routed database cost up to 100 ps of setup (section 3), so the stations
  must be placed nearer their pins before routing.
* Clocks. The four ``act_valid_q`` registers are clocked 77 ps after the
  mean port-register arrival at SS (limit 44.4 ps), and 31 of 4,106 clock
  pins see up to 211 ps of slew at TT (limit 60 ps). The slow leaves are
  ``clkbuf_leaf_92_clk_regs``, on which ``clock_repair.tcl`` hung all four
  clock pins of the ring pair, and the gated branches of
  ``u_pack.g_stage[4]`` and ``u_pack.g_stage[5]``. The same gated branches arrive 100 to 130 ps after
  ``g_stage[3]`` and cost most of the 4,838 hold buffers.
* Static drop. VSS drops 3.75% (23.6 mV) at 16.5, 37.8 um, at
  ``clkbuf_leaf_92_clk_regs`` just above the ring pair (limit 1.0%). VDD is
  within 1%. The cause has not been traced further than the loaded clock
  leaf in that spot.

Not run or not checked: flat timing with the top, the scan shift
simulation, and ``signoff run --early`` on the new placement. The outline
takes the top column as 43.4 um from the top floorplan at about 30,000 top
cells, and moves if that width changes. The floorplan script's keep-out and
utilization rules for the partition read ``MACRO_PLACE_HALO``, which the
partition flow does not set (it uses ``MACRO_ROWS_HALO_X`` and ``_Y``), so
only its settings, macro, pin, layer and scan rules were run, and passed.

.. image:: ../doc/img/tkr_part_route_r05.png
   :width: 400
