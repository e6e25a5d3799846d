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

`tkr_part` routed (run r12, `make part-pictures`): the ring pair and the
weight pair along the south edge, station logic above them.

**The design is not signed off.** The RTL is frozen (specification,
section 13). Both levels are routed to GDS and each has a whole, recorded
sign-off run in both modes. The partition (r12) passes routing, DRC, LVS and
its static drop, and misses setup by 46.7 ps, hold by 1.6 ps, and the slew,
clock slew and port skew limits, before its ECO, which has not completed a
reroute. The top's first recorded run is that of r11, routed on the partition's
clock-tree views and before any ECO: it passes routing, DRC and its static
drop, and misses setup by 47.7 ps, hold by 39.6 ps and the clock slew limit
inside its own gated trees. The top's clock gates are now split by location
(r13), and that top routes with no violation. Its whole sign-off run
with the routed partition's GDS (`make top-final-views`) passes routing
and DRC, misses setup by
71.9 ps and hold by 40.1 ps, and fails on a clock gate that the flow's
timing repair copied without its clock pin: the register
`u_fp4_out.fp4_last` is never clocked, so the final netlist fails its
gate-level runs (runs/r14_top_eco.rst). The top was also routed on the
partition's clock-tree LEF, and six shorts remain. Its ECO (r14) routed
clean but made setup worse (-767.2 ps). What is open is listed in `signoff/pending`.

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
| Setup, partition (SS) | WNS >= 0 | -46.7 ps on the output cand_out_value[33], -25.2 ps inside (7 endpoints), sign-off, routed, before the ECO (r05: +7.1 ps) | r12, fb576d9 |
| Hold, partition (FF) | WNS >= 0 | -1.6 ps, 7 endpoints, same sign-off run (r05: +5.0 ps) | r12, fb576d9 |
| Partition DRC, routing, LVS | no class beyond a stock block's; no marker | drc, routing and lvs pass | r12, fb576d9 |
| Partition slew and clocks | 250 ps; clock slew 60 ps; port skew 44.4 ps | 826 ps (225 pins at SS); 164.1 ps (12 pins); 52.2 ps (17 registers), same sign-off run | r12, fb576d9 |
| Static IR drop, partition | at most 1.0% | 0.44% (2.77 mV), same sign-off run | r12, fb576d9 |
| Setup, top (SS) | WNS >= 0 | -21.3 ps placed, -3.2 ps after the tree, +0.8 ps at global route (flow, estimated); routed: -47.7 ps, 23 endpoints (whole sign-off run, routed top before any ECO, partition clock-tree views); r13 routed, finished partition views: -71.9 ps, 18 endpoints (whole sign-off run) | r11, b443917; r13, 102d84a |
| Top global route overflow | 0 | 0 with 0.15 to 0.30 of every layer kept back; north channel at 75% of its tracks against the plan's 60% | r11, acf2fdd |
| Top detailed route, DRC, LVS | no violation | routing and drc pass; lvs open: 44,136 n-wells untapped inside the partition's clock-tree GDS, which has no fill (whole sign-off run); r13: routing and drc pass, lvs 6 shorts (routed on the clock-tree LEF), and the final netlist fails rtl, equiv and gatesim on the unclocked u_fp4_out.fp4_last | r11, b443917; r13, 102d84a |
| Hold, top (FF) | WNS >= 0 | -39.6 ps, 30 endpoints (same sign-off run); -3.1 ps at TT; r13: -40.1 ps, 129 endpoints (whole sign-off run) | r11, b443917; r13, 102d84a |
| Top clock slew and electrical | clock slew 60 ps at TT; slew 320 ps | 143.2 ps on 174 clock pins; 222 pins over at SS, worst 523 ps (same sign-off run); r13 (gates split): 303.0 ps on 170 pins; 271 pins over, worst 589.7 ps | r11, b443917; r13, 102d84a |
| Setup and hold, flat, both modes | met | func: setup -105.3 ps at SS (198 endpoints), hold -39.6 ps at FF (123); shift: setup met, hold -39.6 ps; routed top of r11 with the routed partition of r12, extracted | r11 and r12, b443917 |
| SLVT share | at most 28% a level | 6.0% top, 12.1% partition, both routed | r11 and r12, b443917 |
| Clock skew across the hierarchy | at most 100 ps | 316.6 ps (SS), 256.3 ps (FF); top registers spread 195.5 ps, each partition's 81 to 107 ps; routed and extracted | r11 and r12, b443917 |
| Static IR drop, summed | at most 3% | 1.94%: partition 0.44%, top 1.50% (both sign-off runs) | r11 and r12, b443917 |
| Scan shift through every chain | passes | routed top netlist of r11 with the routed partition netlist of r12: pass, 18 chains; partition alone: pass, 2 chains | r11 and r12, b443917 |
| Four-state control outputs after reset | no X | none in 220 cycles | r08, 777bd2b |
| Partition outline at 53% | die near 1.4:1 | 85.968 x 138.240 um; die 434.688 x 304.320 um, die_area_um2 132,284, 1.428:1 | r05, 114a0b3; r11, acf2fdd |
| Partition cells | about 22,000 | 17,821 synthesized, 27,005 routed | r12, fb576d9 |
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
| `doc/integration.rst` | integration notes: outline, pins, power, clock, reset, scan, budgets, hand-off views |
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
| `make part-views` | `tkr_part` to GDS with its ECO and its views in `build/part/views`; with `PART_ECO=0` the views of the routed database before the ECO |
| `make top-eco` | `tkr_top` to GDS on the partition views, with its ECO on the routed database |
| `make top-final-views` | the routed `tkr_top` before its ECO, with the GDS of the partition views in `TOP_ECO_VIEWS` merged in (`build/top/results/asap7/tkr_top/base_views`) |
| `make signoff` | both levels from a clean checkout, then `signoff` at both levels, the project's own checks and the hand-off views |
| `make handoff` | the hand-off views and their manifest in `build/handoff`, from the final results or those named in `HANDOFF_TOP_RESULTS` and `HANDOFF_PART_VIEWS`; `make handoff-bad` runs its checks on bad inputs |
| `make check-flat-timing check-skew check-slvt check-ir` | flat timing and skew across both levels, SLVT share, summed IR drop |
| `make check-four-state check-scan-shift` | four-state simulation of the RTL, scan shift through every chain of the netlists |

Each own check is shown to fail on its bad inputs by `make check-bad` and
`make check-sim-bad`. Where the `signoff` command cannot judge an item, it
stays in `signoff/pending` with a reason that starts with `tool:`; there is
no such item now.

`.ci/run` installs what CI needs and runs `make ci`.
