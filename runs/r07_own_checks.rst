=====================================================
r07: own checks of flat timing, skew, SLVT and IR sum
=====================================================

Four scripts cover the targets that sign-off does not judge across the two
levels: ``scripts/flat_timing.tcl`` (flat timing, and clock skew across the
hierarchy), ``scripts/slvt_share.py`` and ``scripts/ir_sum.py``.
``scripts/checks.mk`` runs them as ``make check-flat-timing``,
``check-skew``, ``check-slvt`` and ``check-ir``, with the final outputs of
both levels as defaults, and ``make check-bad`` runs each script on its bad
inputs. No routed database existed at either level, so the scripts were run
on the databases below. Every timing and skew figure here rests on placement
parasitics, a top without a clock tree and typical-only SRAM views, and is an
estimate.

1. Inputs
=========

The inputs of these runs are given in the following table.

=========== ============================================ ================================
Level       Database                                     Netlist and parasitics
=========== ============================================ ================================
tkr_part    ``4_cts.odb`` of r02 (25,186 cells)          ``write_verilog``, estimated SPEF
tkr_top     ``3_place.odb`` on the stand-in partition    ``write_verilog``, estimated SPEF
            view (36,721 cells, no clock tree)
=========== ============================================ ================================

Both were written into ``build/checks/dev`` in openroad, one session a
database, with the SS Liberty of every Vt read first::

    read_db $odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $name.spef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $name.v

The same partition SPEF served both corners, as the routed views will. The
make targets were given these files on the command line, pinned to one core::

    make check-flat-timing check-skew CHECK_CPUS=14 CHECK_THREADS=1 \
        CHECK_TOP_NETLIST=build/checks/dev/top_3_place.v \
        CHECK_TOP_SPEF_SS=build/checks/dev/top_3_place.spef \
        CHECK_PART_NETLIST=build/checks/dev/part_4_cts.v \
        CHECK_PART_SPEF_SS=build/checks/dev/part_4_cts.spef \
        CHECK_PART_SPEF_FF=build/checks/dev/part_4_cts.spef

2. Flat timing
==============

Each mode and corner is a session of its own in sta. The eight copies link
to the partition netlist, so the design is flat, the top SPEF is read and
the partition SPEF is read once for each copy with ``-path``. The top
constraints are read with ``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and
``SIGNOFF_ROLE`` set as sign-off sets them, clocks propagated, and the SRAMs
inside the copies keep the 10% derate of the partition constraints. The port
budgets then count from the mean clock arrival of every register of the flat
design, the copies' and the SRAMs' included, where the top's own sign-off
counts only the top's registers. Every driver with a load must be annotated.
Here 2,600 drivers were not, all of them dummy loads of the partition tree
with no net. A session took 2.5 to 3 minutes on one thread.

The four sessions gave the figures in the following table.

====== ====== ======= =========== =============== ================== ========
Mode   Corner Check   WNS (ps)    TNS (ps)        Failing endpoints  Verdict
====== ====== ======= =========== =============== ================== ========
func   SS     setup   -6,839.1    -20,074,223.4   13,562             FAIL
func   FF     hold    -6,406.7    -32,819,618.5   25,993             FAIL
shift  SS     setup   -2,728.0    -312,919.4      825                FAIL
shift  FF     hold    -6,406.7    -71,488,728.6   48,500             FAIL
====== ====== ======= =========== =============== ================== ========

The misses come from the top's clock, which is one placed net from the port
to 720 pins, so its latency ranges from 0.4 to 8.6 ns::

    Fanout    Cap   Slew  Delay   Time   Description
       720  934.0 2492.8 5901.0 5901.0 ^ clk (in)
       186  150.2 2617.0 2375.0 8276.0 ^ u_merge.u_tree_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                               -6839.1   slack (VIOLATED)

These figures say nothing about the design before the top has its tree.
They show that the script reads, links and times the whole flat design:
8 copies and 37,883 register and SRAM clock pins.

3. Tied-off slots
=================

The first flat session stopped at its check of the constraints::

    Warning: There are 2316 unconstrained endpoints.
      u_part_0/g_act[0].data_q[125]$_DFF_P_/SI
      u_part_0/g_pass[0].cand_index_q[0]$_DFF_P_/SI

The top ties off the slots that no neighbour uses. 36 clock gates (12 on
activation slots, 12 on candidate slots, 12 on FP4 slots) then have their
enable tied low, and OpenSTA holds their output at 0 in func, where scan_en
is 0 too. The 2,316 registers behind them never clock there, as in
silicon. The script now counts such registers, leaves them out of timing and
skew, and accepts an unconstrained endpoint on one of them or fed only by
them. Any other unconstrained endpoint, an unclocked register or a loop still
fails it.

OpenSTA holds these gates stopped in shift as well, even with the test
enable set to 1 by case analysis, although in silicon they pass the clock
while shifting. In shift these 2,316 registers are therefore timed only by
the partition's own sign-off, and every summary line prints their count.

The constraint check before and after the change is compared in the
following table.

==================================== ========== ==========
Figure (func, SS)                    Before     After
==================================== ========== ==========
Unconstrained endpoints              2,316      2,316
Of those not explained               2,316      0
Register and SRAM clock pins timed   40,199     37,883
Stopped registers left out           0          2,316
Session                              stopped    timed
==================================== ========== ==========

4. Clock skew
=============

The figure held to 100 ps is the largest difference between the launch and
capture clock arrivals over the timed register pairs, for setup and hold
(``report_clock_skew`` over the flat design). That is the skew that costs
slack, with the same derates and reconvergence credit as the slack itself.
OpenSTA adds the clock uncertainty to this figure, so the skew session sets
the uncertainty to zero. The reference case read 28.8 ps at SS with it and
1.8 ps without. The spread of arrivals (midway between early and late) over
every clocked register and SRAM is printed beside it and is not held,
because it also counts registers that never exchange data.

The two corners gave the figures in the following table.

======= ========== ========== ========== ============ ========
Corner  Skew (ps)  Setup      Hold       Spread (ps)  Verdict
======= ========== ========== ========== ============ ========
SS      9,080.4    6,987.1    -9,080.4   8,174.7      FAIL
FF      6,735.4    5,388.0    -6,735.4   6,165.4      FAIL
======= ========== ========== ========== ============ ========

The arrivals by level show where it comes from, in the following table.

=========== ======== ============================ ============================
Level       Pins     SS arrivals (ps)             FF arrivals (ps)
=========== ======== ============================ ============================
tkr_top     7,319    394.9 to 8,569.5             197.9 to 6,363.3
u_part_0    3,915    2,192.1 to 2,278.8 (86.7)    1,538.2 to 1,599.4 (61.2)
u_part_3    3,726    6,490.6 to 6,566.6 (76.0)    5,611.3 to 5,669.5 (58.2)
u_part_7    3,726    4,510.9 to 4,590.3 (79.4)    3,666.7 to 3,726.3 (59.6)
=========== ======== ============================ ============================

The spread inside every copy is 76 to 87 ps at SS and 58 to 61 ps at FF
after the partition's own tree, with estimated parasitics. The top's tree
has to bring the eight copies and its own registers together within what is
left of the 100 ps on the paths between them.

5. SLVT share
=============

The script counts the ASAP7 standard cells below each level's top module
(through any hierarchy in the file). Fill, tap and decap cells, the SRAMs and
the partition copies are left out, and a cell that is none of these fails
the run. The shares are given in the following table.

=========================================== ======= ========= ======== ========
Netlist                                     SLVT    Counted   Share    Verdict
=========================================== ======= ========= ======== ========
tkr_part, 4_cts of r02                      4,162   25,186    16.5%    PASS
tkr_part, published early view (a later     3,278   25,509    12.9%    PASS
4_cts, ``build/part/views/tkr_part.v``)
tkr_top, placed                             2,982   36,721    8.1%     PASS
=========================================== ======= ========= ======== ========

Both placed figures equal the flow's own reports of the same databases. The
default run also failed, because the top's final netlist does not exist yet.

6. IR sum
=========

The script reads ``ir_drop_pct`` of the ir check from each level's
``report.json`` and holds the sum to 3%. Neither level has a sign-off run
with that check, so it could not be run on the design. With the defaults it
failed with ``cannot read build/signoff/tkr_part``. On the early reports of
both levels it failed with ``build/signoff/tkr_part.early/report.json holds
no ir check (left out of the run)``.

7. Bad inputs
=============

``make check-bad`` passed: each script passed its reference and failed
every bad case, as listed in the following table.

=============== ====================== ==================================================
Script          Case                   Result
=============== ====================== ==================================================
flat_timing     setup_miss             func SS setup WNS -4,208.1 ps, FAIL
flat_timing     hold_miss              func FF hold WNS -331.6 ps, FAIL
flat_timing     skew_miss (skew)       skew 357.7 ps against 100, FAIL
flat_timing     no_module              tkr_top does not link
flat_timing     unannotated            loaded nets without parasitics: 1
flat_timing     unclocked              unclocked registers or loops
flat_timing     no_spef                cannot read the partition SPEF
slvt_share      over_share             44.4% against 28%, FAIL
slvt_share      unknown_cell           sky_inv_1 is not an ASAP7 cell or known macro
slvt_share      garbled                statement not understood
slvt_share      no_cells               no standard cell
slvt_share      missing                cannot read
ir_sum          top_over               sum 3.17% against 3%, FAIL
ir_sum          top_early              holds no ir check
ir_sum          top_no_figure          ir check gave no ir_drop_pct
ir_sum          broken                 not JSON
ir_sum          missing, same design   cannot read; both reports are of tkr_top
=============== ====================== ==================================================

The reference of the flat cases passed all four sessions and the skew (setup
+116.9 ps, hold +21.6 ps, skew 3.1 ps). The first version of
``slvt_share.py`` accepted ``garbled.v``, whose last connection is cut
short. A statement with unbalanced brackets is now refused.

8. Routed partition with the top after its tree
===============================================

The flat run was repeated on the routed partition (its final views: netlist
and SPEF from ``part-views``, commit 114a0b3) with the top's ``4_cts.odb``
of run r06, whose netlist and estimated SPEF were written as in section 1::

    make check-flat-timing check-skew -k CHECK_CPUS=14 CHECK_THREADS=1 \
        CHECK_TOP_NETLIST=build/checks/routed/top_4_cts.v \
        CHECK_TOP_SPEF_SS=build/checks/routed/top_4_cts.spef

The summaries were::

    flat timing  func   SS  setup  WNS    -496.4 ps  TNS      -7277.9 ps     171 failing endpoints   2316 stopped registers  FAIL
    flat timing  func   FF  hold   WNS      -3.7 ps  TNS        -12.0 ps      10 failing endpoints   2316 stopped registers  FAIL
    flat timing  shift  SS  setup  WNS     333.8 ps  TNS          0.0 ps       0 failing endpoints   2316 stopped registers  PASS
    flat timing  shift  FF  hold   WNS      -3.7 ps  TNS        -12.0 ps      10 failing endpoints   2316 stopped registers  FAIL
    clock skew   func   SS  skew  334.6 ps (limit 100)  setup  315.8  hold -334.6  spread  224.9 ps   2316 stopped registers  FAIL
    clock skew   func   FF  skew  253.7 ps (limit 100)  setup  219.8  hold -253.7  spread  209.5 ps   2316 stopped registers  FAIL

The top's parasitics are estimated from placement and its tree is not yet
repaired, so these figures show the size of the problem and not a final
result. The skew of 335 ps at SS is three times the limit. The top tree
places each partition clock pin 60 ps after the top's mean on purpose, and
the spread of arrivals is 225 ps across the two levels against 77 to 87 ps
inside one partition, so the top's own tree and the planned offset are the
first to be reworked.

9. Not run
==========

No figure here is from a routed top. Flat timing, skew, the SLVT share
and the IR sum remain to be run on the final outputs with the defaults
(``make check-flat-timing check-skew check-slvt check-ir``). Sign-off's own
exports (``layout/final.v`` and ``parasitics/*.spef`` in each level's output
folder) can be given instead through the same variables. The 2,316 stopped
registers are not timed flat in shift mode.
