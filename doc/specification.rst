==========================
Tirano-TKR specification
==========================

Tirano-TKR is the top-k outlier channel reorder unit of an LLM inference
accelerator. It takes one token of BF16 activations at a time, finds the
token's k largest channels, sends them on as a BF16 side tile with 12-bit
channel indices, packs the remaining channels to FP4 (E2M1) with one E8M0
scale per block of 32 channels, and gathers the weight rows of the selected
channels for the matrix engine. It is built in ASAP7 for a 1.125 GHz clock.

The design has two levels. The partition ``tkr_part`` is hardened once and
placed eight times (``u_part_0`` to ``u_part_7``). The top ``tkr_top`` holds
the west cluster, the merge, the side tile, the gather scheduler and crossbar,
the register block, the weight-fill path and the reset distribution, and
assembles the partitions. What is seen at the ports and registers is
specified in the companion document, *Tirano-TKR interface*.

The planned sizes are given in the following table. They are estimates until
the first synthesis of each level.

============ ================================ ================== ================================================
Level        Instances                        Cells (estimate)   SRAMs
============ ================================ ================== ================================================
``tkr_part`` 8                                22,000 each        2 x ``fakeregfile_128x64``, 2 x ``fakeram_256x128``
``tkr_top``  1                                17,000             none
Assembled                                     193,000            32
============ ================================ ================== ================================================


1 Function and data flow
========================

1.1 Tokens and channels
-----------------------

A beat carries 64 BF16 channels on ``act_data`` (channel i at bits
[16i+15:16i]). A token has L channels, where L is the LENGTH register (2,048
to 4,096 in steps of 256), so it has B = L / 64 beats (32 to 64). Channel c of
a token lies in beat c / 64. Partition p owns lanes 8p to 8p+7 of every beat,
so its channel index is c = 64b + 8p + l for beat b and lane l, and its local
index is {b[5:0], l[2:0]}.

The magnitude of a channel is the unsigned value of its bits [14:0]. NaN
therefore ranks above infinity, infinity above every normal value, and -0
ties with +0. A larger magnitude ranks first, and equal magnitudes go to the
lower channel index. Inside a partition the ranking key is
{mag[14:0], ~local_index[8:0]}, and across partitions {mag[14:0], ~c[11:0]},
which order a partition's own channels identically.

The west cluster of the top frames tokens by counting beats. ``act_first``
marks beat 0 of a token. After a start or a reset the cluster drops beats
until one with ``act_first``, and a beat whose ``act_first`` disagrees with
the count sets a sticky framing error. The rules, including the padding of a
broken token with zero beats, are given in *Tirano-TKR interface*,
section 3.

1.2 Partition
-------------

Each partition registers its 128-bit slice in its input station and writes it
to the ring, a 128 x 128-bit store built from two ``fakeregfile_128x64`` side
by side (``tkr_ring_ram``) and written at consecutive addresses modulo 128.
A bitonic partial sorter passes the SURVIVORS highest-ranked of the eight
lanes of each beat to the candidate list, highest first. Its six
compare-exchange layers take two cycles. In the first, each group of four
lanes (lanes 0 to 3 and 4 to 7) is sorted in three layers. In the second, a
half-cleaner keeps the higher of entry i of the first group and entry 3 - i
of the second, which leaves the four highest-ranked lanes of the beat in
bitonic order, and a merge of two layers sorts them. Every exchange follows
the ranking key of section 1.1. The compares of the third and fifth layers
are made in parallel with the layer before them, so that each cycle holds two
compares in series.

The candidate list keeps the 16 highest-ranked survivors of the token in
sorted order, entry 0 first. A token has at least 32 beats, so the list is
always full. The list update is a one-cycle loop per beat. At the
token's last beat the list is copied into one of two shadow lists, chosen by
token parity, and streamed east one entry per cycle. An entry holds the BF16
value and the 9-bit local index.

The selection returns as one count n_p (0 to 16) per partition, because the
selected entries of a partition are always the first n_p entries of its
sorted list. The partition then reads its slice back from the ring, zeroes
the channels of its first n_p shadow entries, finds the largest remaining
exponent of each block of four beats, and packs the block to FP4 with one
E8M0 scale (section 4). Counts and shadow lists are kept per token parity,
because a token's readback overlaps the next token's list.

Two ``fakeram_256x128`` (``tkr_weight_ram``) hold the 128-bit weight rows
(eight BF16 columns) of the partition's 512 channels. Channel c maps to
partition c[5:3], bank c[0] and row {c[11:6], c[2:1]}, which gives 16 banks
in the unit. The banks are written in load mode and read by the gather in run
mode.

1.3 Top
-------

The west cluster holds the ``act_ready`` register, the beat counter, the
framing state and its side of the stop handshake. Each accepted or padded
beat passes a zero-beat gate into the west station, 1,024 data flops that
load every cycle and a valid flop, which drives column 0 of both rows. The
data flops have no clock gate, because its enable would come from
``act_valid`` through the framing logic and miss setup at the gate's early
clock (83 ps in run r21's first clock tree). Without the station, the west port's 355 ps input
budget and about 210 ps of framing logic and wire reached column 0's
``act_in_valid`` 565 ps after the clock, against the partition's input budget
of 460 ps (run r20, global route).

The merge stores each of the eight lists once (8 x 16 entries of 28 bits:
value, local index and partition) and merges them with a tree of 4, 2 and 1
two-way mergers. Each merger's loop is a compare, a pop and a head select in
one cycle. The tree emits one selected entry per cycle in selection order and
counts the entries taken from each partition. The side tile is built from the
first k entries.

Once the selection is complete, the gather scheduler issues in each cycle the
next rows in selection order, up to four and from distinct banks, and stops a
cycle's issue at the first bank conflict. The 16 bank read buses meet at a
16 x 4 crossbar at the east edge, which places the row of selection slot s on
lane s mod 4 of row group s / 4. A group leaves when all its rows are
present, one group per cycle at most.

The register block serves the 32-bit request and acknowledge port and owns
the stop and start handshake. The fill path carries weight rows from the
north edge to the partitions as a two-way tree of stations.

1.4 Run control
---------------

The register block cannot see the west port in the same cycle, so settings
change only while the unit is stopped. A stop request reaches the west
cluster two cycles after it is acknowledged, and the cluster lowers
``act_ready`` at the end of the token in progress, never inside one. STOPPED
rises once that token's last FP4 beat and last row group have left. A start
lowers ``wfill_ready`` and drains the fill pipeline before ``act_ready`` rises.
*Tirano-TKR interface*, section 6, gives the cycle rules.

1.5 Survivors per beat
----------------------

SURVIVORS is the sizing parameter that moves the partition's size the most.
It is 4, the planned value, and may be 2 to 4. It is the constant
``SURVIVORS`` of the package ``tkr_pkg`` (``localparam int SURVIVORS = 4;``).
The reference model reads it from that package when the package exists, so
model and RTL follow the same rule, and uses 4 only when the package is
absent. A package that exists without a readable definition stops the model
with an error.


2 Partition and top structure
=============================

2.1 Partition ports
-------------------

The partition's ports are grouped by edge, as the following table shows.
Slot 0 of ``act_in`` is the partition's own slice, and ``act_out`` slot s is
``act_in`` slot s+1 registered. For ``fp4``, ``cand`` and ``bank``, slot 0 of
the output is the partition's own and slot s+1 is input slot s registered.

==================== ==== ===== ==================================================
Port                 Dir  Width Use
==================== ==== ===== ==================================================
*West edge*
``act_in_valid``     in   4     Slot valid
``act_in_data``      in   512   Slot s at [128s+127:128s]
``fp4_in_valid``     in   3     From the partitions to the west
``fp4_in_last``      in   3
``fp4_in_data``      in   96    Slot s at [32s+31:32s]
``fp4_in_scale``     in   24    Slot s at [8s+7:8s]
``cand_in_valid``    in   3
``cand_in_value``    in   48    Slot s at [16s+15:16s]
``cand_in_index``    in   27    Slot s at [9s+8:9s]
``bank_in_data``     in   768   Slot s at [256s+255:256s], bank 0 in the low half
*East edge*
``act_out_valid``    out  3
``act_out_data``     out  384
``fp4_out_valid``    out  4     Slot 0 own
``fp4_out_last``     out  4
``fp4_out_data``     out  128
``fp4_out_scale``    out  32
``cand_out_valid``   out  4
``cand_out_value``   out  64
``cand_out_index``   out  36
``bank_out_data``    out  1024  Slot 0 own {bank 1, bank 0}
*North edge*
``clk``              in   1
``rst_n``            in   1     Synchronous, from the top's distribution stage
``sel_valid``        in   1     One pulse per token, in token order
``sel_count``        in   5     n_p, 0 to 16
``rd_valid``         in   2     Per bank
``rd_row``           in   16    Bank b at [8b+7:8b]
``fill_valid``       in   1
``fill_addr``        in   9     {bank, row[7:0]}
``fill_data``        in   128
``cfg_beats``        in   7     B, 32 to 64, static while running
``scan_en``          in   1
``scan_in``          in   2
``scan_out``         out  2     Tied low in RTL, driven by the stitched chains
==================== ==== ===== ==================================================

The partition has no straps and no parameters, so one abstract serves all
eight placements.

2.2 Partition timing
--------------------

T is the edge at which the partition's ``act_in`` station registers the
token's last own beat. Every input is registered at the boundary before any
logic, and every output is driven by a register. The input stations of slots
1 to 3 are the pass-through registers.

===================================================== ===========================
Event                                                 Edge
===================================================== ===========================
``cand_out`` slot 0 entry j valid                     T + 4 + j, j = 0 to 15
Count of token N registered in the ``sel`` station    T_N + 20 to T_N + 28
Ring readback of beat b                               T + 28 + b
``fp4_out`` slot 0 beat b valid                       T + 37 + b
``rd`` request registered in the ``rd`` station       R
``bank_out`` slot 0 carries both banks' rows          R + 2
``fill`` registered in the ``fill`` station           F
Weight row written                                    F + 1
===================================================== ===========================

``fp4_out_last`` marks beat B-1, and a block's scale is repeated on its four
beats. The counts are paired with tokens in order, two entries by token
parity. The bank lane that was not read holds the macro's output as it is.

2.3 Top assembly
----------------

The south row holds ``u_part_0`` to ``u_part_3`` in columns 0 to 3 and the
north row ``u_part_4`` to ``u_part_7``. Column c of a row gets ``act_in``
slot s from the slice of partition (4 x row + c + s) for s < 4 - c, and the
unused slots are tied to zero. ``fp4``, ``cand`` and ``bank`` flow east, so
slot s of column 3's outputs holds partition (4 x row + 3 - s). A beat
accepted at the west port at edge e is registered in the top's west station
(``u_west``) at edge e, in column 0 at edge e + 1 and in column c at edge
e + 1 + c. The station ends the west port's input budget at a top register,
so column 0 gets its beat from a register as the other columns do.

The top issues a gather read at edge t and delays column c's request by c
cycles, so column c's ``rd`` station registers it at t + c + 1 and the rows
reach column 3's ``bank_out`` at t + 6 for every column.


3 Pipeline
==========

3.1 Cycle table
---------------

Edges count from edge 0, the clock edge at which the token's last beat is
accepted at the west port. "At edge e" means that the register which drives
the signal is loaded at edge e. The edges are given in the following table.
Steps marked internal are planned inside a level, and the others are fixed
by the ports or by the partition timing of section 2.2.

============================================================ ===================== =======
Step                                                         Edge                  Limit
============================================================ ===================== =======
Last beat registered in the west station                     0
Last beat registered in column c                             c + 1
Groups of four lanes sorted (internal)                       c + 2
Survivors registered (internal)                              c + 3
Candidate list final, copied to the shadow list (internal)   c + 4
List entry j leaves column c                                 c + 5 + j
List entry j registered in the top, every partition          9 + j
Merge emits selection slot j (internal)                      12 + j
Selection complete, counts on ``sel_*``, side tile ready     28
Counts registered in every partition                         29
Column c reads beat b from the ring                          29 + c + b
Scale of the first block, column c (internal)                35 + c
Column c drives FP4 beat b on ``fp4_out`` slot 0             38 + c + b
FP4 beat b at the east ports, side tile with beat 0          42 + b                44
Gather issue cycles                                          28 to at most 43
Row group at the east ports                                  issue + 7 or 8, <= 50 52
============================================================ ===================== =======

3.2 Lists and merge
-------------------

Column c's entry j leaves at c + 5 + j and passes the 3 - c stations of the
columns to its east, so every column's entry j is registered in the top at
9 + j. Each merger adds one cycle. A merger's output i needs the heads of its
inputs at positions that add to i, and both have arrived by 9 + i, so the
tree never waits and slot j leaves the root at 12 + j. With k at most 16 the
last slot leaves at 27 and the counts are registered at 28, whatever k is.
A k of 20 would run the merge to edge 31, which is why TOPK refuses values
above 16.

3.3 Readback and FP4 path
-------------------------

The counts are registered in every partition at 29, one cycle after the top
registers them. Column c reads beat b at 29 + c + b and drives FP4 beat b nine
cycles later, at 38 + c + b, which covers the ring read, the block maximum over
four beats, the scale and the packing. The beat then passes 3 - c stations
to leave column 3 at 41 + b and is registered at the east ports at 42 + b.
The FP4 latency is 42 cycles for every token and every k, 2 cycles under the
limit of 44.

3.4 Gather
----------

The gather issues from edge 28. A row issued at t reaches column 3's
``bank_out`` at t + 6 and the east ports at t + 7. Each bank serves one read
a cycle and at most four rows issue a cycle, so the 16 rows of k = 16 take
between 4 cycles (distinct banks, last issue 31, last group 38) and 16 cycles
(one bank, last issue 43, last group 50). The last row group therefore leaves
at most 50 cycles after edge 0, 2 cycles under the limit of 52. A group
leaves when all its rows are present, with one exception. A partial last
group completed at the issue edge of the group before it leaves one cycle
after that group.

3.5 Ring overwrite margin
-------------------------

The ring holds 128 beats. The entry of beat b of token N is next written by
the beat that arrives 128 beats later. Beats arrive at most one per cycle and
token N's last beat is registered at T_N, so that beat is registered no
earlier than T_N + 129 - B + b, and it is written then or one cycle later. The
readback of beat b is at T_N + 28 + b, so the margin between readback and
overwrite is 101 - B cycles: 37 cycles at B = 64 and 69 cycles at B = 32.
Bubbles in ``act_valid`` only delay later beats and widen the margin, so a
read and a write never meet on one entry.

3.6 Consecutive tokens
----------------------

Token N+1 has its edge 0 at least B >= 32 cycles after token N. The following
table compares the busy window of every shared resource with the first use
by the next token at the shortest length.

============================= ======================= ========================
Resource                      Token N busy until      Token N+1 first use
============================= ======================= ========================
Merge and list storage        27                      41 (list entry 0)
Side tile build registers     42 (tile to the ports)  45 (slot 0 written)
Gather issue                  43                      60
Crossbar and row outputs      50                      67
FP4 output stream             41 + B                  42 + B
Shadow list of parity N       c + 28 + B (readback)   c + 4 + 2B (token N+2)
============================= ======================= ========================

The side tile has the least margin. Its build registers are loaded to the
ports at 42, and token N+1 writes its slot 0 into them at 13 + B, 3 cycles
later at B = 32.

The shadow list of token N is reused by token N+2, which copies its list at
c + 4 + 2B. Token N's last beat is read at c + 28 + B, so its zero mask must be
formed within B - 24 cycles of that read, 8 cycles at B = 32.

With B = 16 the next lists would reach the merge at 25, before the counts at
28. LENGTH therefore refuses values below 2,048.


4 FP4 conversion
================

The conversion follows the section on conversion from scalar formats of the
OCP Microscaling Formats (MX) Specification v1.0, for E2M1 elements with an
E8M0 shared scale, and fixes the points that it leaves to the
implementation. Each partition converts one block of 32 channels, its eight
lanes over four consecutive beats 4i to 4i+3. Every channel of the block is
first classified.

============= ======================================================= ===================
Class         Condition                                               Element code
============= ======================================================= ===================
Selected      Among the partition's first n_p list entries            4'b0000
Zero          exp = 0 (zero or subnormal)                             {sign, 3'b000}
Normal        1 <= exp <= 254                                         rounded, see below
Special       exp = 255 (infinity or NaN)                             see below
============= ======================================================= ===================

Selected channels take no part in the block's maximum. BF16 subnormals are
treated as zero with their sign kept, so -0 gives 4'b1000. This differs from
an exact conversion only in blocks whose scale is 2 or less, where a
subnormal could round to 0.5 or more.

If any channel of the block that is not selected is special, the scale is
8'hFF and every element that is not selected is {sign, 3'b111}, whatever its
class. Selected elements stay 4'b0000.

Otherwise E_max is the largest exponent over the normal channels that are not
selected (0 if there is none), and the scale is max(E_max - 2, 0). A normal
channel with exponent e and mantissa m has the exact value
a = (1 + m/128) x 2^(e - scale), which is below 8. It is rounded to the
nearest E2M1 value, a tie goes to the value whose code has a 0 in its least
significant bit, and a result above 6 saturates to 6. The element code is
{sign, code}. The codes and the ties are given in the following table.

======= ===== ====================== =========
Value   Code  Range of a             Tie at
======= ===== ====================== =========
0       000   a <= 0.25              0.25
0.5     001   0.25 < a < 0.75
1       010   0.75 <= a <= 1.25      0.75, 1.25
1.5     011   1.25 < a < 1.75
2       100   1.75 <= a <= 2.5       1.75, 2.5
3       101   2.5 < a < 3.5
4       110   3.5 <= a <= 5          3.5, 5
6       111   a > 5
======= ===== ====================== =========

A block in which every channel is zero, subnormal or selected has scale
8'h00. A block with E_max = 1 also has scale 8'h00, because the MX rule would
give 2^-128, below the smallest E8M0 scale, and its elements with e = 1 then
lie between 2 and 4. A selected special channel is zeroed and does not make
its block special.

``fp4_data[4i+3:4i]`` carries the element of channel i of the beat
(i = 8p + l), and ``fp4_scale[8p+7:8p]`` the scale of partition p's current
block, repeated on the block's four beats.


5 Floorplan
===========

5.1 Die
-------

The die is a rectangle near 1.4:1 with its long side west to east. The
partitions stand in two rows of four, ``u_part_0`` to ``u_part_3`` in the
south row and ``u_part_4`` to ``u_part_7`` in the north row, west to east.
Every copy is placed R0 with its origin on a 192 nm grid, the common multiple
of the M4 pitch (48 nm) and the M6 pitch (64 nm). The top's M4 tracks sit at
12 nm and its M6 tracks at 16 nm from the origin, so a copy on that grid keeps
both layers' edge pins on the top's tracks. A copy mirrored about a
horizontal axis maps a pin at local y to Z - y, so its M4 pins would need
Z = 24 mod 48 and its M6 pins Z = 32 mod 64. No Z meets both, because the
first is 8 mod 16 and the second 0 mod 16.

Each partition's channel edge therefore faces north, into the middle channel
for the south row and into a north channel along the die edge for the north
row. A top column along the east edge holds the merge, crossbar, side tile and
output registers, with the register block at its south end. The fill
register sits at the north edge in the channel between columns 1 and 2, the
reset synchronizer next to ``rst_n``, and the west cluster and west station
in a strip next to the west pins.

The die outline follows from the partition outline fixed at RTL freeze
(85.968 x 138.240 um, section 10) and the channels listed in the following
table. The top column is 50.736 um wide from the east edge of column 3, which
gives the die outline of section 13. The floorplan sets it as 50.688 um from
the first 192 nm grid line east of that edge (384.000 um). It was first sized
from the top's own cell area at a utilization of 50%, with room for the
buffers that placement adds, and is wider than the plan's 22 um because the
top holds about 30,000 cells of its own. The floorplan now keeps the width
fixed and stops if the top's cells (the west station apart) would need more
than 55% of the column. The figures are those of run r11.

=========================== =========== ===========================================
Item                        Size (um)   Note
=========================== =========== ===========================================
West strip                  9.984       West cluster, west station and ``act_*`` pins
South strip                 4.032       Below the south row
Column channel              10.032      Between columns, crossed by station wires
Middle channel              11.904      South row's channel edge
North channel               11.904      North row's channel edge
Top column                  50.736      East edge
Die width                   434.688     9.984 + 4 x 85.968 + 3 x 10.032 + 50.736
Die height                  304.320     4.032 + 2 x 138.240 + 11.904 + 11.904
Die area                    132,284 um2
Aspect ratio                1.428
=========================== =========== ===========================================

The copies stand at the origins in the following table (lower left corner,
R0), each on the 192 nm grid. The column pitch is 96.000 um and the row pitch
150.144 um.

=========== ================== =========== ==================
Instance    Origin (um)        Instance    Origin (um)
=========== ================== =========== ==================
u_part_0    9.984, 4.032       u_part_4    9.984, 154.176
u_part_1    105.984, 4.032     u_part_5    105.984, 154.176
u_part_2    201.984, 4.032     u_part_6    201.984, 154.176
u_part_3    297.984, 4.032     u_part_7    297.984, 154.176
=========== ================== =========== ==================

5.2 Partition
-------------

The four macros lie along the south edge, away from the channel edge and
from the west and east pin edges. The ring pair sits to the west near the
input stations, and the weight pair sits back to back toward the east. Both
macro types have every signal pin on their west edge, on M4, so each pair is
placed with its west macro R0 and its east macro MY, and both pin edges face
logic. The partition routes M1 to M6, and the macros block M1 to M4 only, so
M5 and M6 cross them.

The macro positions in the 85.968 x 138.240 um outline are given in the
following table (lower left corner of the placed macro, from the partition
floorplan of run r05). The weight pair leaves 11.2 um of logic between its
east edge and the east pin edge, and the ring pair 12.1 um to the west pin
edge, so that the macros' pin edges each have logic beside them.

=========================== ================== =============== ===============
Macro                       Size (um)          Position (um)   Orientation
=========================== ================== =============== ===============
Ring, high half             8.36 x 33.6        12.096, 2.160   R0
Ring, low half              8.36 x 33.6        20.736, 2.160   MY
Weight bank 0               16.72 x 84.0       40.608, 2.160   R0
Weight bank 1               16.72 x 84.0       57.456, 2.160   MY
=========================== ================== =============== ===============

5.3 Pins
--------

The partition's edges carry the pin counts in the following table. West and
east pins are on M4 and M6 in bit-interleaved slot order, so that the top
crossbar's first stage is local, and every ``*_out`` slot s pin stands at the
same height as the ``*_in`` slot s pin. A crossing between neighbouring
partitions is then a straight wire. Channel-edge pins are on vertical layers
(M5, and M3 if needed).

============ ====== ============== ============ ===========
Edge         Pins   Edge (um)      Tracks       Use
============ ====== ============== ============ ===========
West         1,488  135            4,921        30%
East         1,683  135            4,921        34%
North        176    88             1,833 (M5)   10%
South        0      88
============ ====== ============== ============ ===========

The tracks of a 135 um edge are 2,812 on M4 and 2,109 on M6. The east edge
uses 68% of every second track, which leaves room for pin spacing. The order
of the east-edge pins of the die is a hand-off item for the matrix-engine
team.

5.4 Channels
------------

Counts, gather requests and configuration run west from the top column. The
weight fill runs both ways from its entry point at the north edge between
columns 1 and 2, down the centre column channel for the south row. Scan runs
to the south pins. The middle and north channels each serve one row, and the
top lists every channel net with its direction and layer and keeps the total
under 60% of the channel's M4 and M6 tracks.

The worst cross-section of the middle channel is estimated in the following
table. The fill bus (128 data and 9 address bits) is shared by the partitions
of a row, each with its own valid, and ``cfg_beats`` is one bus.

================================= ===============================
Item                              Value
================================= ===============================
M4 tracks in 12 um                250
M6 tracks in 12 um                187
60% of the M4 and M6 tracks       262
``sel_*`` and ``rd_*``, 4 columns 96
``cfg_beats``, reset              8
Fill bus and two valids           139
Total (estimate)                  243, 56%
Measured by the channel-net list  to be measured
================================= ===============================


6 Clocks and modes
==================

``clk`` is the only functional clock, at 1.125 GHz (888.889 ps), with 27 ps
setup and 8 ps hold uncertainty. Scan shift runs at 200 MHz (5 ns). The
sign-off modes are given in the following table.

====== ============ =========== ============ =============================================
Mode   ``scan_en``  test_mode   Period       Purpose
====== ============ =========== ============ =============================================
func   0            0           888.889 ps   Functional timing at SS and FF
shift  free         1           5 ns         Shift paths timed, with hold repair
====== ============ =========== ============ =============================================

Register groups with a valid or an enable (stations, lists, readback, merge,
side tile, gather) are clock gated through ``tkr_clock_gate``, a wrapper of
``ICGx1_ASAP7_75t_R``. Its test enable is ``scan_en`` alone. In ``shift`` the
gated registers are then timed and get hold repair, and in capture the
functional enables are tested. A test enable that included ``test_mode`` would
hold every gate open in ``shift``, and the timer would pass no edge through
it.

Skew across the hierarchy is at most 100 ps. The top tree balances the eight
partition clock pins closely, because about 1,480 abutted station hops per
partition have little hold slack at FF. SRAM clock pins hang on the register
tree.

6.1 Clock budget
----------------

Skew across the hierarchy is the spread of the mean arrivals of all
registers of both levels, plus the difference between the late and early
arrival at the worst pair, less their common path. Registers are the sinks
of the tree, flip-flops and SRAMs. A clock gate sits above its own
registers by design and is no register here; its enable is judged by the
gating checks of flat timing and sign-off. The own check (``make
check-skew``) reads the worst launch-to-capture pair of OpenSTA's search
with the gates' enables cut, and prints the figure with them beside it. With the 5% derate of
the signoff corners the second term is about 6.5% of the insertion that
the two registers do not share, so the budget limits insertion as well as
spread. The clock is built to the budget in the following table, at SS in
``func``, routed and extracted, with a design margin of 10 ps.

================================== ================= ==================
Item                               Budget (ps)       r13 top, r12 part
================================== ================= ==================
Trunk arrival at partition ``clk`` 222 +/- 4         347.5 to 370.1
Trunk arrival at top spine roots   225 +/- 5         261.5 to 443.8
Partition insertion, registers     225 to 250        221.5 to 328.4
Partition insertion, SRAM pins     225 to 250        311.4 to 358.8
Top insertion below spine roots    220 to 250        263 to 482
Registers of both levels           445 to 480        524.7 to 743.7
Spread of mean arrivals            35                219.1
Late against early, worst pair     52                about 64
Design margin                      10
Skew across the hierarchy          at most 97        330.3
================================== ================= ==================

The figures of r13 and r12 were measured on the routed, extracted
databases with the partition's own parasitics in each copy. The top of r16
with the partition of r12 reads 248.5 ps of skew across the hierarchy, with
the mean arrivals spread over 173.1 ps (own check, SS). Each level
keeps its register groups aligned by delay buffers in front of the clock
gate or leaf buffer of an early group. The clock nets above the leaves are
routed on M5 and above, and the leaf nets on any signal layer. The top balances its registers
to the partition's registers, whose mean insertion at each corner the
partition views give beside each Liberty view (``tkr_part_CORNER.clock``,
mean, earliest and latest register, with no driving cell on the clock
port). Up to r19 the middle of the Liberty view's clock tree arcs stood in;
those arcs run to the clock gates as well, and their middle only happened
to lie near the registers' mean (276.2 against 276.9 ps at SS). Up to r19
the top also planned the partitions 60 ps late on purpose
(``PART_CLOCK_SKEW``), and the flat check found them 46 to 78 ps after the
top's registers; from r20 the plan is 0.

At both levels the upper nets of the tree are long, because the tree builder
stops dividing a region once it holds 15 leaves or fewer. Routed on M4 and
above, those nets were led through short M3 and M4 steps in congested areas,
and the register spread grew between the tree and the global route (r11,
r13, r16 and r18). On M5 and above the partition's registers spread 41.1 ps
at SS at global route against 77.0 ps on M4 (37.4 ps after the tree). At
the top, clock gate copies also span at most 60 um, and its registers spread
43.6 ps at global route against 105.7 ps before (run r19).


7 Reset
=======

``rst_n`` is asynchronous. It passes a two-stage synchronizer (``tkr_sync``)
in the top, then one distribution stage, whose output is the ``rst_n`` of
every partition and feeds one local reset stage in the top. Each partition
registers its ``rst_n`` once more before use. The internal synchronous reset
is therefore ``rst_n`` delayed by four cycles. ``test_mode`` bypasses the
synchronizer, and the two later stages remain.

No single flop reaches every load across the die in one cycle, so both top
stages are built from equal copies loaded at the same edge. The distribution
stage has one copy for each partition row and one for each top region (west
cluster, fill entry, register block, east column), and each region has its
own local stage. ``fp4_flush``, ``wfill_ready`` and STATUS.LOAD_READY come
from port and status flops of their own, equal to their sources in every
cycle. The RTL marks these copies keep, so that synthesis does not merge them.

Every flop has a synchronous reset or none, because ASAP7 scan flops have no
asynchronous reset. The enable of every clock gate that serves a reset
register is asserted during reset. SRAM contents survive a reset, and every
token not fully output is lost. ``act_ready``, ``wfill_ready`` and ``reg_ack``
are low while the internal reset is asserted, and rise only after the last
stage is released. ``fp4_flush`` tells the receiver to drop the output of
lost tokens.

The minimum low time of ``rst_n`` is 4 cycles of ``clk``, with the clock
running. The synchronizer can sample an asynchronous fall one cycle late, so
4 cycles at the pin give at least 3 cycles of internal reset. One cycle loads
every reset register, including those behind a clock gate, and the other two
keep ``fp4_flush`` high long enough for the receiver to see it and leave
margin for a first synchronizer stage that resolves late. The partitions and
the top's logic leave reset at the same edge, because their local stages are
loaded from the same distribution stage. *Tirano-TKR interface*,
section 7, gives what the ports show.


8 Scan
======

The design has full scan. Each partition has two chains on ``scan_in[1:0]``
and ``scan_out[1:0]``, and the top has two, so the top's ports are
``scan_in[17:0]`` and ``scan_out[17:0]``. Partition p uses bits [2p+1:2p] and
the top bits [17:16]. ``scan_out`` is tied low in the RTL. The flow swaps
flops for scan flops after the floorplan and stitches the chains by location
after global placement. No chain ends on the synchronizer's first stage. The
chain lengths are estimated in the following table.

=============== ===================== =======================
Level           Flops (estimate)      Per chain (estimate)
=============== ===================== =======================
``tkr_part``    4,300                 2,150
``tkr_top``     8,125                 4,063
Measured        to be measured        to be measured
=============== ===================== =======================

The top's estimate includes the 1,025 flops of the west station. At 5 ns a
chain of 4,063 flops shifts in 20.3 us.


9 Power
=======

Partitions route signals on M1 to M6 and the top on M1 to M7. The partition
grid is M1 and M2 rails, M5 and M6 straps, and an M5 grid over each SRAM, with
VDD and VSS pins on M6. The top adds M7 straps that land on the partition
pins, and M8 and M9 straps. Supply enters at bump sites on a 40 um pitch for
each rail, VSS offset from VDD by half a pitch in y, each a set of source points on
the M9 straps under a 16 um pad.

The static drop limit of 3% per rail at SS (0.63 V) is shared between the
levels, because their drops add. The SRAMs are taken at 6 mW for each
``fakeram_256x128`` and 3 mW for each ``fakeregfile_128x64``, 18 mW per
partition. The split is given in the following table.

=============== ========= =========== ================
Level           Share     Drop (mV)   Measured
=============== ========= =========== ================
``tkr_part``    1.0%      6.3         to be measured
``tkr_top``     2.0%      12.6        to be measured
Sum             3.0%      18.9        to be measured
=============== ========= =========== ================

The weight pair draws about 4.3 W/mm2 over its 33.4 x 84 um, so the M7 to M9
strap widths over it are set from the drop map. The die of about 414 x 298 um
holds about 70 bump sites per rail.


10 Sizes and margins
====================

The partition's area is derived in the following table. The flop count comes
from its registers: 1,488 input-station bits, 324 bits of own output slots,
170 bits of channel-edge stations, about 1,200 bits of list and shadow lists,
about 240 bits of sorter and about 800 bits of readback pipeline. A scan flop
(``SDFHx1``) takes 0.36 um2.

========================================= =================== ================
Item                                      Estimate            Measured
========================================= =================== ================
Cells                                     22,000              17,821
Flops                                     4,300               4,106
Cell area                                 2,900 um2           2,474 um2
Scan swap                                                     299 um2
Macro area (2 x 1,404.5 + 2 x 280.9)      3,371 um2           3,371 um2
Outline at 53% utilization                11,900 um2          11,884 um2
Outline                                   88 x 135 um         85.968 x 138.240 um
========================================= =================== ================

The measured figures are those of the synthesized netlist of the frozen RTL
(run r05). The outline is derived from them at a starting utilization of 53%
(52.6% of the core once snapped to the rows and the 192 nm grid), with its
width chosen so that the die of section 5.1 comes out at 1.4:1. After the
clock tree, repair and routing the partition holds 27,448 cells of
3,602 um2, 60.3% of the core.

The top's size is derived in the following table. Its largest register groups
are the list storage (3,584 bits), the row groups and row outputs (about
1,030 bits), the side tile (about 900 bits), the fill stations (about 540 bits)
and the FP4 output register (323 bits).

========================================= =================== ================
Item                                      Estimate            Measured
========================================= =================== ================
Cells                                     17,000              29,535
Flops                                     7,100               7,343
Cell area                                 3,400 um2           4,335 um2
Top column area                           6,560 um2           15,348 um2 (50.736 x 302.5, r11)
========================================= =================== ================

The measured figures predate the west station, which adds 1,025 flops (1,024
data bits and the valid) in the west strip, outside the top column.

The timing margins are listed in the following table.

================================== =========== ================ ===========
Margin                             Planned     Limit            Margin
================================== =========== ================ ===========
FP4 latency                        42          44               2 cycles
Last row group                     50          52               2 cycles
Ring readback before overwrite     29 + c + b  130 + c - B + b  101 - B
Shadow list reuse                  c + 28 + B  c + 4 + 2B       B - 24
Side tile build registers          42          13 + B           B - 29
================================== =========== ================ ===========

Every station added to the list, FP4 or gather path is charged against the
first two margins.


11 Port budgets
===============

A partition port budget is the share of the clock period that a boundary
segment may spend. A register-to-register hop between neighbouring
partitions spends the usable period, 888.889 ps less 27 ps of setup
uncertainty, on three segments:

- in the sender: clock to output of the station flop and the wire to its east pin
- in the channel: the straight wire across the 10 um column channel
- in the receiver: the wire from the west pin to the station flop, and its setup

Since one abstract is both sender and receiver, the partition's output delay
on an east pin is the channel and receiver segments, and its input delay on a
west pin is the sender and channel segments. Channel-edge inputs from the top
are budgeted the same way, with the top's wire from its last station as the
outside segment, which is longest for column 0 (up to about 380 um from the
top column). Port paths are measured from the mean clock arrival at the
registers. The following table is filled by the partition flow, and every
figure names the run that made it.

======================== ============== ============== ============
Port group               Input (ps)     Output (ps)    Run
======================== ============== ============== ============
``act_*``                to be measured to be measured
``fp4_*``                to be measured to be measured
``cand_*``               to be measured to be measured
``bank_*``               to be measured to be measured
``sel_*``, ``cfg_*``     to be measured
``rd_*``                 to be measured
``fill_*``               to be measured
``scan_*``               to be measured to be measured
======================== ============== ============== ============

The top's own port budgets are the external delays of the requirements: 355 ps
on the west edge, 400 ps on the north edge, 445 ps on the east edge and 490 ps
on the south edge.


12 Reference model
==================

``model/tkr_model.py`` is a bit-exact model of the functions in sections 1 and
4, in Python with exact rational arithmetic for the FP4 rounding. It models
survivors, candidate lists, the selection with its tie rule, the counts, the
side tile, the FP4 packing, the gathered rows with their issue schedule and
the west cluster's framing. ``model/gen_cases.py`` writes the testbench case
folders under ``tests/cases/`` from fixed seeds, and checks that each case
reaches what it was written for (for example every rounding tie in the
special case, and rows in one bank giving a last group at edge 50).
``tests/test_model.py`` holds hand-worked checks of the model and fails when
the case folders differ from a fresh generation.


13 RTL freeze
=============

The RTL is frozen at the commit that adds this section. The last changes
before the freeze came from placed timing: the channel-edge data stations of
the partition load every cycle (their clock-gate enables left 0.3 ps after the
tree), and the top's reset stages are copied per region, with ``wfill_ready``,
the west cluster's last beat number and the merge's slot counts registered
near their loads (the top placed 83.7 ps short on these paths). No edge of the
cycle table moved. The outline that the frozen RTL gives at a starting
partition utilization of 53% is that of sections 5.1 and 10: a partition of
85.968 x 138.240 um and a die of 426.624 x 304.320 um (129,830 um2, 1.402:1).
Run r11 widened the top column to spread its cells, which made the die
434.688 x 304.320 um (die_area_um2 132,284, 1.428:1) with the partition
outline unchanged.

After the freeze, an RTL change needs a reason from a report, a review finding
or a failing test, which its commit message names.
