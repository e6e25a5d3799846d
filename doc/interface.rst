======================
Tirano-TKR interface
======================

Tirano-TKR receives a stream of BF16 activation beats on its west edge and
returns, for every token, an FP4 stream with block scales, a BF16 side tile of
the token's k largest channels and the weight rows of those channels on its
east edge. Weight rows are loaded on the north edge, and the register port,
scan, clock and reset are on the south edge. Every port belongs to the single
clock ``clk``. This document gives what is seen at the ports and registers,
and the internal design is described in *Tirano-TKR specification*.

Edges count from edge 0 of a token, the rising edge of ``clk`` at which the
token's last beat is accepted on the west edge. "After edge e" means that the
register driving a port is loaded at edge e, so the value is seen in the
cycle between edge e and edge e+1 and is sampled by the receiver at edge e+1.


1 Ports
=======

Every output is driven by a register, and every input except ``rst_n``,
``test_mode`` and ``scan_en`` is sampled by a register. The external delays
and loads of each edge are given with its table.

1.1 West edge
-------------

The west edge carries the activation stream, with 355 ps of external delay
and a load of 3 fF.

================== ====== ======= ==============================================
Port               Dir    Width   Description
================== ====== ======= ==============================================
``act_valid``      in     1       Beat offered
``act_ready``      out    1       Beat accepted at an edge where both are high
``act_first``      in     1       Beat is beat 0 of a token
``act_data``       in     1024    64 BF16 channels, channel i at [16i+15:16i]
================== ====== ======= ==============================================

1.2 North edge
--------------

The north edge carries the weight fill, with 400 ps of external delay and a
load of 10 fF.

================== ====== ======= ==============================================
Port               Dir    Width   Description
================== ====== ======= ==============================================
``wfill_valid``    in     1       Row offered
``wfill_ready``    out    1       Row accepted at an edge where both are high
``wfill_addr``     in     12      Channel index of the row
``wfill_data``     in     128     Weight row, eight BF16 columns
================== ====== ======= ==============================================

1.3 East edge
-------------

The east edge carries the results, with 445 ps of external output delay and
a load of 15 fF.

================== ====== ======= ==============================================
Port               Dir    Width   Description
================== ====== ======= ==============================================
``fp4_valid``      out    1       FP4 beat valid
``fp4_last``       out    1       Last FP4 beat of a token
``fp4_flush``      out    1       Internal reset asserted, drop lost tokens
``fp4_data``       out    256     64 FP4 elements, channel i at [4i+3:4i]
``fp4_scale``      out    64      Scale of partition p's block at [8p+7:8p]
``side_valid``     out    1       Side tile valid, one cycle per token
``side_count``     out    5       k
``side_value``     out    256     BF16 value of slot j at [16j+15:16j]
``side_index``     out    192     Channel index of slot j at [12j+11:12j]
``row_valid``      out    4       Lane l holds a selected row
``row_last``       out    1       Last row group of a token
``row_data``       out    512     Row of lane l at [128l+127:128l]
================== ====== ======= ==============================================

1.4 South edge
--------------

The south edge carries the register port, scan, clock and reset, with 490 ps
of external delay and a load of 10 fF.

================== ====== ======= ==============================================
Port               Dir    Width   Description
================== ====== ======= ==============================================
``reg_req``        in     1       Request, held until ``reg_ack``
``reg_write``      in     1       1 = write, 0 = read
``reg_addr``       in     8       Byte address
``reg_wdata``      in     32      Write data
``reg_ack``        out    1       High for one cycle per transfer
``reg_error``      out    1       Transfer refused, valid with ``reg_ack``
``reg_rdata``      out    32      Read data, valid with ``reg_ack``
``scan_en``        in     1       Scan shift enable, 0 in functional use
``test_mode``      in     1       Static, 1 only in scan test
``scan_in``        in     18      Chain inputs
``scan_out``       out    18      Chain outputs
``clk``            in     1       1.125 GHz
``rst_n``          in     1       Asynchronous reset, active low
================== ====== ======= ==============================================

Partition p's chains use ``scan_in[2p+1:2p]`` and ``scan_out[2p+1:2p]``, and
the top's chains bits [17:16].


2 Data formats
==============

2.1 Activation beat
-------------------

Channel i of a beat is ``act_data[16i+15:16i]``, a BF16 value {sign,
exp[7:0], mant[6:0]}. Channel i of beat b has the channel index
c = 64b + i, and partition p = i / 8 owns it. The magnitude of a channel is
the unsigned value of its bits [14:0], so NaN ranks above infinity, infinity
above normal values, normal values above subnormals, and -0 ties with +0.
Channels are ranked by larger magnitude first and, on equal magnitudes, by the
lower channel index.

Each partition keeps the SURVIVORS (4) highest-ranked of its eight channels of
every beat, and the 16 highest-ranked of those over the token form its
candidate list. The selection is the k highest-ranked of the 8 x 16
candidates, slot 0 the highest. A channel outside the 16 largest of its
partition, or outside the SURVIVORS largest of its partition's part of a
beat, is therefore never selected, even if it ranks among the token's k
largest.

2.2 FP4 beat
------------

A token of B beats gives B FP4 beats, in order. ``fp4_data[4i+3:4i]`` is the
element of channel i of the beat, and ``fp4_scale[8p+7:8p]`` is the E8M0
scale of partition p's current block of 32 channels (its eight channels over
beats 4j to 4j+3), repeated on the four beats of the block. The elements and
scales follow the conversion rules of *Tirano-TKR specification*, section 4. A
selected channel gives element 4'b0000. ``fp4_last`` is high on beat B-1.

2.3 Side tile
-------------

The side tile of a token holds ``side_count`` = k and, for every slot j < k,
the BF16 value ``side_value[16j+15:16j]`` and the channel index
``side_index[12j+11:12j]`` of selection slot j. Slots j >= k are zero.

2.4 Row groups
--------------

Selection slot s goes to lane s mod 4 of row group s / 4. In each group
``row_data[128l+127:128l]`` is the weight row of the channel in lane l, and
``row_valid[l]`` is 1 when slot 4g + l < k. ``row_last`` marks the group that
holds slot k-1. A token's groups leave in order, one group per cycle at most.
The row groups of a token can leave before or after its side tile, so the
n-th row set (ended by ``row_last``) after a reset belongs to the n-th side
tile after it (section 7).

2.5 Output zero rule
--------------------

Every east output is zero in a cycle in which its valid is low: ``fp4_data``,
``fp4_scale`` and ``fp4_last`` when ``fp4_valid`` is low, every ``side_*``
output when ``side_valid`` is low, ``row_data[128l+127:128l]`` when
``row_valid[l]`` is 0, and ``row_last`` when ``row_valid`` is 0.
``reg_error`` and ``reg_rdata`` are zero when ``reg_ack`` is low. These rules
hold in every cycle from the first cycle of ``fp4_flush`` on, including idle
cycles and cycles in reset.


3 Activation stream
===================

3.1 Handshake
-------------

A beat is accepted at an edge where ``act_valid`` and ``act_ready`` are both
high, and ``act_first`` and ``act_data`` are sampled with it. ``act_valid``
may be low between tokens and inside tokens. Such bubbles only delay beats,
except while a token is being padded (section 3.3). ``act_ready`` stays high
while the unit runs, so a source that offers a beat in every cycle sustains
64 channels per cycle.

3.2 Framing
-----------

The token length L is the LENGTH register, and a token has B = L / 64 beats.
The west cluster frames tokens in the states of the following table.

========= ============== ========================================================
State     ``act_ready``  Accepted beat
========= ============== ========================================================
STOPPED   low            none
SYNC      high           Dropped, until a beat with ``act_first`` = 1, which is
                         beat 0 of a token (count 1, state FRAMED)
FRAMED    high           Beat ``count`` of the token, with the exceptions below
PAD       high           Dropped, while one zero beat is inserted each cycle
========= ============== ========================================================

In FRAMED a beat is handled as follows:

- ``act_first`` = 1 with count 0, or ``act_first`` = 0 with count 1 to B-1:
  the beat is beat ``count`` of the token. After beat B-1 the count is 0 and the
  state stays FRAMED.
- ``act_first`` = 1 with count 1 to B-1: the beat is dropped, the framing error
  is set, and the state goes to PAD.
- ``act_first`` = 0 with count 0 (a token was just completed): the beat is
  dropped, the framing error is set, and the state goes to SYNC.

START enters SYNC, and STOP ends in STOPPED (section 6). The framing error is
bit 0 of ERRORS and is sticky.

3.3 Padding
-----------

In PAD one zero beat (64 channels of +0) is inserted into the token at each
edge, whatever ``act_valid`` is, until the token has B beats. ``act_ready``
stays high, and a beat offered in these cycles is accepted and dropped. The
state then goes to SYNC. The padded token is processed and output like any
other, and its edge 0 is the edge of its last inserted zero beat. A broken
token of B = 32 with ``act_first`` on its beat 20 is therefore output with
beats 20 to 31 zero, and its edge 0 comes 12 cycles after the edge that
accepted the broken beat.


4 Output timing
===============

The east outputs of a token appear at fixed edges after its edge 0, as the
following table gives.

====================== ==================================================================
Output                 Edge
====================== ==================================================================
FP4 beat b             after edge 42 + b
Side tile (one cycle)  after edge 42
Row group g            after edge t_g + 7, or one edge after group g - 1 if that is later
====================== ==================================================================

The FP4 latency is 42 cycles for every token, k and length. FP4 beats of
consecutive tokens follow each other without a gap when the tokens do, so
beat 0 of token N+1 comes B cycles after beat 0 of token N.

Row groups follow the gather's issue rule. Issue starts at edge 28. At each
issue edge the next slots in selection order are issued, as long as fewer
than four have been issued at that edge and the slot's bank differs from the
banks already issued at that edge. The bank of channel c is {c[5:3], c[0]},
one of 16. t_g is the issue edge of the last slot of group g. The last group
leaves after edge 50 at the latest (k = 16, every row in one bank), and after
edge 38 when the 16 rows are in distinct banks. The limit is 52.

The testbench reports ``FIGURE fp4_latency_cycles`` as the edge of a token's
first FP4 beat after its edge 0 (42), and ``FIGURE row_latency_cycles`` as the
edge of the group with ``row_last`` (at most 50).


5 Register port
===============

5.1 Transfer
------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable and holds them until ``reg_ack``. ``reg_ack`` is high for
exactly one cycle, at least one cycle after the request is presented and no
more than 8 cycles after it, or after ``fp4_flush`` falls for a request held
across a reset. ``reg_error`` and ``reg_rdata`` are valid in that cycle. The
transfer completes at the edge where ``reg_req`` and ``reg_ack`` are both
high, and the host may present the next request in the following cycle.
``reg_rdata`` holds the register value on a read that is not refused, and is
zero on every write and every refused transfer. A read returns the register
as it stood in one cycle between the request and ``reg_ack``.

5.2 Register map
----------------

The registers are 32 bits wide at word-aligned byte addresses, as listed in
the following table.

======= ======== ========== ======== ========================================================
Address Name     Access     Reset    Fields
======= ======== ========== ======== ========================================================
0x00    CONTROL  W, reads 0 0        1 = START, 2 = STOP
0x04    MODE     RW         0        0 = run, 1 = load
0x08    TOPK     RW         16       k, 4 to 16
0x0C    LENGTH   RW         4096     Channels per token, 2,048 to 4,096 in steps of 256
0x10    STATUS   R          0x1      Bit 0 STOPPED, bit 1 RUNNING, bit 2 LOAD_READY
0x14    ERRORS   R/W1C      0        Bit 0 FRAMING, sticky
======= ======== ========== ======== ========================================================

STATUS.RUNNING is 1 while the west cluster is in SYNC, FRAMED or PAD, and
STATUS.LOAD_READY reads ``wfill_ready``. Unused bits read 0. Writing 1 to
ERRORS bit 0 clears the framing error (section 8), and the other bits are
ignored.

5.3 Errors
----------

A transfer is refused with ``reg_error`` = 1 and changes nothing in the
following cases:

- an address that is not in the map, or not word aligned, for reads and writes
- a write to STATUS
- a write to CONTROL of any value but 1 or 2
- a write to MODE of a value above 1, to TOPK outside 4 to 16, or to LENGTH
  outside 2,048 to 4,096 or not a multiple of 256
- a write to MODE, TOPK or LENGTH, or a START, while STATUS.STOPPED is 0

A STOP is always accepted and has no effect when the unit is stopped or
stopping. A write to ERRORS is always accepted. Reads of mapped registers are
never refused.


6 Run control and load mode
===========================

6.1 Stop
--------

A STOP whose transfer completes at edge t reaches the west cluster at edge
t + 2. Let e be the first edge at or after t + 2 after which no token is open.
A token is open from the edge that accepts its beat 0 until the edge that
accepts or inserts its last beat. ``act_ready`` is low after edge e and stays
low until the next START. So a token whose beat 0 is accepted at or before
edge t + 2 is completed, padding included, and no beat is accepted after
that token. In SYNC, or between tokens, ``act_ready`` falls after edge t + 2.

STATUS.RUNNING falls with ``act_ready``. STATUS.STOPPED rises after the last
FP4 beat and the last row group of the last token have left, at most 128
cycles after ``act_ready`` falls. Between the two, STATUS reads RUNNING = 0
and STOPPED = 0.

6.2 Start
---------

A START is accepted only while STATUS.STOPPED is 1. When it completes at edge
t, MODE is set to run, STATUS.STOPPED is 0 from the next transfer on, and
``wfill_ready`` is low after edge t. A fill row accepted at edge t or earlier
is written before ``act_ready`` rises. The west cluster then enters SYNC and
``act_ready`` rises after an edge between t + 1 and t + 16, unless a STOP
reaches the west cluster at or before that edge, and then it stays low
(section 6.1). A beat offered in the first cycle in which ``act_ready`` is
high is accepted.

6.3 Load mode
-------------

``wfill_ready`` is high while STATUS.STOPPED is 1 and MODE is 1 (load), outside
reset. It rises no later than 4 cycles after a MODE write of 1 completes, and
falls after the edge at which a START or a MODE write of 0 completes. A row
is accepted at an edge where ``wfill_valid`` and ``wfill_ready`` are both
high, and is written as the weight row of channel c = ``wfill_addr``:
partition c[5:3], bank c[0], row {c[11:6], c[2:1]}. Rows are written in the
order accepted, one per cycle at most. A row can be read by the gather of any
token that starts after the next START.

The following table gives STATUS over a stop, load and start sequence.

========================================= ========= ========= ============
Phase                                     STOPPED   RUNNING   LOAD_READY
========================================= ========= ========= ============
Running                                   0         1         0
Stopping, after ``act_ready``             0         0         0
Stopped, MODE = run                       1         0         0
Stopped, MODE = load                      1         0         1
After START, until ``act_ready`` rises    0         0         0
========================================= ========= ========= ============


7 Reset
=======

``rst_n`` is asynchronous and active low, and ``clk`` runs during reset. Its
minimum low time is 4 cycles of ``clk``. The internal reset follows ``rst_n``
through a two-stage synchronizer and two register stages, and ``fp4_flush`` is
high exactly while it is asserted. With ``test_mode`` = 1 the synchronizer is
bypassed. ``fp4_flush`` is ``rst_n`` inverted and delayed by four rising
edges of ``clk``, or two with ``test_mode`` = 1, so a high time of ``rst_n``
shorter than four cycles lowers it for as many cycles. An edge too close to a
change of ``rst_n`` may or may not count.

In every cycle in which ``fp4_flush`` is high, ``act_ready``, ``wfill_ready``
and ``reg_ack`` are low and every other east output is zero. While ``rst_n``
is low and before ``fp4_flush`` rises, the unit goes on working, and the
outputs of a token in progress may continue.

The internal reset loads every register with its reset value. After it, the
unit is stopped in run mode with k = 16, LENGTH = 4096 and ERRORS = 0, and
``act_ready`` and ``wfill_ready`` are low. Weight rows survive. A token is
lost unless its last FP4 beat has left before ``fp4_flush`` rises. On
``fp4_flush`` the receiver drops every FP4 token that it has not received
whole, with the side tile that came with its beat 0, and every row set that
is partial or not paired with a side tile that it keeps, and pairs row sets
with side tiles anew from there.

In the first cycle after ``fp4_flush`` falls a register request may be
presented, and it is answered. A request held across the reset is answered
after it, on the reset state (section 5.1). ``act_ready`` rises only after a
START. A token that was interrupted upstream and goes on after the START is
dropped in SYNC until the next beat with ``act_first``.


8 Requests on one resource
==========================

Where two requests can meet on one register, memory or port, the outcome is
given in the following table.

================================== ===========================================================
Case                               Outcome
================================== ===========================================================
STOP against a token's beat 0      For a STOP completing at edge t, a beat 0 accepted at or
                                   before t + 2 opens a token that is completed, and no later
                                   beat is accepted (section 6.1)
Settings written while running     MODE, TOPK, LENGTH and START are refused with
                                   ``reg_error`` and change nothing while STOPPED is 0
Write as STOPPED rises             The register block judges a write when it answers, so a
                                   write completing within two cycles of STOPPED rising may
                                   be accepted or refused, as ``reg_error`` shows. A write
                                   after a read of STOPPED = 1 is accepted
Framing error against its clear    A read of ERRORS that completes at edge w returns, and a
                                   write of 1 that completes at edge w clears, the framing
                                   errors of beats accepted up to edge w - 4. An error of a
                                   beat accepted later stays set
STOP against STOP or stopped       No effect, and not refused
Fill against run                   Rows are accepted only while stopped in load mode. A
                                   START drains every accepted row before ``act_ready``
                                   rises, so fills and gather reads never meet on a bank
Two fills to one row               Both are written in order, and the later one wins
Gather reads to one bank           One read per bank per cycle. A conflicting slot issues
                                   at a later edge, in selection order (section 4)
Ring read against write            Never the same entry, because the readback of a beat comes
                                   at least 101 - B cycles before its entry is written again
Reset against the stream           Beats accepted before ``fp4_flush`` rises belong to a
                                   token that is lost unless its last FP4 beat has left
                                   before ``fp4_flush`` rises (section 7)
Reset against the register port    A transfer completed before ``fp4_flush`` rises has its
                                   effect until the reset loads the reset values. A request
                                   still open is answered after the reset
Reset against fills                A row accepted at least 16 cycles before ``fp4_flush``
                                   rises is written, and a later one may or may not be
Side tile against row set          A token's rows may leave before or after its side tile,
                                   and they pair by order (section 2.4)
================================== ===========================================================


9 Test case files
=================

The testbench reads expected results from case folders ``tests/cases/NAME/``
written by ``model/gen_cases.py``. Each file holds one hexadecimal value per
line, most significant digit first, as listed in the following table.

=============== ============================================================================
File            Line
=============== ============================================================================
params.hex      Line 0 k, line 1 LENGTH, line 2 stream beats, line 3 output tokens,
                line 4 FP4 beats (tokens x B), 8 digits each
stream.hex      One input beat offered, in order: 257 digits, {act_first, act_data[1023:0]}
tokens.hex      One output token: 8 digits, {stream index of its beat 0 (16 bits), stream
                index of the beat that ended it (16 bits)}
side.hex        One output token: 114 digits, {side_count (8 bits), side_value, side_index}
fp4.hex         One FP4 beat, tokens in order: 81 digits, {fp4_last (4 bits), fp4_scale,
                fp4_data}
weights.hex     4,096 lines of 32 digits, the weight row of channel 0 first
=============== ============================================================================

The unit is taken to be running in SYNC before the first beat, with no stop
or reset, and every beat of ``stream.hex`` is offered in consecutive cycles
while a token is padded. For a padded token, the beat that ended it is the
beat that caused the padding. The expected rows follow from ``side.hex`` and
``weights.hex`` by section 2.4.
