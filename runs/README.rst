=====================
Tirano-TKR run record
=====================

Every flow run that decided something is listed in the following table, with
its record beside it. Slacks are at the slow corner (SS) for setup and the
fast corner (FF) for hold, in ps, from the flow's own reports with estimated
parasitics. DRC counts are given only for routed runs.

======= ============ ====================== ======== ========== ======= ========= ===== ============= =================
Run     Level        Stage reached          WNS      TNS        Hold    Overflow  DRC   Area um2      Record
======= ============ ====================== ======== ========== ======= ========= ===== ============= =================
r01     ``tkr_part`` synthesis x 3          n/a      n/a        n/a     n/a       n/a   2,158-2,465   r01_survivors
r02     ``tkr_part`` clock tree (4_cts)     +0.3     0          +6.5    n/a       n/a   3,402         r02_part_place
r03     ``tkr_top``  detailed placement     -626.2   -107,122   -39.1   n/a       n/a   6,305         r03_top_place
r04     both         RTL bench and mutants  n/a      n/a        n/a     n/a       n/a   n/a           r04_mutants
======= ============ ====================== ======== ========== ======= ========= ===== ============= =================

Area is the standard-cell area without macros. The top's figures rest on a
stand-in view of the partition and are estimates.
