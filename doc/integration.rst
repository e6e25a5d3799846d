==============================
Tirano-TKR integration notes
==============================

Tirano-TKR is a hard block of 434.688 x 304.320 um in ASAP7, placed once in
each matrix-engine tile. Activations enter on its west edge, weight rows on
its north edge, and the FP4 stream, the side tile and the gathered weight
rows leave on its east edge toward the matrix engine. The block has one
clock, one asynchronous reset, one supply pair and 18 scan chains. What each
port carries is specified in *Tirano-TKR interface*, and the design in
*Tirano-TKR specification*.

The figures below come from the routed top of run r16, assembled with the
routed partition of run r12, which are the databases that the hand-off
views are written from. Neither level is signed off, and section 9 lists
every open item with its figure. Setup is given at SS (0.63 V, 100 C) and
hold at FF.


1 Outline and pins
==================

1.1 Die
-------

The die is a rectangle of 434.688 x 304.320 um (132,284 um2, 1.428:1) with
its origin at the lower left corner and its long side west to east (run
r16, unchanged since r11). It holds the eight partitions in two rows and a
top column of 50.736 um along the east edge, as given in *Tirano-TKR
specification*, section 5.1. The block routes signals on M1 to M7, and M8
and M9 carry only its supply grid (section 2).

1.2 Pins by edge
----------------

Every signal pin is a rectangle at the die edge, 0.4 um deep, 0.024 um wide
on M4 and M5 and 0.032 um wide on M6. The pins of each edge are given in the
following table, as queried from the r16 database by ``make handoff``. The
west row was read from the floorplan of r21, which moved those pins.

====== ===== ================= ===================== ===================================================
Edge   Pins  Layers            Span (um)             Ports
====== ===== ================= ===================== ===================================================
West   1,027 631 M4, 396 M6    y 5.052 to 243.948    ``act_*``
North  142   M5                x 190.188 to 203.724  ``wfill_*``
East   1,294 647 M4, 647 M6    y 4.140 to 292.304    ``fp4_*``, ``side_*``, ``row_*``
South  116   M5                x 4.332 to 413.100    ``reg_*``, ``scan_*``, ``clk``, ``rst_n``, ``test_mode``
====== ===== ================= ===================== ===================================================

``act_data[128p+j]`` keeps the order and layer of the column-0 pin that
takes it, with the heights of each row's 512 pins spread to 1.5 times their
range from 1 um above the row's foot, because each pin feeds a west station
flop in the strip beside the row. ``act_valid``, ``act_first`` and
``act_ready`` stand together at y = 148.044 to 148.428 um, at the west end
of the middle channel.
The north pins are centred on the channel between columns 1 and 2, in the
order ``wfill_valid``, ``wfill_ready``, ``wfill_addr[0]`` to ``[11]`` and
``wfill_data[0]`` to ``[127]``. On the south edge the chains of column c
stand in the channel west of that column, ``test_mode``, ``rst_n``, ``clk``
and ``scan_en`` at x = 194.892 to 196.044 um, and the register port and the
top's chains 16 and 17 under the register block at x = 405.516 to
413.100 um. ``tkr_top_pins.csv`` of the hand-off gives every pin with its
layer and centre.


2 Power
=======

2.1 Grid
--------

The block has one supply pair, VDD and VSS, at 0.63 V at SS. Each rail has
one pin, which is its M9 grid. The straps of the upper layers are given in
the following table (``flow/tkr_top/setup.tcl``, counted in the r16
database). VDD and VSS alternate, so each rail has one strap per pitch.

====== ============ =========== ========== ================= =================== ==================
Layer  Direction    Width (um)  Pitch (um) Straps per rail   VDD centres (um)    VSS centres (um)
====== ============ =========== ========== ================= =================== ==================
M7     vertical     0.544       10.8       40                x = 2.880 + 10.8n   x = 2.080 + 10.8n
M8     horizontal   1.6         8.0        38                y = 7.08 + 8n       y = 3.08 + 8n
M9     vertical     1.6         8.0        54                x = 7.08 + 8n       x = 3.08 + 8n
====== ============ =========== ========== ================= =================== ==================

M7 lands on the partitions' M6 supply pins and on the top's M6 straps.
Below it the partitions have M1 and M2 rails and M5 and M6 straps, and the
grid is described in *Tirano-TKR specification*, section 9.

2.2 Bumps
---------

Supply enters at bump sites on a 40 um pitch for each rail, with VSS offset
from VDD by half a pitch in y. Both rails therefore have a column of sites
16 um from the west edge, beside the west station's 1,024 flops, where VSS
read 2.21% with the sites also offset in x (r21). Each site is a 16 um pad
over the two M9 straps of its rail that lie under it, and sign-off takes it
as an ideal source at four points along each of those straps. The sites are
given in the following table (``flow/tkr_top/bumps.py`` on the top grid of
the locked die, 616 source points per rail in the sign-off configuration of
the top).

====== ============================= ======================== =======
Rail   Pad centres (um)              Range                    Sites
====== ============================= ======================== =======
VDD    (16 + 40i, 16 + 40j)          i = 0 to 10, j = 0 to 6  77
VSS    (16 + 40i, 36 + 40j)          i = 0 to 10, j = 0 to 6  77
====== ============================= ======================== =======

The chip's bumps must provide these 77 sites per rail, because the drop of
section 2.3 was computed with them.

2.3 Static drop and power
-------------------------

The static drop limit of 3% per rail at SS is shared between the levels,
because their drops add. The shares and the measured drops are given in the
following table, with the SRAMs taken at 6 mW for each ``fakeram_256x128``
and 3 mW for each ``fakeregfile_128x64``.

============ ======= =========== ==================================== =========
Level        Share   Drop (mV)   Measured, VDD and VSS                Run
============ ======= =========== ==================================== =========
``tkr_part`` 1.0%    6.3         0.44% (2.77 mV), 0.40% (2.52 mV)     r12
``tkr_top``  2.0%    12.6        3.07% (19.3 mV), 3.09% (19.5 mV)     r16
Sum          3.0%    18.9        3.51%, 3.49%                         r16, r12
============ ======= =========== ==================================== =========

The top of r16 exceeds its share on both rails, so the sum exceeds the
limit (section 9). On the workload run at SS each partition draws 49.7 mW
(r12) and the top's own cells 10.1 mW (r16), 407.5 mW for the block (r16).
These figures rest on the SRAMs' typical-only views and are estimates.


3 Clock
=======

``clk`` enters on the south edge and is the only clock, at 1.125 GHz
(888.889 ps) in mode func and 200 MHz (5 ns) in mode shift. Every port
budget of section 6 counts from the mean clock arrival at the block's
registers, not from the ``clk`` pin. The chip's clock tree must therefore
deliver ``clk`` early by the block's insertion delay, so that the mean
arrival inside the block lines up with the clock of the matrix engine and
the other neighbours. With the r16 tree, ``clk`` must arrive 570.7 ps at SS
(425.5 ps at TT, 343.4 ps at FF) before the mean clock edge of the
neighbours' registers. The clock figures are given in the following table.
The row marked as being redesigned follows the clock budget of *Tirano-TKR
specification*, section 6.1 (Clock budget), and will change with the top's
clock tree.

============================================== ================================ ==============
Figure                                         Value                            Run
============================================== ================================ ==============
Setup and hold uncertainty closed with         27 ps and 8 ps                   SDC
Derates (OCV), cells and nets                  5% early and late, 10% on SRAMs  SDC
**Clock budget at clk (being redesigned)**     **insertion 570.7 ps at SS to    **r16**
                                               the top's registers**
Insertion to the top's registers, TT and FF    425.5 ps and 343.4 ps            r16
Spread of the top's registers at SS            147.0 ps                         r16
Port register furthest from the mean at SS     110.8 ps                         r16
Arrival at the partitions' ``clk`` pins        352.1 to 381.8 ps SS,            r16
                                               208.8 to 237.9 ps FF
Partition registers after its ``clk`` pin      310.6 ps SS, 226.7 ps TT,        r12
                                               180.8 ps FF
Spread of a partition's registers at SS        104.2 ps                         r12
Skew across the hierarchy, limit 100 ps        248.5 ps at SS, 172.6 ps at FF   r16 with r12
Clock pin slew at TT, limit 60 ps              248.9 ps on 154 of 7,343 pins    r16
============================================== ================================ ==============

The insertion and spread figures are those of the sign-off runs, the
arrivals at the partitions' pins come from the flow's final report, and the
skew across the hierarchy is the project's flat check on both levels. The
resolved SDC of the hand-off names the register nearest the mean as the
reference of every port delay, so a timing run on the hand-off views needs
no separate latency setting.


4 Reset
=======

``rst_n`` is asynchronous and active low, and ``clk`` must run while it is
low. Its minimum low time is 4 cycles of ``clk``. The block times the wire
from the pin to the first synchronizer stage within one period
(888.889 ps) and makes no hold check on it. ``fp4_flush`` on the east edge
is high exactly while the internal reset is asserted. It is ``rst_n``
inverted and delayed by four rising edges of ``clk``, or two with
``test_mode`` = 1.

A reset can lose a token whose side tile and rows have already left. On
``fp4_flush`` the matrix engine must therefore apply the receiver rule of
*Tirano-TKR interface*, section 7, which gives what it drops and how it pairs
row sets with side tiles afterwards. Weight rows survive a reset. The block
comes out of reset stopped in run mode with k = 16 and LENGTH = 4096, and
``act_ready`` rises only after a START. The reset structure is described in
*Tirano-TKR specification*, section 7.


5 Scan
======

The block has full scan in 18 chains. The tester sets ``test_mode`` = 1,
which bypasses the reset synchronizer, holds ``rst_n`` static, and shifts
with ``scan_en`` = 1 at 200 MHz. ``scan_en`` = 0 captures through the
functional enables of the clock gates. The SRAMs are not on the chains. The
chains are given in the following table.

=========== =========================================== ======================== ========== ========= ===
Chain       Ports                                       Level                    Flops      Inverting Run
=========== =========================================== ======================== ========== ========= ===
2p and 2p+1 ``scan_in[2p+1:2p]``, ``scan_out[2p+1:2p]`` ``u_part_p``, p = 0 to 7 2,033 each yes       r20
16          ``scan_in[16]``, ``scan_out[16]``           top                      4,183      yes       r21
17          ``scan_in[17]``, ``scan_out[17]``           top                      4,183      yes       r21
=========== =========================================== ======================== ========== ========= ===

Each flop is an ``SDFHx1`` with only an inverted output and no chain holds an
inverter, so a chain with an odd number of flops inverts from ``scan_in`` to
``scan_out``. The flow stitches each chain by location after global
placement, and writes the order of its flops from ``scan_in`` to
``scan_out`` to ``scan_chains.txt`` in the results folder of each level.
The top's chains of r21 hold the west station's 1,024 flops as well. The
longest chain shifts in 20.9 us at 5 ns. The scan shift simulation passed
through all 18 chains on the partition netlist of r21 (after its ECOs) with
the top's netlist of r21 at global route (``make check-scan-shift``, 341 s),
and before that on the routed netlists of r11 and r12.


6 Timing budgets and loads
==========================

The block is constrained by the external delays and loads of the
following table (``constraints/tkr_top.sdc``). Delays count from the mean
clock arrival at the block's registers (section 3). A maximum delay is the
part of the period spent outside the block, and a minimum delay of 0 ps
means that the outside path must meet hold on its own. The constraints
drive every input with a ``BUFx4_ASAP7_75t_R``.

===== =============================================== ================================ ======== ======== =====
Edge  Inputs                                          Outputs                          Max (ps) Min (ps) Load
===== =============================================== ================================ ======== ======== =====
West  ``act_valid``, ``act_first``, ``act_data``      ``act_ready``                    355      0        3 fF
North ``wfill_valid``, ``wfill_addr``, ``wfill_data`` ``wfill_ready``                  400      0        10 fF
East  none                                            ``fp4_*``, ``side_*``, ``row_*`` 445      0        15 fF
South ``reg_req``, ``reg_write``, ``reg_addr``,       ``reg_ack``, ``reg_error``,      490      0        10 fF
      ``reg_wdata``, ``scan_en``, ``scan_in``         ``reg_rdata``, ``scan_out``
===== =============================================== ================================ ======== ======== =====

On the east edge the constraints require an output to reach its pin at
most 416.9 ps after the block's mean register edge at SS (888.889 ps less
445 ps and the 27 ps of setup uncertainty). The matrix engine then has
445 ps for the channel wire, its own path to the first register, its setup
and the skew between the two blocks' clocks. In mode func ``scan_en`` and
``test_mode`` are held at 0, ``scan_in`` is out of timing and ``scan_out``
has five cycles. In mode shift the period is 5 ns and ``test_mode`` is 1.
``rst_n`` is bounded as in section 4, and ``test_mode`` is static. The reason for each
exception stands beside it in ``constraints/tkr_top.sdc``.


7 East-edge pin order
=====================

The east pins are placed south to north in the order of
``flow/tkr_top/east_pins.csv``, written by ``flow/tkr_top/pin_order.py``.
The hand-off table ``tkr_top_east_pins.csv`` gives for every east pin its
order, name, group, layer and centre as queried from the final database,
and ``make handoff`` fails when that order differs from the order table or
when the east ports differ from those of *Tirano-TKR interface*,
section 1.3. The pins stand at x = 434.488 um (centre), about 0.223 um
apart, on M4 at even order numbers and on M6 at odd ones. The groups follow
each other as given in the following table, and within a group bits go in
ascending order.

======== ====================== ================================================================
Order    Group                  Pins
======== ====================== ================================================================
0        fp4 partition 0 to 3   per partition p: ``fp4_scale[8p]`` to ``[8p+7]``, then
                                ``fp4_data[32p]`` to ``[32p+31]``
160      fp4 control            ``fp4_valid``, ``fp4_last``, ``fp4_flush``
163      row control            ``row_valid[0]`` to ``[3]``, ``row_last``
168      row lane 0 to 3        per lane l: ``row_data[128l]`` to ``[128l+127]``
680      side control           ``side_valid``, ``side_count[0]`` to ``[4]``
686      side slot 0 to 15      per slot j: ``side_value[16j]`` to ``[16j+15]``, then
                                ``side_index[12j]`` to ``[12j+11]``
1134     fp4 partition 4 to 7   as partitions 0 to 3
======== ====================== ================================================================

The FP4 data of the south row therefore enters the matrix engine at the
south end and that of the north row at the north end, with the rows and the
side tile between them. Order 1293 is ``fp4_data[255]`` at y = 292.304 um.


8 Hand-off views
================

``make handoff`` writes every view into ``build/handoff/`` by script from
the final databases, with no file edited by hand. By default it reads the
top's results folder that the sign-off configuration of the top reads
(``build/top/results/asap7/tkr_top/base_eco``) and the partition views that
the top's GDS takes (``TOP_ECO_VIEWS``). The views of this document were
built from the r16 top and the r12 partition views with the following
command, in 1 min 57 s on one CPU::

    taskset -c 8 make handoff HANDOFF_TOP_RESULTS=/work/main/build/top/results/asap7/tkr_top/base \
        HANDOFF_PART_VIEWS=/var/cache/tkr-build/part/views_r12 HANDOFF_TOP_RUN=r16 HANDOFF_PART_RUN=r12 \
        HANDOFF_DIR=/var/cache/tkr-scratch/handoff_r16 HANDOFF_LOGS=/var/cache/tkr-scratch/handoff_r16_logs

A missing source fails the target, and ``make handoff-bad`` shows each of its
checks failing on a bad input. The views are listed in the following table,
with their sizes from that build.

================================= ============ ===============================================================
File                              Size         Content
================================= ============ ===============================================================
``tkr_top/tkr_top.gds``           132.7 MB     The routed top with the eight partitions merged in, the file
                                               that the top's DRC and LVS judge
``tkr_top/tkr_top_flat.v``        9.7 MB       ``tkr_top`` and ``tkr_part`` (once) in one file, without supply
                                               pins, as flat timing and the scan shift read them
``tkr_part/tkr_part.lef``         0.55 MB      Partition abstract
``tkr_part/tkr_part_*.lib``       2.8 MB each  Partition timing at SS, TT and FF (slow, typ, fast)
``tkr_top/tkr_top_*.spef``        102.1 MB     Top parasitics, slow and fast (one file each)
``tkr_part/tkr_part_*.spef``      58.4 MB      Partition parasitics, slow and fast (one file each)
``tkr_top/tkr_top_func.sdc``      1.1 MB       Top constraints of mode func, resolved at SS
``tkr_top/tkr_top_shift.sdc``     1.1 MB       Top constraints of mode shift, resolved at SS
``tkr_part/tkr_part_func.sdc``    1.4 MB       Partition constraints of mode func, resolved at SS
``tkr_part/tkr_part_shift.sdc``   1.4 MB       Partition constraints of mode shift, resolved at SS
``tkr_part/tkr_part_budgets.sdc`` 1.1 MB       Partition port budgets at SS
``tkr_part/tkr_part_budgets.csv`` 0.26 MB      The same, with each port's edge and layer
``tkr_top/tkr_top_pins.csv``      0.11 MB      Every signal pin of the top with edge, layer and centre
``tkr_top/tkr_top_east_pins.csv`` 0.06 MB      East-edge order of section 7
``manifest.csv``                               Size, sha256, source, run and commit of every file
================================= ============ ===============================================================

The target checks that the GDS holds eight R0 copies of ``tkr_part``, each
with exactly the shapes of the partition's own GDS and the outline of its
LEF, and that every master of the flat netlist is a module of that file or
an ASAP7 or SRAM cell. The LEF and Liberty are those of the partition views
that the top's GDS and its sign-off run took (r12), and the r16 top was
routed on the same LEF. Each Liberty view is written with input slews in
place of the constraints' driving cells (10 ps for hold and 100 ps for setup
on data inputs, 40 ps on ``clk``), and each data input carries a
``max_transition`` of 100 ps, the slew at which its setup arcs hold. Slow and fast parasitics are one extraction, because
ASAP7 has one set of extraction rules. The SDC of each mode is written by OpenSTA
after the constraints are read with the level's slow parasitics and the
tree propagated, so the port delays name a register clock pin as their
reference and the files need nothing of the sign-off installation.

The partition's budgets, counted from its own mean clock arrival (310.6 ps
at SS, r12), are given in the following table by group.

============================= ====== ========== ========== ========
Ports                         Pins   Max (ps)   Min (ps)   Load
============================= ====== ========== ========== ========
West inputs (``*_in_*``)      1,488  460        15
East outputs (``*_out_*``)    1,683  500        -7         3 fF
North inputs                  173    600        15
``scan_out``                  2      600        -7         10 fF
============================= ====== ========== ========== ========

The top of r13 had an unclocked ``fp4_last`` register, and the top of r16
does not.


9 Open items
============

The items that are still open at sign-off are given in the following table,
each with its figure and the run that measured it. Until every level passes,
the block is not signed off.

================================ =================================================================== ===========
Item                             Figure                                                              Run
================================ =================================================================== ===========
Top setup and hold               Setup -41.5 ps at SS (103 endpoints, ``u_part_3/cand_out_valid[0]`` r16
                                 to ``u_merge.u_head_gate.u_icg/ENA``), hold -21.5 ps at FF (332
                                 endpoints, ``u_fill.fill_data[18]`` to ``u_part_4``), shift hold
                                 -7.6 ps at SS, hold -4.1 ps at TT in func and -8.0 ps in shift
Top clocks and electrical        Clock pin slew 248.9 ps at TT (limit 60) on 154 of 7,343 pins; 53   r16
                                 pins over the 320 ps slew limit at SS, worst 391.9 ps, and 1 at TT
                                 (320.5 ps)
Top static drop                  3.07% on VDD and 3.09% on VSS against the top's 2% share (section   r16
                                 2.3); r11 read 1.50%, and the cause of the difference was not
                                 traced
Levels                           The partition's own sign-off run is open and its RTL has changed    r12, r16
                                 since, so the top's levels check is open
Partition setup and hold         Setup -46.7 ps at SS on ``cand_out_value[33]`` (7 endpoints),       r12
                                 hold -1.6 ps at FF from ``cand_in_index[19]`` (7 endpoints)
Partition clocks and electrical  Port skew 52.2 ps against 44.4, clock slew 164.1 ps at TT on 12     r12
                                 pins; 225 pins over the 250 ps slew limit at SS, worst 826 ps;
                                 ``scan_in[1]`` without a port buffer
Flat timing                      Func setup -56.9 ps at SS (231 endpoints), hold -33.2 ps at FF in   r16 with r12
                                 func and shift (450), shift setup met
Skew across the hierarchy        248.5 ps at SS and 172.6 ps at FF against 100 ps, mean arrivals     r16 with r12
                                 spread over 173.1 ps at SS
Channel use                      North channel at 74% of its M4 and M6 tracks against 60%, middle    r16
                                 channel at 53%
Survivor sorter                  The r12 partition has a rank sorter in place of the partial bitonic r12, r15
                                 sorter. The RTL has had the bitonic sorter since r15 (D1 of
                                 *Tirano-TKR design review*), and no partition of it is routed yet
================================ =================================================================== ===========
