=====================================================
r20: clock balance across the levels, threshold ECO
=====================================================

The partition was rebuilt from the committed flow of r19 (commit dafbe1c
and later change only its views and ECO), and its routed result is the same
as r19's: 16,786 markers after the first detailed route pass, as in r19, on
8 threads. The top was then built again on the partition's views after the
new ECO. Figures are at SS for setup and FF for hold, in ps.


1. Probes on the partition after its tree
=========================================

Three probes ran on the r19 partition's tree database (``4_cts.odb``) with
placement parasitics, each in a session of its own. They decided the
changes of this run.

Skew search. OpenSTA's ``report_clock_skew`` follows every wire and gate
from each register's output to every pin with a setup or hold check, clock
gate enables among them. With the project's clock wire setting
(``flow/common/setup_rc.tcl``) it read::

    gates counted     setup skew 127.6 ps  u_list.list_final (339.1) to u_shadow.u_even_gate.u_icg_c2/CLK (211.5)
    enables cut       setup skew  61.4 ps  g_act[1].data_q[25] (365.8) to g_act[1].data_q[125] (289.2), CRPR 15.1
    both              hold skew -100.9 ps  u_list.entry_value[217] (304.6) to u_list.entry_value[230] (355.3), CRPR 50.2

``set_disable_timing`` on the enable pins did not take the gates out of the
search (the same 127.6 ps); disconnecting the pins in the session did. The
hold pair shares its whole clock path down to one leaf, and
``report_checks`` between the two flops shows the 50.2 ps of common path
pessimism given back to the hold slack, while the skew report subtracts it
a second time. The flat check (``scripts/flat_timing.tcl``) now cuts the
enables for its held figure, prints the figure with the gates from a
session of its own, and recomputes OpenSTA's worst hold pair with the
pessimism given back.

SRAM clock pins. With the platform's estimate for clock wires (51 ohm/um)
the ring SRAMs' clock pins read 396 ps against the registers' 288 to 317,
because their buffers take the clock from the net above the nearest free
leaf. With the project's M5 setting they read 323.9 to 324.9 ps against a
mean of 315.4 ps, and the weight SRAMs 289.4 and 301.3 ps, all within the
12 ps that a rebalancing step would have allowed. The step was written and
tried, moved nothing, and was not kept.

Threshold ECO. ``flow/common/vt_eco.tcl`` with a setup target of 40 ps took
the tree database from 9 slew misses to none (2 drivers) and setup from
+0.6 to +32.7 ps (109 cells one flavour faster), with hold unchanged at
+1.55 ps. Two faults of OpenROAD were met on the way and are worked round in
the script: a swap drops the parasitics of the nets on the cell's pins
(a hold miss of -6.9 ps appeared on a path with no swapped cell until the
parasitics were loaded again), and the incremental update left the worst
slack at -579 ps while every path read +32 ps (delays are computed afresh
after each batch). A search for hold paths after swaps crashed (edge index
out of range), so the script repairs no hold.
