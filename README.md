# Tirano-TKR

Tirano-TKR is the top-k outlier channel reorder unit of an LLM inference
accelerator, built in ASAP7 for a 1.125 GHz clock. It takes a stream of BF16
activation beats (64 channels a cycle), finds each token's k largest channels,
sends them on as a BF16 side tile with 12-bit indices, packs the rest to FP4
(E2M1) with E8M0 block scales, and gathers the selected channels' weight rows
through a 16-bank crossbar. It is built as two levels: the partition
`tkr_part`, hardened once and placed eight times with four SRAMs each, and the
top `tkr_top`.

<img src="doc/img/tkr_top_route.png" width="320" alt="tkr_top routed">

`tkr_top` routed (run r22): eight copies of `tkr_part` in two rows, the
channels between them, the west strip with the west station and the top's
own column on the east side.

**The design is not signed off.** The partition of the present RTL (r21)
says PASS at sign-off. The top of r22, rebuilt with repeaters on long
clock nets, new bump sites and 0.05 of M4 and M6 kept back at global route,
meets setup (+9.3 ps) and hold (+2.6 ps) in both modes and the clock slew
limit at sign-off after its threshold ECO. It still misses 19 slew pins,
the top's 2% share of the static drop on VSS (2.0025%), and routing and LVS on one pair of
nets whose markers the detailed route left (run record
r22_clock_repeaters). `.ci/run` passed from a fresh clone of 09b2320 with
an empty HOME (45 min on 3 CPUs). What is open is listed in
`signoff/pending`; each run is described in `runs/`.

## Targets and results

The following table compares each target of the specification with the
last measured result, the run that made it and the commit it was made
from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 64 channels a cycle | 64 | bench, RTL with the bitonic sorter, r15, c3114c7 |
| First FP4 beat and side tile | fixed, at most 44 cycles | 42 for every token | bench, r21, 15fa069 |
| Last gathered row | at most 52 cycles | 50 (all rows in one bank) | bench, r21, 15fa069 |
| Coverage, lines and branches | 90% at each level | 100% and 100% at both levels | r15, c3114c7 |
| Mutants | 26 of 30 and 14 of 20 | pass at both levels | r16 sign-off (top); `make ci-function` with the bitonic sorter (both levels), 441e6d8 |
| Setup, top (SS) | WNS >= 0 | +9.3 ps after the threshold ECO | r22 sign-off without drc, bbd181d |
| Hold, top (FF) | WNS >= 0 | +2.6 ps; shift +2.6 ps | r22 sign-off without drc, bbd181d |
| Top LVS, DRC, routing | no violation | r22: 5 routing markers and 1 short between two nets (route_fix stopped); r21: pass | r22 sign-off without drc; r21 dc4d981 |
| Top clock slew, slew | 60 ps at TT; 320 ps | 48.0 ps; 19 pins over, worst 371.2 ps | r22 sign-off without drc, bbd181d |
| Setup, partition (SS) | WNS >= 0 | +7.7 ps after both ECOs | r21 sign-off, bab013d |
| Hold, partition (FF) | WNS >= 0 | +1.9 ps; shift +1.9 ps | r21 sign-off, bab013d |
| Partition slew, clock slew, port skew | 250 ps; 60 ps; 44.4 ps | none over, worst 249.9 ps at SS; 36.0 ps; 26.3 ps | r21 sign-off, bab013d |
| Setup and hold, flat | met | func setup -88.9 ps at SS (10 endpoints, fill path into `u_part_3`), hold -8.6 ps at FF (63); shift setup +519.0 ps | r22 pair, extracted, `make check-flat-timing`, 93bc2b0 |
| Partition port budgets, flat | every copy's ports within the partition's budgets | 1,119 of 15,851 ports over at SS (worst `u_part_0/act_in_data[0]`, 703.3 ps against 460), 957 at FF | r16 top with r12 partition, `make check-flat-budgets`, 45bfbef |
| Clock skew across the hierarchy | at most 100 ps | 110.9 ps at SS, registers spread 90.8 ps; 76.4 ps at FF | r22 pair, extracted, `make check-skew`, 93bc2b0 |
| Static IR drop | 3% summed; top 2% | summed 2.41% (`make check-ir`); top 1.97% (VDD), 2.0025% (VSS); partition 0.41% | r22 top and r21 partition sign-off, fb6f4e5 |
| SLVT share | at most 28% a level | 6.3% top, 12.3% partition | r22 top after its threshold ECO and r21 partition, `make check-slvt`, fb6f4e5 |
| Die outline | at most 132,285 um2 | 132,284 um2, 434.688 x 304.320 um | r16 sign-off (goals) |
| Partition cells | about 22,000 | 17,718 synthesized, 26,906 routed | r21 |
| Top cells | about 17,000 | 53,654 at global route | r22 |

## Closed and open

Closed in the design and shown by a run: the netlist integrity of the top
(no clock pin without a driver, r16), the frozen outline, eight R0 copies
on the 192 nm grid with every partition pin routed (design review R4), the
bitonic partial sorter of the requirements (design review D1, r15), and the
partition's sign-off (r21).

Closed at the top by r22's sign-off: setup and hold in func and shift at
every corner, and the clock slew and port skew limits.

Open: the top's slew (19 pins) and VSS drop (2.0025% against 2%), one pair
of nets with routing markers in r22, flat timing and skew across the
hierarchy on the r22 pair, the port budgets measured flat (r16 figures),
the north channel at 81% of its tracks against 60% (R7), and the release.

Both levels repair their last setup and slew misses by threshold-voltage
swaps on the routed database (`flow/common/vt_eco.tcl`): ASAP7's R, L and
SL cells share outline, pins and metal, so no wire is rerouted. New buffers
follow (`flow/common/route_eco.tcl`): a repeater halfway along each wire
whose far loads miss the slew limit or, at the top, whose resistance slows
a failing path, and delay buffers beside each endpoint under the hold
target at FF. Only the nets on the new buffers' pins and those of the cells
beside them are routed again, while every other wire is held. At the top
this step stopped on r22 with nets left unrouted, and sign-off reads the
top after its threshold-voltage ECO. Nets that detailed routing leaves with
markers are routed again the same way, with the nets within 2 um of each
marker (`flow/common/route_fix.tcl`).

The partition views give the registers' mean clock insertion at each corner
(`tkr_part_CORNER.clock`), and the top balances its registers to it. Each
Liberty view is written with slews on its inputs instead of the
constraints' driving cells, 10 ps for hold and 100 ps for setup on data
inputs and 40 ps on the clock, and every data input carries a
`max_transition` of 100 ps, so that the top drives it no slower than its
arcs assume. The top is placed, clocked and routed on the views of the
partition's clock tree and takes the finished views from its ECO on.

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
| `make part-views` | `tkr_part` to GDS with its threshold-voltage and slew ECOs and its views in `build/part/views` (Liberty, LEF, netlist, SPEF, GDS and the register insertion of each corner); with `PART_ECO=0` the views of the routed database before the ECOs |
| `make top-eco` | `tkr_top` to GDS on the partition views, with its threshold-voltage ECO on the routed database (12 threads, `TOP_CORES`); `make top-buffer-eco` adds the buffer ECO, which stopped on r22 with nets left unrouted and is not yet read by sign-off |
| `make top-final-views` | the routed `tkr_top` before its ECO, with the GDS of the partition views in `TOP_ECO_VIEWS` merged in (`build/top/results/asap7/tkr_top/base_views`) |
| `make signoff` | both levels from a clean checkout, then `signoff` at both levels, the project's own checks and the hand-off views |
| `make handoff` | the hand-off views and their manifest in `build/handoff`, from the final results or those named in `HANDOFF_TOP_RESULTS` and `HANDOFF_PART_VIEWS`; `make handoff-bad` runs its checks on bad inputs |
| `make check-flat-timing check-skew check-slvt check-ir` | flat timing and skew across both levels, SLVT share, summed IR drop |
| `make check-flat-budgets` | every port of every partition copy in the flat design against the partition's port budgets (the table of `make handoff`) |
| `make check-four-state check-scan-shift` | four-state simulation of the RTL, scan shift through every chain of the netlists |

Each own check is shown to fail on its bad inputs by `make check-bad` and
`make check-sim-bad`. Where the `signoff` command cannot judge an item, it
stays in `signoff/pending` with a reason that starts with `tool:`; there is
no such item now.

`.ci/run` installs what CI needs and runs `make ci`.
