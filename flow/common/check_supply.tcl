# ============================================================================
# check_supply.tcl
# Supply connectivity check, stops the flow
# ============================================================================

set block [ord::get_db_block]

# Cells added since the grid was built get their supply pins here. A pin
# that no connection rule names stays off its net and fails below.
global_connect

# Supply pins of every instance
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "check_supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr floating
        }
    }
}

# Until detailed placement, cells off the rows cannot reach the rails, so
# the grid is then checked with its fixed instances (macros, taps) alone.
set rows [$block getRows]
set row_y [[lindex $rows 0] getOrigin]
set row_height [[[lindex $rows 0] getSite] getHeight]
set off_row 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
        continue
    }
    if {![$inst isPlaced] || ([lindex [$inst getLocation] 1] - [lindex $row_y 1]) % $row_height} {
        incr off_row
    }
}
set scope {}
if {$off_row} {
    set scope -floorplanning
    puts "check_supply: $off_row cells are not on rows yet, so only fixed instances are checked"
}

# Grid of each supply net
set failed 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
        continue
    }
    if {[catch {check_power_grid -net [$net getName] {*}$scope} message]} {
        puts "check_supply: [$net getName] fails check_power_grid: $message"
        incr failed
    }
}

if {$floating || $failed} {
    error "check_supply: $floating supply pins off their net, $failed supply nets not connected"
}
puts "check_supply: every supply pin is on its net and every grid is connected"
