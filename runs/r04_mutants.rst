=========================================
r04: testbench and mutants on the RTL
=========================================

The testbench ran on the RTL at both levels with
``signoff run --only lock,design,bench,mutants`` (RTL of commit 9385852). All
ten runs pass at the top (13 of 13 items) and at the partition, which is
tested where it stands as ``dut.u_part_0``. The runs give these figures::

    figures: bench_fp4_latency_cycles=41 bench_row_latency_cycles=42 bench_channels_per_cycle=64

The worst row latency over the runs is 49 (test=banks, all 16 rows in one
bank), and the FP4 latency is 41 in every run.

The mutant bars are met in control logic and missed over all modules::

    FAIL  mutants      1 of 2 items passed, 602 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 2 set aside)

Seven mutants survive at the top. Four lie in the partitions' comparator
trees and the candidate-list insert (``tkr_compare``, ``tkr_cand_list``), one
in the survivor pick (``tkr_sorter``), one in the readback zero mask
(``tkr_readback``) and one in a merge node's key (``tkr_merge_node``). They
change a compare or a select only when two keys differ in one particular bit
and agree above it, which random data seldom produces. The answer is a
directed case with keys that differ in each bit of the magnitude and index
alone, at every list position, which the case generator does not make yet.
Both levels' survivors stand in ``signoff/pending``.
