=========================================
r03: top placement on a stand-in partition
=========================================

``tkr_top`` was synthesized with ``tkr_part`` as a hardened block and taken
through detailed placement on 4 threads (``make top-place``). No routed
partition exists yet, so the partition is a stand-in view made by
``flow/tkr_top/standin_part.py`` with the plan's outline and a fixed
clock-to-output delay. Every figure here is an estimate.

The die is 435.456 x 297.792 um (1.46:1), with the eight copies R0 on the
192 nm grid. The floorplan check passes on the placed top and refuses each of
its seven bad inputs.

The placed figures are given in the following table.

======================= =================
Figure                  3_place
======================= =================
Cells                   44,578
Flops                   7,365
Cell area               6,305 um2
SLVT share              6.7%
Setup WNS (SS)          -626.2 ps
Setup TNS (SS)          -107,122 ps
Hold WNS (FF)           -39.1 ps
======================= =================

The worst setup paths run from the column-3 partitions' bank outputs through
the 16 x 4 crossbar to the row registers. The crossbar's cells spread along
the whole east column, so each path carries two chains of repeaters::

    Startpoint: u_part_7 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_xbar.row_data[275]$_SDFF_PN0_
         179.11  179.11 v u_part_7/bank_out_data[659] (tkr_part)
          49.47  376.78 v place23158/Y (BUFx6f_ASAP7_75t_L)
         119.18  716.00 v _28654_/Y (AO22x2_ASAP7_75t_R)
          60.33 1062.04 v _28661_/Y (OR4x1_ASAP7_75t_SL)
          49.47 1336.27 v place18791/Y (BUFx6f_ASAP7_75t_L)

The north and south rows' bank data meet in one mux level in the middle of
the column, about 150 um from each row's outputs. The fix is in the RTL: the
first crossbar stage goes next to each row's bank outputs with a register
after it, and the second stage crosses the middle in the next cycle. That
costs one cycle of the gather latency (worst 50 against the limit of 52). It
has not been made yet, and the target of -44 ps is not met at the top.
