==================================================
r14e: ECO of the routed r13 top, global route only
==================================================

The reworked ECO (``flow/common/eco.tcl``) was run on a copy of r13's
routed, extracted top with the finished partition views of r12, the case
of r14, with ``ECO_STOP_AFTER_ESTIMATE = 1``. It stops after the
incremental global route and its estimate, so no detailed routing was
run. The settings were those of ``TOP_ECO_SETTINGS``, on 2 threads: the
run took 3 min 9 s and 3.7 GB. Slacks are in ps, setup at SS and hold at
FF, and the estimates come from the global route.

1. Why r14 lost 695 ps of setup
===============================

r14's ECO started the incremental global route before its edits and
removed the wires of the changed nets only after them. The global router
counts the tracks when it starts, so every changed net was routed again
with its own old wire still taking up its tracks. In the north channel,
``fill_addr[17]`` (driver ``_43704_``, loads ``u_part_4/fill_addr[8]``
through its hold buffer, ``u_part_5/fill_addr[8]`` and ``place14091``) was
sent round the channel. The ECO now detaches the wires of the changed
nets before it starts the global route, and gives a net its own wire back
when its edits are taken out. The net reads as follows.

============================================ ============ ==========
``fill_addr[17]``                            capacitance  resistance
============================================ ============ ==========
r13, extracted                               25.4 fF      3.16 kohm
r13, global-route estimate                   22.1 fF      3.27 kohm
r14's order of steps, estimate               134.1 fF     20.20 kohm
r14, extracted after its reroute             157.0 fF     17.54 kohm
this ECO, estimate                           22.1 fF      3.27 kohm
============================================ ============ ==========

The hold buffer's place was not the cause. r14's legalizer had put the
buffer of ``u_part_4/fill_addr[8]`` at (32.832, 293.760) um, and this ECO
plans it at (32.709, 293.496), just outside the partition's row halo, and
the legalizer puts it at (32.724, 293.760).

2. Hold buffer places
=====================

Of the 226 hold edits, 189 are at partition pins and have 229 buffers
between them. Their distances, Manhattan, are given in the following
table.

====================================== ======= =======
Distance of each buffer                mean    max
====================================== ======= =======
planned place to legalized place       0.46 um 1.81 um
pin to legalized place                 1.73 um 3.13 um
pin to legalized place in r14          1.65 um 3.13 um
====================================== ======= =======

One chain of four buffers at ``u_gather.g_column[6].g_delay.row_q[4]/SI``
was legalized 2.17 um from its planned place and taken out.

3. Edits
========

The ECO made 349 edits. The following table gives those kept and those
taken out (``eco_edits.rpt``).

====================================== ===== ======= ==========
Kind                                   edits kept    taken out
====================================== ===== ======= ==========
setup resizes                          15    15      0
hold chains (354 buffers)              226   225     1 (moved)
slew repairs (107 resizes, 1 buffer)   108   105     3 (setup)
====================================== ===== ======= ==========

The three slew resizes taken out made setup worse below the 50 ps floor::

    eco.tcl: slew u_merge.g_row[14].row_q[112]$_DFF_P_ taken out, setup -5.6 to -6.8 ps
    eco.tcl: slew u_merge.g_row[15].row_q[54]$_DFF_P_ taken out, setup 46.6 to 41.6 ps
    eco.tcl: slew u_merge.g_row[7].row_q[112]$_DFF_P_ taken out, setup -5.6 to -6.8 ps

No edit broke a slew limit. The worst slacks read as follows.

======================================= ======== ======
Reading                                 setup    hold
======================================= ======== ======
r13, extracted                          -71.9    -40.1
r13, global-route estimate              -69.2    -1.6
after the ECO, global-route estimate    -69.2    -5.0
======================================= ======== ======

The worst setup path is r13's own (``u_part_7`` to
``u_merge.g_level1[2].u_node.take_right``). The worst hold after the ECO
is at ``u_part_0/scan_in[0]``, -0.8 before it, which no edit names.

4. DRT-1231
===========

The detailed router stops on DRT-1231 when a worker takes a pin into its
box by a wire end that lies on the pin, and none of the pin's access
points lies in the box. Its workers are 7 gcells (3.99 um) wide and are
offset by 0, -2 and -5 gcells in its first three passes. It splits wires on
their boxes' edges and leaves those ends without extension.

r13's wire of ``_01016_`` reaches ``u_merge.g_head[5].skip_row_q[4]/SI``
(an M2 pin from x 408.005 to 408.128 um) at its access point at
408.105 um, and was split at x 408.120 um, which is gcell 716. The pin's
access points lie at 408.033, 408.069 and 408.105 um. In the third pass
(offset -5) a worker starts at gcell 716, so it holds the wire end on the
pin and none of its access points. That pass runs only workers with
markers, and the ECO's new routes put markers there. r12's two SE pins
where the partition's ECO stopped (``bank_out_data[774]``,
``bank_out_data[623]``) have ends of this kind on gcells 121 and 114, also
on the third pass's worker edges, and all three stops came in that pass.

No placement change lies within 4 um of ``skip_row_q[4]``. OpenROAD's
``pin_access`` on the whole level, before and after r14's legalization,
gives every pin of the 47,582 unchanged cells the same preferred access
point, and no pin is left without one. The ECO's cells took no access
point away, so neither placement padding nor a keep-out would have
helped. Before the reroute the ECO removes the wires of every net with a
zero-extension end on a gcell line inside one of its own pins, so that the
router routes them afresh: 152 nets at r13's top, on 203 pins of which
197 are partition pins, and 14 in r12's partition. Both lists hold all three pins
that stopped. The scan-enable nets, kept out of the slew repair since r12,
are repaired again.

5. Not run
==========

* No detailed route and no extraction of the result: the reroute, the
  check of every edit on the extracted result (``ECO_ROUTED_CHECK``) and
  the fill stage are untested.
* Whether the router now passes its third pass was not tried.
* The estimate warns (EST-0026) that the global route misses the pins of
  the hold buffers above the partitions' north edge by one gcell, and of
  some unchanged flops too, so those nets are estimated slightly short.
* The partition's ECO was not run.
