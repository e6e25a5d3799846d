============================
Tirano-TKR design review
============================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below gives its failing case, its
severity, the fix now in the specification and the test or run that covers
it. Testbench runs are named by their ``+test=`` value. A row is marked open
while its test or run does not exist yet, and in place once it exists. Whether
it passes is recorded with the runs.

1 Findings
==========

The findings on the plan are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 25 18 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The unit is idle in run mode. A MODE write of load completes at edge t
       while beat 0 of a token is accepted at the west port. The register block
       sees a busy flag that is at least one cycle old, and ``act_ready`` can
       fall at t+1 at the earliest, so two beats enter a unit in load mode.
       Later tokens are framed two beats late, or every later write is refused.
       A one-cycle path from ``reg_req`` to ``act_ready`` across about 530 um
       would also need about 910 ps of the 889 ps period.
     - serious
     - Stop and start handshake. A stop takes effect at the west cluster two
       cycles after its acknowledge and ends after the token in progress.
       MODE, TOPK and LENGTH are written only while stopped. A start lowers
       ``wfill_ready`` and drains the fill path before ``act_ready`` rises.
     - test=stopstart (STOP in the cycle of a beat 0, beat in the first cycle
       after START), test=registers (writes while running refused)
     - in place
   * - R2
     - The clock gates' test enable was ``scan_en`` or ``test_mode``. In mode
       ``shift`` (``test_mode`` = 1) every gate's test enable is held at 1, the
       timer passes no clock edge through the gate, and about 3,800 gated flops
       of each partition are left untimed and get no hold repair, while their
       Q to SI hops have about 15 ps of hold slack at FF. In capture every gate
       is forced open, so a stuck enable is never tested.
     - serious
     - The test enable of ``tkr_clock_gate`` is ``scan_en`` alone, and mode
       ``shift`` leaves ``scan_en`` free.
     - signoff timing in mode shift at both levels with no unclocked register,
       and the scan shift simulation through every chain
     - open
   * - R3
     - A 64-beat token is streaming and ``rst_n`` falls after beat 20. The
       upstream unit is not reset and resumes with beat 24, which the unit
       takes as beat 0. Every later token is shifted by 24 beats and the
       outputs look normal.
     - serious
     - ``act_first`` on the west port. After a reset and START the west
       cluster drops beats until one with ``act_first``, and a beat whose
       ``act_first`` disagrees with the count sets the sticky framing error.
     - test=reset_mid (reset in mid-token with the upstream model going on,
       every later token checked exactly)
     - in place
   * - R4
     - A north-row copy placed MX maps a pin at local y to Z - y. M4 pins need
       Z = 24 mod 48 and M6 pins need Z = 32 mod 64, which no Z meets, so one
       layer's edge pins are 8 nm off the top's tracks (24 nm to the next M6
       track against a 32 nm spacing).
     - serious
     - Every copy is placed R0 with its origin on a 192 nm grid, and the north
       row's channel edge faces a north channel along the die edge.
     - CI floorplan check (eight R0 copies on the 192 nm grid), and the
       top of r16 routed on the finished abstract with no violation, LVS
       passing
     - closed (r16)
   * - R5
     - k = 20 is accepted while idle. The merge then runs to edge 31, past the
       selection at 28, and the gather ends at 54, past the limit of 52. A
       length of 1,024 channels brings the next token's lists to the merge
       while it is still busy.
     - minor
     - A k or length out of range, and an unmapped or unaligned address, are
       answered with ``reg_error`` and change nothing.
     - test=registers
     - in place
   * - R6
     - The lists arrive at one entry per cycle with no back-pressure. If
       ``u_part_0``'s list wins every compare against ``u_part_1``'s,
       ``u_part_1``'s entries 0 to 7 must still be held at edge 16, and the
       same holds at every merger input. The bare compare loops of the plan
       had nowhere to keep them (3,136 to 6,272 flops).
     - minor
     - The top stores each list once (8 x 16 entries of 28 bits), and each
       merger's loop is a compare, a pop and a head select.
     - Top synthesis cell count against the estimate, and placed timing of
       the merger loop at SS
     - in place
   * - R7
     - A fill to channel 24 runs from the entry point between columns 1 and 2
       east to column 3, so the middle channel does not carry westbound nets
       only. About 390 wires would then share about 437 M4 and M6 tracks in
       12 um.
     - minor
     - The fill is a two-way tree. Every channel net is listed with its
       direction and layer and held under 60% of the M4 and M6 tracks, and the
       north row has its own channel.
     - top global route with no overflow, with its congestion map in the run
       record; r16: no overflow, north channel at 74% of its tracks; r22: no
       overflow, north channel at 81% with 0.05 of M4 and M6 kept back
       (``flow/tkr_top/channel_nets.rst``)
     - open

2 Cases worked through the fixed design
=======================================

Further cases on the fixed design and on later changes to it are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 25 18 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - k = 4 with the four rows in distinct banks. The rows leave at about
       edges 35 to 37 and the side tile at 42. A reset that takes effect at
       edge 39 leaves the receiver with a row set and no side tile, so every
       later token is paired with the previous token's rows.
     - serious
     - ``fp4_flush`` is high while the internal reset is asserted, and every
       token not fully output is lost. On ``fp4_flush`` the receiver drops
       what it holds of lost tokens, the row set of this case included, and
       pairs row sets with side tiles anew (*Tirano-TKR interface*,
       section 7).
     - test=reset_mid
     - in place
   * - C2
     - ``act_first`` arrives at count 20 of a 64-beat token. Without a rule
       for this beat the unit mixes the two tokens, and a stop waits for a
       token end that never comes.
     - serious
     - The broken token is padded with zero beats to its full length and the
       west cluster goes to SYNC. A stop completes from either state, because
       padding always ends the token.
     - test=framing
     - in place
   * - C3
     - No failing case. The west station (one register stage before column 0,
       FP4 latency 42 and last row group 50) was worked through edge by edge.
       A token broken at beat 20 of 32 is padded through the station and
       leaves its side tile 42 edges after its last zero beat. A STOP during
       a 64-beat token ends it, its last FP4 beat leaves at 105 and STOPPED
       rises at 112, so a fill in load mode cannot reach a weight bank before
       edge 118, while the last gather read is at 48 at the latest. A reset
       in mid-token clears the station's valid flop at the same edge as
       column 0, and nothing leaves after ``fp4_flush``. The station's data
       flops have no clock gate and load every cycle, and column 0 ignores
       them while the valid flop is low. The ring margin stays
       101 - B, because every partition event moves with its own last beat,
       and every resource of the consecutive-token table keeps its margin.
       The tightest is the side tile, whose build registers are loaded to the
       ports at 42 and rewritten by the next token from 13 + B, 3 cycles
       later at B = 32 (the table had given 60).
     - none
     - No RTL change. The specification's merge argument, side tile row, ring
       margin row, top column width and top scan estimate were corrected,
       and R5 and C1 give the new edges. A first version gated the data
       flops, and its gate enable (from ``act_valid`` through the framing
       logic) missed setup by 83 ps in r21's first clock tree, so the gates
       were removed.
     - test=stopstart, test=fill, test=framing, test=reset_mid,
       test=reset_min, test=cases (back-to-back 2,048-channel tokens) and
       test=workload, all passing at FP4 latency 42 and row latency up to
       50; the four-state check
     - in place

3 Findings from implementation
==============================

The findings from synthesis, floorplan and placement are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 25 18 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The partial bitonic sorter of the plan needs six compare-exchange
       layers for the 4 best of 8 lanes, three a cycle in the two cycles
       between the station and the survivor register. Mapped to the slow
       corner, the first cycle arrived at 1,380 ps against 833 ps required.
     - serious
     - The network of the plan is kept. The third layer's compare is made
       in parallel with the second layer, from two compares of first-layer
       outputs that the second layer's swaps select. The fifth layer's is
       made in parallel with the half-cleaner, from the stage inputs, which
       is exact because both groups of four are sorted. Each cycle then
       holds two compares in series. The outputs and edges are those of the
       plan.
     - every testbench run (survivor rule of the reference model), partition
       placement (r15)
     - in place
   * - D2
     - At a starting utilization of 53% the partition is 94.2 x 125.8 um,
       because the macro row (50.2 um of SRAMs and three 14 um channels) sets
       its width. Eight copies, the channels and the top column give a die of
       about 439 x 276 um, 1.59:1 instead of near 1.4:1.
     - minor
     - The outline is derived for the die ratio: 85.968 x 138.240 um at
       52.6%, with the ring pair and the weight pair closer together and the
       rows beside the macros kept at least 11 um wide. The die is
       426.624 x 304.320 um, 1.402:1, and 434.688 x 304.320 um, 1.428:1,
       since r11 widened the top column.
     - partition floorplan (r05), top floorplan (r06)
     - in place
   * - D3
     - The partition's channel-edge stations (``sel``, ``rd``, ``fill``) were
       clock-gated by enables straight from ports with 600 ps of external
       delay. The gate's clock arrives about 160 ps ahead of the flops it
       gates, and after the tree the enable met its check by 0.3 ps.
     - minor
     - These data stations load every cycle and are read only beside their
       registered valids, so no latency changes.
     - partition timing after routing (r05), every testbench run
     - in place
   * - D4
     - One reset distribution flop and one local reset flop served the whole
       top, and synthesis merged the local flop with ``fp4_flush``. Placed,
       that flop's paths across the die missed setup by up to 83.7 ps, as did
       the single ``wfill_ready`` flop driving the north pin from the south
       register block.
     - minor
     - The reset stages are copied per partition row and per top region and
       kept apart in synthesis. ``wfill_ready`` and STATUS.LOAD_READY, the
       west cluster's last beat number and the merge's slot counts have
       registers of their own near their loads. No edge moves.
     - top placement (r06), test=reset_mid, test=reset_min, test=fill
     - in place
