=============================================
r08: four-state and scan shift simulations
=============================================

The unit's own simulations were run for the first time: the four-state
simulation of the RTL in Icarus (``make check-four-state``) and the scan shift
simulation of the stitched netlists in Verilator (``make check-scan-shift``).
Each was also run on its bad inputs (``make check-sim-bad``), and each failed
there for the fault that was put in. The targets are in ``scripts/sim.mk``,
and their netlists are make variables, so the same targets run on the final
databases when those exist.

1 Four-state simulation
=======================

The bench ``tb/xstate/tkr_xstate_tb.sv`` drives every input of ``tkr_top`` to
a known value from time 0 and leaves the design's own state unknown. After
three idle cycles ``rst_n`` is held low for four rising edges, the minimum of
*Tirano-TKR interface*, section 7, and released. From the first cycle of
``fp4_flush`` on (after the fourth low edge) every control output is checked
for X and Z in every cycle: ``act_ready``, ``wfill_ready``, ``fp4_valid``,
``fp4_last``, ``fp4_flush``, ``side_valid``, ``row_valid``, ``row_last``,
``reg_ack``, ``reg_error`` and ``scan_out``. After the reset the bench reads
STATUS, sets LENGTH to 2,048, starts the unit, sends two tokens of known data
and stops it. The weight SRAMs are never written, so gathered rows carry X
data while their valids are checked. The run fails unless ``reg_ack``,
``act_ready``, ``fp4_valid``, ``side_valid`` and ``row_valid`` have each been
seen high, so an idle unit cannot pass.

On the RTL of commit 777bd2b (Icarus 13.0, ``-g2012``) the run passed in
28 s, 8 s of them compiling::

    four_state: PASS, 220 cycles checked from the first cycle of fp4_flush, no unknown control output

Icarus reads every file of ``rtl/``. It warns that the processes at
``tkr_sorter.sv`` lines 106, 123 and 124 and ``tkr_cand_list.sv`` line 115
(an ``always_comb`` that reads back the slice of a packed array that it
writes) are made sensitive to the whole array. That costs only simulation
time. Icarus cannot read the kit's SRAM model
``$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v``, whose line 58 is an
edge-sensitive path without a data source::

    fakeram_256x128.v:58: syntax error
    fakeram_256x128.v:58: Invalid simple path

    (posedge clk *> rd_out) = (0, 0);

The specify block holds only zero delays and timing checks, so the script
drops it in a run-time copy under ``build/sims`` and leaves the kit alone.

2 Scan shift simulation
=======================

The script ``scripts/scan_shift.py`` reads the stitched netlist (or writes one
with OpenROAD's ``write_verilog`` from a database named in ``SCAN_PART_ODB`` or
``SCAN_TOP_ODB``). The cell models are the ASAP7 TT Liberty files of the LVT,
RVT and SLVT cells, read by Yosys ``read_liberty`` and written back as
Verilog. The clock gate and both SRAMs use the project's models in
``tb/models/``. Each chain is traced from ``scan_in[i]`` through buffers and
inverters to the SI pin of the next flop and on from its QN, and at the top
through the linked partition, until it reaches ``scan_out[i]``. The traced
length must equal the flow's ``scan_chains.txt``, and every SDFH flop must lie
on a chain. The bench then holds ``scan_en`` (and at the top ``test_mode``)
high, drives a pseudo-random pattern of the longest chain's length plus 64
bits into every chain, and compares every bit at ``scan_out``. The expected
bit is the driven bit one chain length earlier, inverted once for each QN and
inverter on the way (SDFH has only QN).

The runs are listed in the following table.

============ ============================================= ====== ============== ========= ===== ======
Level        Netlist                                       Chains Flops a chain  Bits each Build Result
============ ============================================= ====== ============== ========= ===== ======
``tkr_part`` ``build/part/views/tkr_part.v`` (6_final)     2      2,053          2,117     99 s  PASS
``tkr_part`` written from ``4_cts.odb`` of r02             2      2,053          2,117     78 s  PASS
``tkr_top``  written from ``4_cts.odb``, 6_final partition 18     2,053 to 3,671 3,735     640 s PASS
``tkr_top``  written from an earlier ``3_place.odb``       18     2,053 to 3,659 3,723     521 s PASS
============ ============================================= ====== ============== ========= ===== ======

The top's clock-tree database was built on the partition's floorplan views,
and the final partition netlist was linked into the netlist written from it.
Its chains 16 and 17 hold 3,671 and 3,670 flops. The earlier placed top was
built on the stand-in partition views, and the r02 partition was linked into
it. Its chains 16 and 17 hold 3,659 and 3,658 flops.

The simulation itself takes one or two seconds, and the rest is the Verilator
build. In each top run chains 0 to 16 hold an odd number of flops and
invert, and chain 17 does not. No chain holds an inverter. The final
partition run printed::

    scan_shift: chain 0: 2117 bits compared at scan_out[0], all equal
    scan_shift: chain 1: 2117 bits compared at scan_out[1], all equal
    scan_shift: Verilator build 99 s, simulation 0 s
    scan_shift: PASS part, 2 chains, 101 s

The first build of the assembled top took 1,028 s, 920 s of it converting.
Most of the conversion was Verilator's data-flow optimizer, and with
``-fno-dfg`` it fell to 111 s and the whole build to 521 s.

Before the routed views were published, ``build/part/views/tkr_part.v`` was
the floorplan view, written before the chains are stitched. The check refused
it as it should::

    scan_shift: error: tkr_part: chain 0 stops at scan_in[0] after 0 flops
    scan_shift: error: tkr_part: 4106 scan flops of tkr_part on no chain, first act_valid_q[0]$_SDFF_PN0_
    scan_shift: error: chain 0: 1039 of 2117 bits wrong at scan_out, first pattern bit 0

3 Bad inputs
============

``make check-sim-bad`` passes only if every check fails on its bad input, and
for the fault that was put in. The results on the final partition netlist and
the RTL of commit 777bd2b are listed in the following table.

=================================== ========================================= ====================================================
Bad input                           Fault                                     Result
=================================== ========================================= ====================================================
``west_sync_reset.patch``           reset of the west cluster's ``sync_q``    ``act_ready`` is X from cycle 4 after ``rst_n``
                                    removed, in an RTL copy                   rises, 223 unknown values, FAIL
``break_netlist.py --mode si-open`` SI of ``u_list.entry_index[89]`` left     trace stops after 1,043 flops, 1,010 flops on no
                                    open                                      chain, 1,039 of 2,117 bits wrong, FAIL
``break_netlist.py --mode se-low``  SE of the same flop tied low               1,087 of 2,117 bits wrong at ``scan_out[0]``, FAIL
=================================== ========================================= ====================================================

The SE fault leaves the netlist's connectivity whole, so only the simulation
finds it.

4 Open
======

The top has not been routed, so its check has run on its clock-tree netlist
and an earlier placed one, and the top default
(``build/top/results/asap7/tkr_top/base/6_final.v``) does not exist yet. The
top's ``scan_chains.txt`` had by then been rewritten by a later placement.
Its lengths (3,671 and 3,670) equal those traced in the clock-tree netlist,
against which it was compared, and the earlier placed top was judged by its
trace alone. Verilator is a two-state simulator with zero delays, so the scan
run proves the connections and the shift function but not hold on the shift
paths, which is sign-off's timing in mode ``shift``.
