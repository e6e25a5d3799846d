==============================================
r06: top level on the routed partition views
==============================================

``tkr_top`` was floorplanned, placed and given its clock tree on the
partition's own abstract and timing views, then global routed, detail
routed and written out (``make top-final``), on 6 threads. The partition
views are those of its routed database (LEF, GDS and the three Liberty
views, each written alone). Every figure below is at SS for setup and FF
for hold, in ps, from the flow's own reports unless a sign-off check is
named.

Floorplan
=========

The partition abstract measures 85.968 x 138.240 um. With the plan's
channels and the top column sized from the top's own cells, the die is
426.624 x 304.320 um (129,830 um2), 1.402 : 1, as the floorplan log
derives it::

    partition              85.968 x 138.240 um
    top cells              4336.0 um2, 535.3 um2 more as scan
    top column             4871.4 x 1.50 / (0.60 x 302.2) + 2 x 1.08 = 42.46 um, 42.624 um used
    channels           column 10.032, middle 11.904, north 11.904 um
    die                   426.624 x 304.320 um, 1.402 : 1

No channel had to be widened. All eight copies are R0 with their origins on
the 192 nm grid, and the floorplan check passes on the placed design.

Channel congestion
==================

On the stand-in view the middle channel carried 127% of its tracks at its
east end. The cause was placement, not the channel nets: the placer had
spread crossbar and merge cells into the mouths of the middle and north
channels, next to the column-3 bank outputs, and their local nets filled the
channel. Soft blockages now keep the global placer out of both channels
(``channels.tcl``), and the repeaters of the long channel nets are still
legalized into them.

The blockages stopped the placer as soon as it was also given the group
regions (GPL-0304): it counts every blockage and fixed cell of the die
against each region's free area. The group registers (register block,
fill entry, reset synchronizer, west cluster and fill stations) are
therefore spread over their boxes and held fixed during global placement,
so that their logic is drawn to them, and are released into regions before
the resizer. The legalizer keeps every other cell out of a region, so the
fill stations, whose column channel also holds tie cells of the partitions'
unused inputs, get no region.

The fill stations serve a column pair in both rows. Next to the entry
register in the north channel they put the entry bus beside both station
buses there, and the global route then overflowed in the north channel and
over ``u_part_5``. They now stand in the centre column channel below the
entry register, so that the entry bus and the south row's station buses run
down that channel on the vertical layers.

Clock tree
==========

The tree builder balances each partition clock pin against the top's
registers with the partition's longest internal tree path (377 ps at SS in
the published view), and pads the register tree to meet it. The top's
registers have a mean arrival of 884 ps at SS. ``clock_repair.tcl`` then
aligns the design in two ways before timing repair:

- The 27 registers in the west strip came last (979 ps), through a long
  leaf wire from the tree's level-3 node, and their act_valid and act_first
  inputs needed more hold delay than the same inputs had setup slack
  towards the partitions. They now hang on a branch of their own from the
  tree builder's delay chain, with repeaters every 60 um, and meet the mean
  arrival (884 ps).
- Each partition clock pin is delayed until the pin plus the middle of the
  partition's internal tree (333 ps) stands 60 ps after the top's mean. The
  pins then lie within 25 ps of each other.

The 60 ps are planned on purpose. The partition's ``act_in_valid`` slots
feed the enable of the clock gate of its input station, whose setup is
checked at the partition's early gate clock. With the west port's 355 ps
and the top's beat-valid logic (about 170 ps) that path is short by more
than 100 ps with the partitions aligned.

Global route
============

The first global routes overflowed in the north channel and over
``u_part_5`` (42,059 on the stand-in, 210 once the fill stations moved into
the centre column channel). With the fill stations below the entry register
the global route of the tree database converged with no overflow in 4.6
minutes::

    Total          6417892       1455182           22.67%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 927582 um
    [INFO GRT-0014] Routed nets: 54390

The flow's timing repair at global route then read -376.3 ps setup at SS,
with ``u_fill.entry_valid_q`` as the worst endpoint, and stopped at
-319.0 ps (RSZ-0062) with 1,156 hold endpoints to mend. Its incremental
global route after the repair went back into congestion iterations for more
than 30 minutes and was stopped. The next run skips repair at global route
(``SKIP_INCREMENTAL_REPAIR``) and leaves the last violations to the ECO on the
routed database.

Results
=======

The stand-in run and this run are compared in the following table. Figures
are the flow's, with estimated parasitics.

========================== ================ ================ ================
Figure                     stand-in, placed placed           clock tree
========================== ================ ================ ================
Die (um)                   435.3 x 297.8    426.6 x 304.3    426.6 x 304.3
Die ratio                  1.462            1.402            1.402
Top column (um)            43.4             42.6             42.6
Cells                      36,721           37,684           45,580
Cell area (um2)            5,320            5,387            6,151
SLVT share                 8.1%             7.0%             6.2%
Setup WNS (SS)             -83.7            -37.3            -122.9
Setup TNS (SS)             -364.7           -165.4           -1,823.5
Hold WNS (FF)              -39.4            -17.7            -6.2
Register arrival (SS)      n/a              n/a              882.8
Register spread (SS)       n/a              n/a              183.9
========================== ================ ================ ================

The merger loop was timed on the stand-in placement before the last RTL
changes: its worst path (level-2 take to the root's take, inside the
one-cycle loop) is 777 ps with 11 logic levels over 122 um, +60.7 ps at SS.

Not done
========

Detailed routing, the final database, the GDS and the top's sign-off run
were not reached in this run. The channel net table
(``flow/tkr_top/channel_nets.rst``) was last generated on the stand-in
placement, where the middle channel carried 127% of its tracks. It was not
made again on this design, because the global-route database with its guides
was not kept, and no congestion picture was made. R4 (every partition pin
reached with R0 copies) therefore rests on the floorplan check alone, and R7
on the zero overflow above. The insertion delay of 883 ps at SS and the
184 ps spread of the top's registers are too large for the 100 ps skew
target across the hierarchy (flat run in r07: 334.6 ps), so the top tree is
the next work ahead of routing.

.. image:: ../doc/img/tkr_top_place.png
   :width: 400
