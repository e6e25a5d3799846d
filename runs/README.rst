=====================
Tirano-TKR run record
=====================

Every flow run that decided something is listed in the following table, with
its record beside it. Slacks are at the slow corner (SS) for setup and the
fast corner (FF) for hold, in ps, from the flow's own reports with estimated
parasitics. DRC counts are given only for routed runs.

======= ============ ========================== ======== ========== ======= ========= ===== ============= =================
Run     Level        Stage reached              WNS      TNS        Hold    Overflow  DRC   Area um2      Record
======= ============ ========================== ======== ========== ======= ========= ===== ============= =================
r01     ``tkr_part`` synthesis x 3              n/a      n/a        n/a     n/a       n/a   2,158-2,465   r01_survivors
r02     ``tkr_part`` clock tree (4_cts)         +0.3     0          +6.5    n/a       n/a   3,402         r02_part_place
r03     ``tkr_top``  detailed placement         -626.2   -107,122   -39.1   n/a       n/a   6,305         r03_top_place
r04     both         RTL bench, coverage,       n/a      n/a        n/a     n/a       n/a   n/a           r04_mutants
                     mutants
r05     ``tkr_part`` routed, ECO, views,        +7.1     0          +5.0    0         0     3,607         r05_part_route
                     sign-off
r06     ``tkr_top``  clock tree (4_cts),        -122.9   -1,823.5   -6.2    0         n/a   6,151         r06_top_route
                     global route
r07     both         own timing checks          -496.4   -7,277.9   -3.7    n/a       n/a   n/a           r07_own_checks
r08     both         own simulations            n/a      n/a        n/a     n/a       n/a   n/a           r08_own_sims
r09     ``tkr_part`` grid, SRAM clocks, slew    -71.2    -236       +6.1    0         n/a   3,913         r09_part_closure
                     (global route)
r10     ``tkr_top``  clock trunk, fill          -129.4   -911.0     +9.6    0         n/a   6,099         r10_top_route
                     floorplan, global route
r11     ``tkr_top``  routed, extracted,         -47.7    -434.7     -39.6   0         0     6,293         r11_top_route
                     sign-off
r12     ``tkr_part`` gates split, routed,       -46.7    -122.5     -1.6    0         0     3,652         r12_part_gates
                     views, sign-off
r13     ``tkr_top``  gates split, routed        -7.2     -19.4      -40.1   0         0     6,380         r13_top_gates
                     (clock-tree views)
r14     ``tkr_top``  ECO of r13, rerouted       -767.2   -13,570.6  -11.0   0         0     6,408         r14_top_eco
                     (finished views)
r14e    ``tkr_top``  ECO of r13 to its          -69.2    n/a        -5.0    0         n/a   n/a           r14e_eco_estimate
                     global route
r15     ``tkr_part`` bitonic sorter,            +24.2    0          -11.2   n/a       n/a   2,988         r15_part_sorter
                     detailed placement
r16     ``tkr_top``  no gate cloning, routed,   -41.5    -1,710.2   -21.5   0         0     6,356         r16_top_integrity
                     finished views, sign-off
r17     ``tkr_part`` closure run, stopped at    n/a      n/a        n/a     >0        n/a   n/a           r17_part_closure
                     global route
r18     ``tkr_part`` bitonic sorter, routed,    -29.5    -430.3     -9.9    0         0     3,675         r18_part_route
                     sign-off before its ECO
r19     ``tkr_part`` clock nets on M5 and up,   -11.3    -70.5      +1.9    0         0     3,614         r19_clock_layers
                     routed, sign-off
r19     ``tkr_top``  clock nets on M5 and up,   +0.3     0          +9.6    0         n/a   6,291         r19_clock_layers
                     global route
r20     ``tkr_part`` threshold ECO, views,      +7.7     0          +1.9    0         0     3,614         r20_clock_balance
                     sign-off
r20     ``tkr_top``  balanced to the partition, -48.7    -293.0     +11.1   0         n/a   6,191         r20_clock_balance
                     global route
r21     ``tkr_part`` slew ECO, views, sign-off  +7.7     0          +1.9    0         0     3,614         r21_part_slew
r21     ``tkr_top``  west station, routed,      -19.3    -56.3      -27.4   0         n/a   7,040         r21_west_station
                     extracted
r22     ``tkr_top``  clock repeaters, global    +13.7    0          +14.4   0         n/a   7,130         r22_clock_repeaters
                     route
r22     ``tkr_top``  routed, threshold ECO,     +9.3     0          +2.6    0         5     n/a           r22_clock_repeaters
                     sign-off
r23     ``tkr_part`` rebuilt, views with input  +7.7     0          +1.9    0         0     3,614         r23_early_views
                     slews, sign-off
r23a    ``tkr_top``  early views, routed,       +6.4     0          -4.3    0         0     7,380         r23_early_views
                     threshold ECO
r23     ``tkr_top``  early views, routed,       +3.8     0          -5.1    0         0     7,460         r23_early_views
                     threshold ECO, sign-off
======= ============ ========================== ======== ========== ======= ========= ===== ============= =================

Area is the standard-cell area without macros. The figures of r03 rest on a
stand-in view of the partition and are estimates. Those of r05 are sign-off's
on the routed partition (DRC counts no marker beyond a stock block's). Those
of r06 are the flow's after the clock tree, with the global-route overflow of
the global route after the tree, and those of r07 are flat timing of the routed
partition with the top after its tree. Those of r09 and r10 are the
flow's at global route; neither run reached a routed database. Those of r11
are sign-off's, from its whole run on the routed top with the partition's
clock-tree views before any ECO (the flow's final report read -424.9 ps of
TNS). Those of r12 are sign-off's on
the routed partition before its ECO, and those of r13 and r14 the flow's final
reports, extracted, without a sign-off run. Those of r14e are global-route
estimates. Those of r15 are the flow's after detailed placement, with hold
before the clock tree. Those of r16 are sign-off's on the routed top before
any ECO, on the finished partition views of r12. r17 has no figures of a
whole run; its variants are compared in its record. Those of r18 are
sign-off's on the routed partition before its ECO. Those of r19 are the flow's
final report on the routed partition before its ECO, extracted (sign-off
read -11.3 ps and hold met), and the top's flow figures at global route.
Those of r21 are sign-off's on the partition after its slew ECO, and the
top's flow figures on the routed, extracted database before its ECO. Those of r22 are the flow's at global route, and sign-off's on the
routed top after its threshold ECO (5 routing markers left by the detailed
route). Those of r23 are sign-off's on the partition and on the second
top after its threshold ECO, and those of r23a the flow's final report on
the first top after its threshold ECO.
