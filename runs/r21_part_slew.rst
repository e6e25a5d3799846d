=====================================================
r21: partition slew repair by rerouted repeaters
=====================================================

The partition of r20 (threshold ECO, commit 979a709) said OPEN at sign-off
on one item, 5 pins over the 250 ps slew limit at SS. r21 adds a stage
after that ECO, ``make part-slew`` (``flow/common/slew_eco.tcl``), which
works in a flow variant of its own (``base_slew``) on the extracted r20
database, and signs its result. Every run of this record used CPUs 12 to
14 and 3 threads while the top's flow held CPUs 0 to 11. Setup is at SS
and hold at FF, in ps.


1. Cause
========

The five pins lie on two nets. Their places and routes were read from the
r20 database (``base_eco/6_final.odb``) and its parasitics before any
change, and are given in the following table.

============ ============================ ========================= ===================== ================
Net          Driver                       Loads over the limit      Wire (r20)            Slew over
============ ============================ ========================= ===================== ================
``net5990``  ``place5991`` BUFx5, SLVT,   4 of 13: XOR and XNOR     176.1 um, 147.3 um    317.5 to 321.7
             at (31.8, 53.7) um           inputs at x = 76.5 um     of it on M2 and M3
``_03003_``  ``g_act[3].data_q[57]``      1 of 2: ``_25535_/A``     76.7 um, 69.1 um      253.0
             QN (SDFHx1), (35.0, 28.6)    (INVx1 at 84.0, 28.1)     on M5 and M6
============ ============================ ========================= ===================== ================

The weight SRAM pair fills x = 40.6 to 74.2 um and y = 2.2 to 86.2 um.
Nine loads of ``net5990`` sit within 15 um of their driver and see 79 to
135 ps, so the BUFx5 itself is strong enough. The four far loads lie east
of the pair, and the global route took their branch round its north end at
y = 100 um, mostly on M2 and M3. Their slew comes from the resistance of
that wire, which a wider driver does not reduce, so the branch needs a
repeater part way along it. ``_03003_`` crosses the pair on M5 and M6 from
an SDFHx1, whose own pin reads 249.0 ps with the whole wire behind it.


2. Fix
======

The stage reads the failing pins from the timer, groups them by net and
walks each net's routed wire from its driver to the farthest failing pin.
One BUFx4 (LVT) takes over exactly the failing pins (``insert_buffer
-load_pins``) at the point of that path nearest to halfway which lies
clear of the macros and a 2 um halo. The first version put the buffer of
``_03003_`` over the weight SRAM at (60.0, 14.2) um, so the halo rule was
added before any run went past legalization. Every other cell is LOCKED
around ``detailed_placement``. The nets on the new buffers' pins lose their
wires, and the incremental global route gives them guides. For the
detailed route every other net is held as a special net with its shapes
copied, and gets its own wire back afterwards. The database is written
before extraction, which would drop the router's patches, and it takes its
final name only after the checks below. The variant then runs the flow's
final report, extraction and GDS (``do-6_report do-gds``) and
``flow/common/report.tcl``, as ``part-eco`` does.

The stage fails when no pin misses at its start, when a failing pin is not
a load, when a buffer moves more than 5 um in legalization, when a net is
left unrouted, when the router writes no violation report or leaves a
marker, when setup or hold gets worse and negative, or when the slew misses
are not fewer. Run on its own result it stopped as it should::

    slew_eco.tcl: 0 slew misses before
    Error: slew_eco.tcl, 64 slew_eco.tcl: no slew miss to repair in .../base_slew/6_final.odb

The run of the committed script printed::

    slew_eco.tcl: net5990, 4 of 13 loads over, farthest 164.5 um of wire from the driver, buffer at (51.94, 100.25)
    slew_eco.tcl: _03003_, 1 of 2 loads over, farthest 76.7 um of wire from the driver, buffer at (76.28, 14.16)
    slew_eco.tcl: slew_buffer_010747 placed at (51.95, 100.17), 0.25 um from its plan
    slew_eco.tcl: slew_buffer_110748 placed at (76.30, 14.04), 0.22 um from its plan
    slew_eco.tcl: 28752 nets held with 652619 shapes
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.
    slew_eco.tcl: 0 routing markers left
    slew_eco.tcl: 2 buffers; setup 7.7 to 7.7 ps, hold 1.9 to 1.9 ps, slew misses 5 to 0

The router needed five passes (12, 2, 2, 2 and 0 markers) and 3 min 20 s,
at most 8.3 GB, and the whole stage 5 min 29 s. The final report,
extraction and GDS took 1 min 56 s more. The slew at the buffers' inputs
is 65.9 ps and 180.5 ps. A second run of the same script gave the same DEF,
byte for byte. The new wires are given in the following table, in um.

===================== ======= ======= ======= ======= ======= =======
Net                   M2      M3      M4      M5      M6      Total
===================== ======= ======= ======= ======= ======= =======
``net5990`` (r20)     49.5    97.8    17.7    9.5     1.6     176.1
``net5990``           1.4     4.2     6.1     50.7    25.7    88.1
``slew_net_010746``   23.0    50.4    0.4     2.2     3.5     79.6
``_03003_`` (r20)     0.6     3.2     3.7     25.2    43.9    76.7
``_03003_``           0.3     1.2     1.4     13.4    38.6    54.9
``slew_net_110747``   7.3     14.0                            21.4
===================== ======= ======= ======= ======= ======= =======


3. Router faults on the way
===========================

Three problems with OpenROAD's detailed router were met before the stage
ran through, and the script works round each of them.

- With every wire in place the router took up every net: track assignment
  placed 124,778 vertical wires, and its first pass had reached 10% after
  5 min 48 s. The run was stopped. r19's ECO came out of such a route with
  4,486 spacing markers on nets that it had not edited.
- With the other nets held as special nets it stopped on their
  global-route guides (``DRT-0218 Guide is not connected to design``), so
  the held nets' guides are dropped.
- It then routed to no marker and crashed while writing the pins' access
  points (``dbITerm::setAccessPoint``, signal 11). The routed level's 31,632
  stored access points are now removed first, and the router writes its
  own.


4. Sign-off
===========

``signoff run signoff/tkr_part.toml --out build/signoff/tkr_part -j 3
--record`` on the result, with the electrical row taken out of
``signoff/pending``, ended in 25 min 23 s with::

    PASS  routing      6 of 6 items passed, 248 s
    PASS  electrical   19 of 19 items passed, 496 s
    PASS  drc          3 of 3 items passed, 1122 s
    SIGNOFF PASS tkr_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first run with the row still in place failed electrical only because
nothing failed under it, and was stopped there. The worst slew at SS is
now 249.9 ps at ``output1860/A``, a pin that this ECO did not touch, so the
partition meets the limit with 0.1 ps to spare there. The bench figures
in ``runs/signoff.csv`` moved to an FP4 latency of 42 and rows of 43 (50 at
most) because the top's west station (commits 36f40b1 and 15fa069) landed
before this run, and the partition is tested through the top's testbench.

The partition views of the result were written with ``make part-views
PART_VIEWS=/work/main/build/part/views_r21``. The registers' mean clock
insertion is 276.9 ps at SS (259.0 to 303.5 ps), as in r20.
``build/part/views`` was not written. The figures of r20 and r21 are
compared in the following table.

================================ ======================== ========================
Figure                           r20                      r21
================================ ======================== ========================
Verdict                          OPEN (electrical)        PASS
Slew pins over 250 ps, SS        5                        0
Slew pins over 250 ps, TT and FF 4                        0
Worst slew, SS                   321.7 (``_26001_/A``)    249.9 (``output1860/A``)
Setup, func (SS)                 +7.7                     +7.7
Hold (FF), func and shift        +1.9                     +1.9
Placed cells                     26,904                   26,906
Cell area                        3,613.9 um2              3,614.1 um2
SLVT share                       12.3%                    12.3%
Wire length                      314,526 um               314,517 um
DRC markers beyond stock         0 (24,746 stock)         0 (24,755 stock)
Static drop                      0.41%                    0.41%
Clock skew, port skew            44.6, 26.3               44.6, 26.3
Slew ECO stage                   none                     5 min 29 s, 3 threads
Sign-off runtime, 3 cores        27 min                   25 min 23 s
================================ ======================== ========================


5. Not checked
==============

The top was not built on the r21 views, so neither flat timing, the skew
across the levels nor the port budgets were run on them. ``_03003_`` is a
scan chain net, and its buffer took only the inverter, so the chain's hop
from ``data_q[57]`` to ``data_q[56]`` stays a direct wire. The scan shift
simulation was not run on the new netlist, whose simulation in sign-off
(gatesim) passed. The new routes were judged by the router, extraction and
sign-off only, and no timing path through the two buffers was read by hand.
The buffer goes where the old route ran, and the new route of ``net5990``
reaches it partly over the weight pair on M5 and M6. A net whose new route
moves far from the old one can thus leave its buffer off the middle, and
the stage then fails on its slew check rather than placing a second
buffer. The held nets lose their global-route guides in the result, which
no later stage reads.
