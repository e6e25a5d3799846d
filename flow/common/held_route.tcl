# ============================================================================
# held_route.tcl
# Detailed route of a few nets with every other wire held
# ============================================================================

# Signal nets of the cells within radius of a box, in dbu, each box an
# inst's outline or a marker, cells in skip left out
proc nets_near {boxes radius skip} {
    set block [ord::get_db_block]
    set bucket [ord::microns_to_dbu 10.0]
    set areas {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [list [expr {$x0 - $radius}] [expr {$y0 - $radius}] [expr {$x1 + $radius}] [expr {$y1 + $radius}]]
        lassign $area x0 y0 x1 y1
        for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
            for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
                dict lappend areas "$bx,$by" $area
            }
        }
    }
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [dict exists $skip [$inst getName]]} continue
        set box [$inst getBBox]
        set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bucket}],[expr {([$box yMin] + [$box yMax]) / 2 / $bucket}]"
        if {![dict exists $areas $key]} continue
        set near 0
        foreach area [dict get $areas $key] {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                set near 1
                break
            }
        }
        if {!$near} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Nets and boxes (dbu) of a violation report's markers
proc marker_nets {report} {
    set names {}
    set boxes {}
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {[string match "*srcs:*" $line]} {
            foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
                lappend names $name
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
        }
    }
    close $stream
    return [list [lsort -unique $names] $boxes]
}

# Routes the nets of routed, which have no wire, while every other wire is
# held, and returns the number of markers left. The detailed router takes
# up every net that has a wire. Its first pass over the partition had
# reached 10% after 5 min 48 s on 3 threads, and r19's ECO came out of such
# a route with 4,486 spacing markers on nets that it had not edited. Every
# other net is therefore held for the route as a special net, whose shapes
# are fixed, and gets its own wire back after. Its guides are dropped,
# because the router stops on a guide that no routed net owns (DRT-0218).
proc held_route {routed report end_iteration unrouted_db} {
    set held {}
    set shape_count 0
    set paths [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
    set decoder [odb::dbWireDecoder]
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [dict exists $routed [$net getName]]} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set started 0
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode in $paths} {
                set started 0
                continue
            }
            if {$opcode == $::odb::dbWireDecoder_JUNCTION} {
                error "held_route.tcl: [$net getName] has a junction, which the hold does not copy"
            }
            set shape ""
            if {$opcode == $::odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
            } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint_ext] 0 1]
            }
            if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
                if {$started} {
                    set shape [$wire getShape [$decoder getJunctionId]]
                }
                set started 1
            } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
                set shape [$wire getShape [$decoder getJunctionId]]
            } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
                # A patch is stored as four offsets from the last point, which
                # the decoder's own accessor cannot return to Tcl.
                set id [$decoder getJunctionId]
                lassign $point x y
                odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + [$wire getData $id]}] \
                    [expr {$y + [$wire getData [expr {$id + 1}]]}] [expr {$x + [$wire getData [expr {$id + 2}]]}] \
                    [expr {$y + [$wire getData [expr {$id + 3}]]}] NONE
                incr shape_count
            }
            if {$shape eq ""} {
                continue
            }
            if {$shape eq "NULL"} {
                error "held_route.tcl: a shape of [$net getName] could not be read"
            }
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shape_count
        }
        odb::dbWire_detach $wire
        $net clearGuides
        $net setSpecial
        dict set held [$net getName] [list $net $wire $swire]
    }
    puts "held_route.tcl: [dict size $held] nets held with $shape_count shapes"

    # The router stopped with a segmentation fault in its update of the pins'
    # access points (dbITerm::setAccessPoint) while the routed level's own were
    # still stored. It computes them afresh in any case.
    set access_points [$block getAccessPoints]
    foreach point $access_points {
        odb::dbAccessPoint_destroy $point
    }
    puts "held_route.tcl: [llength $access_points] stored access points removed"

    detailed_route -output_drc $report -droute_end_iter $end_iteration -verbose 1

    dict for {name entry} $held {
        lassign $entry net wire swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        odb::dbWire_attach $wire $net
    }

    if {![design_is_routed -verbose]} {
        file mkdir [file dirname $unrouted_db]
        write_db $unrouted_db
        error "held_route.tcl: nets are left unrouted, database in $unrouted_db"
    }
    if {![file exists $report]} {
        error "held_route.tcl: the router wrote no violation report $report"
    }
    set stream [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    puts "held_route.tcl: $markers routing markers left in $report"
    return $markers
}
