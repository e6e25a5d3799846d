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

`tkr_top` routed (run r23): eight copies of `tkr_part` in two rows, the
channels between them, the west strip with the west station and the top's
own column on the east side.

**The design is not signed off.** The partition of the present RTL says
PASS at sign-off (r23, the same layout as r21). The top of r23 was placed,
clocked and routed on the partition's clock-tree views, whose inputs now
carry slews in place of driving cells and a 100 ps slew limit, with an M6
pair over every second partition pair. At sign-off after its threshold ECO
it passes routing, LVS and the static drop (VDD 1.52%, VSS 1.46%) and meets
setup (+3.8 ps), but misses hold at FF by 5.1 ps on 6 partition inputs and
the slew limit on 19 pins (run record r23_early_views). `.ci/run` passed
from a fresh clone of 8e488e7 with an empty HOME (38 min on 3 CPUs). What
is open is listed in `signoff/pending`; each run is described in `runs/`.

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
| Setup, top (SS) | WNS >= 0 | +3.8 ps after the threshold ECO | r23 sign-off without drc, 6d32fe5 |
| Hold, top (FF) | WNS >= 0 | -5.1 ps on 6 partition inputs, func and shift; +12.6 ps at SS | r23 sign-off without drc, 6d32fe5 |
| Top LVS, DRC, routing | no violation | LVS and routing pass; DRC not run on r23 (r21: pass) | r23 sign-off without drc, 6d32fe5; r21 dc4d981 |
| Top clock slew, port skew, slew | 60 ps at TT; 44.4 ps; 320 ps | pass; 48.9 ps (22 port registers over); 19 pins over at SS, worst 379.6 ps | r23 sign-off without drc, 6d32fe5 |
| Setup, partition (SS) | WNS >= 0 | +7.7 ps after both ECOs | r23 sign-off (PASS), 8e488e7 |
| Hold, partition (FF) | WNS >= 0 | +1.9 ps; shift +1.9 ps | r23 sign-off (PASS), 8e488e7 |
| Partition slew, clock slew, port skew | 250 ps; 60 ps; 44.4 ps | none over, worst 249.9 ps at SS; 36.0 ps; 26.3 ps | r21 sign-off, bab013d |
| Setup and hold, flat | met | func setup -8.2 ps at SS (2 endpoints into `u_part_4`); hold at SS +12.6 ps in func and shift; hold at FF -10.1 ps in func and shift (38 endpoints into `u_part_4`); shift setup +528.7 ps | r23 pair, extracted, `make check-flat-timing`, 6d32fe5 |
| Partition port budgets, flat | every copy's ports within the partition's budgets | of 15,851 judged ports at SS, 27 over on the late side (worst `u_part_4/cfg_beats[6]`, -124.0 ps) and 275 on the early side (worst `u_part_4/act_in_data[11]`, -39.6 ps); at FF 758 over on the early side (worst `u_part_4/act_in_data[11]`, -40.4 ps) | r23 pair, `make check-flat-budgets`, 6d32fe5 |
| Clock skew across the hierarchy | at most 100 ps | 119.5 ps at SS, registers spread 96.9 ps; 76.2 ps at FF | r23 pair, extracted, `make check-skew`, 6d32fe5 |
| Static IR drop | 3% summed; top 2% | summed 1.93% (`make check-ir`); top 1.52% (VDD), 1.46% (VSS); partition 0.41% | r23 top (`signoff --only levels,power,ir`, 412.4 mW) and r23 partition sign-off, 2772e49 |
| SLVT share | at most 28% a level | 6.0% top, 12.3% partition | r23 top after its threshold ECO and r23 partition, `make check-slvt`, 6d32fe5 |
| Die outline | at most 132,285 um2 | 132,284 um2, 434.688 x 304.320 um | r16 sign-off (goals) |
| Partition cells | about 22,000 | 17,718 synthesized, 26,906 routed | r23 (as r21) |
| Top cells | about 17,000 | 56,363 at global route and routed | r23 |

## Closed and open

Closed in the design and shown by a run: the netlist integrity of the top
(no clock pin without a driver, r16), the frozen outline, eight R0 copies
on the 192 nm grid with every partition pin routed (design review R4), the
bitonic partial sorter of the requirements (design review D1, r15), and the
partition's sign-off (r23, as r21).

Closed at the top by r23's sign-off: setup at every corner, the clock slew
limit, routing, LVS and the static drop.

Open: hold at FF on 6 partition inputs (-5.1 ps), the top's slew (19 pins),
port skew (48.9 ps against 44.4 ps), flat timing, skew across the hierarchy
and the port budgets on the r23 pair, the top's DRC on r23, the north
channel at 81% of its tracks against 60% (R7, r22), and the release. The
buffer ECO, which puts hold buffers and repeaters on the routed top, has
not run on the r23 top.

Both levels repair their last setup and slew misses by threshold-voltage
swaps on the routed database (`flow/common/vt_eco.tcl`): ASAP7's R, L and
SL cells share outline, pins and metal, so no wire is rerouted. New buffers
follow (`flow/common/route_eco.tcl`): a repeater halfway along each wire
whose far loads miss the slew limit or, at the top, whose resistance slows
a failing path, and delay buffers beside each endpoint under the hold
target at FF. Only the nets on the new buffers' pins and those of the cells
beside them are routed again, while every other wire is held. Nets that
detailed routing or a buffer ECO leaves with markers are routed again the
same way in a session of their own, with the nets within 2 um of each
marker (`flow/common/route_fix.tcl`). The buffer ECO has not run on the r23
top, and sign-off reads the top after its threshold-voltage ECO.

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
| `make top-eco` | `tkr_top` to GDS on the partition views, with its threshold-voltage ECO on the routed database (`TOP_CORES` threads; `make signoff` gives 8 up to global route and 12 after); `make top-buffer-eco` adds the buffer ECO, which is not yet read by sign-off |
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
