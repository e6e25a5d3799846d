# Tirano-TKR

Tirano-TKR is the top-k outlier channel reorder unit of an LLM inference
accelerator, built in ASAP7 for a 1.125 GHz clock. It takes a stream of BF16
activation beats (64 channels a cycle), finds each token's k largest channels,
sends them on as a BF16 side tile with 12-bit indices, packs the rest to FP4
(E2M1) with E8M0 block scales, and gathers the selected channels' weight rows
through a 16-bank crossbar. It is built as two levels: the partition
`tkr_part`, hardened once and placed eight times with four SRAMs each, and the
top `tkr_top`.

<img src="doc/img/tkr_part_route.png" width="260" alt="tkr_part routed">

`tkr_part` routed (run r05): the ring pair and the weight pair along the
south edge, station logic above them.

**The design is not signed off.** The RTL is frozen (specification,
section 13). The partition is routed to GDS with its views, and its full
sign-off run fails only on slew, clock slew and port skew, and static IR drop.
The partition's clock gates are now split by location before its tree
(r12), which is routed but not yet signed off. The top is placed, clocked,
globally routed with no overflow and detail-routed with no violation on the
partition's clock-tree views (r11), and misses setup by 47.7 ps and hold by
39.6 ps extracted, inside one gated clock tree of its own. Its GDS with the
finished partition and its sign-off are open, as `signoff/pending` lists.

## Targets and results

The targets of the specification are compared with the measured results in
the following table. Each figure names the run that made it (see `runs/`)
and the commit that the run was made from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 64 channels a cycle | 64 | bench test=workload (RTL), r04, a9f7cd8 |
| First FP4 beat and side tile | fixed, at most 44 cycles | 41 for every token | bench, every run (RTL), r04, a9f7cd8 |
| Last gathered row | at most 52 cycles | 49 (all rows in one bank) | bench test=cases (RTL), r04, a9f7cd8 |
| Coverage, lines and branches | 90% at each level | 100% and 100% at both levels | r04, a9f7cd8 |
| Mutants, all and control | 26 of 30 and 14 of 20 | top 30 and 16, partition 30 and 20 | r04, a9f7cd8 |
| Setup, partition (SS) | WNS >= 0 | +7.1 ps, sign-off, routed | r05, 114a0b3 |
| Hold, partition (FF) | WNS >= 0 | +5.0 ps, sign-off, routed | r05, 114a0b3 |
| Partition DRC | no class beyond a stock block's | 0 violations | r05, 114a0b3 |
| Partition slew and clocks | 250 ps; clock slew 60 ps; port skew 44.4 ps | 444 ps (116 pins); 211 ps; 77 ps | r05, 114a0b3 |
| Static IR drop, partition | at most 1.0% | 3.75% (VSS); 0.40% in OpenROAD's analysis with the widened grid, not signed off | r05, 114a0b3; r09, c1cd600 |
| Setup, top (SS) | WNS >= 0 | -21.3 ps placed, -3.2 ps after the tree, +0.8 ps at global route (flow, estimated); routed: -47.7 ps, 23 endpoints (sign-off's timing group alone, base database before the ECO, partition clock-tree views) | r11, acf2fdd |
| Top global route overflow | 0 | 0 with 0.15 to 0.30 of every layer kept back; north channel at 75% of its tracks against the plan's 60% | r11, acf2fdd |
| Top detailed route | no violation | 0 after six passes (flow's count; no sign-off run) | r11, acf2fdd |
| Hold, top (FF) | WNS >= 0 | -39.6 ps, 30 endpoints (same partial sign-off run); -3.1 ps at TT | r11, acf2fdd |
| Top clock slew and electrical | clock slew 60 ps at TT; slew 320 ps | 143.2 ps on 174 clock pins; 222 pins over at SS, worst 523 ps (same partial sign-off run) | r11, acf2fdd |
| Setup and hold, flat, both modes | met | func -545.7 ps setup (scan_in nets, since taken out of func timing with a proof), hold met; top at global route, estimated; not rerun on r11 | r10, 4a31325 |
| SLVT share | at most 28% a level | 6.0% top (routed), 12.3% partition (clock-tree netlist) | r11, f0539e9 |
| Clock skew across the hierarchy | at most 100 ps | 279.5 ps (SS), set inside the partitions; top at global route, estimated | r10, 4a31325 |
| Static IR drop, summed | at most 3% | not run, top not routed; partition alone 3.75% | r05, 114a0b3 |
| Scan shift through every chain | passes | routed top netlist with the partition's clock-tree netlist: pass, 18 chains | r11, f0539e9 |
| Four-state control outputs after reset | no X | none in 220 cycles | r08, 777bd2b |
| Partition outline at 53% | die near 1.4:1 | 85.968 x 138.240 um; die 434.688 x 304.320 um, die_area_um2 132,284, 1.428:1 | r05, 114a0b3; r11, acf2fdd |
| Partition cells | about 22,000 | 17,821 synthesized, 27,509 routed | r05, 114a0b3 |
| Top cells | about 17,000 | 37,896 placed, 47,318 routed | r11, acf2fdd |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking testbench of `tkr_top`, and simulation models of the SRAMs and the clock gate |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | model tests, generated test cases, bad inputs of the floorplan check |
| `constraints/` | SDC of each level, switched by mode (`func`, `shift`) |
| `flow/` | flow library (`common/`) and the scripts of each level |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, and
Python 3.11 with pytest. Sign-off is the machine's `signoff` command: only
its SIGNOFF PASS counts as signed off, and the project writes no copy or
wrapper of its checks.

## Building and testing

`build/` holds every result. Stages are keyed on the content of their inputs,
so a fresh checkout rebuilds only what changed.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests; `signoff run --only lock,design,bench,coverage,mutants` at both levels; the partition flow through global placement with its checks; `signoff run --early` at both levels; the top through placement on a stand-in view with the floorplan check and its bad inputs; the four-state simulation; every own check on its bad inputs |
| `make part-views` | `tkr_part` to GDS with its ECO and its views in `build/part/views` |
| `make top-eco` | `tkr_top` to GDS on the partition views, with its ECO on the routed database |
| `make signoff` | both levels from a clean checkout, then `signoff` at both levels, the project's own checks and the hand-off views |
| `make check-flat-timing check-skew check-slvt check-ir` | flat timing and skew across both levels, SLVT share, summed IR drop |
| `make check-four-state check-scan-shift` | four-state simulation of the RTL, scan shift through every chain of the netlists |

Each own check is shown to fail on its bad inputs by `make check-bad` and
`make check-sim-bad`. Where the `signoff` command cannot judge an item, it
stays in `signoff/pending` with a reason that starts with `tool:`; there is
no such item now.

`.ci/run` installs what CI needs and runs `make ci`.
