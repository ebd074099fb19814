read_db build/raindrop/1_floorplan.odb

# pinout table
# the rows of the table in the section Pad ring of the specification give, per position, the
# signal or supply of each side; package pins run counter-clockwise from the north end of the west side
set spec_file [expr {[info exists ::env(PINOUT_SPEC)] ? $::env(PINOUT_SPEC) : "doc/specification.rst"}]
set spec [open $spec_file r]
set lines [split [read $spec] "\n"]
close $spec
set start [lsearch -exact $lines "Pad ring"]
if {$start < 0} {
    error "$spec_file has no section Pad ring"
}
set sides {west south east north}
set table {}
set rules 0
foreach line [lrange $lines $start end] {
    if {[regexp {^=+( +=+)+$} $line]} {
        incr rules
        if {$rules == 3} break
        continue
    }
    if {$rules != 2} continue
    set fields [regsub -all {``} $line {}]
    if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]]} {
        error "unparsed row of the pinout table: $line"
    }
    foreach side $sides entry [lrange $fields 1 end] {
        dict set table $side [lindex $fields 0] $entry
    }
}
foreach side $sides {
    if {![dict exists $table $side] || [dict size [dict get $table $side]] != 14} {
        error "the pinout table in $spec_file does not give 14 positions for the $side side"
    }
}

# bond pads
# each pad's bond pad carries the pad's name after IO_BOND_; the pad instance name gives the side
# and the position in the table, and the package pin follows from both
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_side [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    if {![regexp {^u_pad_(north|east|south|west)_(\d+)_} $name -> side index]} continue
    set position [scan $index %d]
    set bond [$block findInst IO_BOND_$name]
    if {$bond eq "NULL"} {
        error "pad $name has no bond pad"
    }
    set box [$bond getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set net [[$bond findITerm pad] getNet]
    if {$net eq "NULL"} {
        error "bond pad of $name is not connected"
    }
    set pin [expr {14 * [lsearch $sides $side] + $position + 1}]
    lappend rows [list $pin $name [$net getName] $side $position $x $y]
}
if {[llength $rows] != 56} {
    error "found [llength $rows] pads with bond pads, the ring has 56"
}
set rows [lsort -integer -index 0 $rows]

# list against the table and the die
# pins must be 1 to 56 once each, carry the table's signal, stand on their side and
# follow each other counter-clockwise
set faults {}
set last {}
set expected_pin 0
foreach row $rows {
    lassign $row pin name net side position x y
    incr expected_pin
    if {$pin != $expected_pin} {
        lappend faults "pin $expected_pin is missing or doubled"
    }
    set expected [dict get $table $side $position]
    if {$net ne $expected} {
        lappend faults "pin $pin ($name) carries $net, the table gives $expected"
    }
    set on_side [switch $side {
        west {expr {$x < $die_side / 4}}
        east {expr {$x > 3 * $die_side / 4}}
        south {expr {$y < $die_side / 4}}
        north {expr {$y > 3 * $die_side / 4}}
    }]
    if {!$on_side} {
        lappend faults "pin $pin ($name) at ($x, $y) um is not on the $side side"
    }
    if {$last ne "" && [lindex $last 0] eq $side} {
        lassign $last last_side last_x last_y
        set step [switch $side {
            west {expr {$last_y - $y}}
            south {expr {$x - $last_x}}
            east {expr {$y - $last_y}}
            north {expr {$last_x - $x}}
        }]
        if {$step <= 0} {
            lappend faults "pin $pin ($name) does not follow pin [expr {$pin - 1}] counter-clockwise"
        }
    }
    set last [list $side $x $y]
}
if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "bonding list: $fault"
    }
    error "the bonding list disagrees with the pinout table in $spec_file: [llength $faults] faults"
}

set csv [open [expr {[info exists ::env(BONDING_CSV)] ? $::env(BONDING_CSV) : "build/raindrop/bonding.csv"}] w]
puts $csv "pin,pad,signal,side,position,x_um,y_um"
foreach row $rows {
    lassign $row pin name net side position x y
    puts $csv [format "%d,%s,%s,%s,%d,%.3f,%.3f" $pin $name $net $side $position $x $y]
}
close $csv
puts "bonding list: 56 pins agree with the pinout table in $spec_file"
