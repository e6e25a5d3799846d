=============================================
r01: partition size against SURVIVORS
=============================================

The partition was synthesized three times from the same RTL (hash
``96dd640f4f55`` of the partition's files), with SURVIVORS overridden in a
run-time copy of the package (``make part-synth SURVIVORS=N``). Synthesis maps
to the ASAP7 slow-corner libraries with the flow's LVT, RVT and SLVT mix.

The counts are compared in the following table.

=========== ======== ============== ======= ============
SURVIVORS   Cells    Cell area um2  Flops   SLVT share
=========== ======== ============== ======= ============
2           15,044   2,158          4,068   22.8%
3           16,859   2,343          4,087   28.2%
4           17,794   2,465          4,106   28.9%
=========== ======== ============== ======= ============

The value 4 comes nearest the estimate of 22,000 cells per partition, and it
is kept. Scan, repair and the clock tree add about 7,400 cells up to the tree
(r02), so the placed partition is 21,528 cells and 25,186 after the tree.

The synthesized netlist is 28.9% SLVT, above the 28% limit, and the share
falls to 18.8% after placement repair. The limit is judged on the final
netlist, so the share is watched at every later stage.
