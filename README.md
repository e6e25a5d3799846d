# Tirano-TKR

Tirano-TKR is the top-k outlier channel reorder unit of an LLM inference
accelerator, built in ASAP7 for a 1.125 GHz clock. It takes a stream of BF16
activation beats (64 channels a cycle), finds each token's k largest channels,
sends them on as a BF16 side tile with 12-bit indices, packs the rest to FP4
(E2M1) with E8M0 block scales, and gathers the selected channels' weight rows
through a 16-bank crossbar. It is built as two levels: the partition
`tkr_part`, hardened once and placed eight times with four SRAMs each, and the
top `tkr_top`.

<img src="doc/img/tkr_part_cts.png" width="260" alt="tkr_part after clock tree synthesis">

`tkr_part` after clock tree synthesis (run r02): the ring pair to the west and
the weight pair to the east along the south edge.

**The design is not signed off.** The RTL, testbench, specification and the
partition flow to the clock tree are in place. Routing, views, the assembled
top and every sign-off check beyond the function checks are still open, as
`signoff/pending` lists.

## Targets and results

The targets of the specification are compared with the measured results in
the following table. Each figure names the run that made it (see `runs/`)
and the commit that the run was made from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 64 channels a cycle | 64 | bench test=workload (RTL), r04, 9385852 |
| First FP4 beat and side tile | fixed, at most 44 cycles | 41 for every token | bench, every run (RTL), r04, 9385852 |
| Last gathered row | at most 52 cycles | 49 (all rows in one bank) | bench test=banks (RTL), r04, 9385852 |
| Setup, partition (SS) | WNS >= 0 | +0.3 ps after the tree, estimated parasitics | r02, 5d78b62 |
| Hold, partition (FF) | WNS >= 0 | +6.5 ps after the tree, estimated parasitics | r02, 5d78b62 |
| Setup, top (SS) | WNS >= 0 | -626.2 ps placed, stand-in partition view | r03 |
| Setup and hold, flat, both modes | met | not run | |
| SLVT share | at most 28% a level | 16.5% partition (r02); 6.7% top (r03) | r02, r03 |
| Clock skew across the hierarchy | at most 100 ps | not run | |
| Static IR drop | at most 3% (1.0% + 2.0%) | not run | |
| Partition cells | about 22,000 | 25,186 after the tree | r02 |
| Top cells | about 17,000 | 44,578 placed | r03 |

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
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants` at both levels, the partition flow through global placement with its checks, `signoff run --early` at both levels, and the floorplan check |
| `make part-place` | `tkr_part` through detailed placement |
| `make part-cts` | `tkr_part` through the clock tree |
| `make top-place` | `tkr_top` through detailed placement |

`.ci/run` installs what CI needs and runs `make ci`.
