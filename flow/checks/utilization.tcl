# starting utilization of the chip's core: every standard cell, the channels' own included, and every sram
# usage: openroad -no_init -exit flow/checks/utilization.tcl, with DB and CHANNEL_DB set to the floorplans
# the core is the frozen outline, so cell area added after the rtl freeze moves the figure
set target 52.0
set tolerance 0.5

foreach name {DB CHANNEL_DB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "UTILIZATION FAIL: no database in $name"
        exit 1
    }
}

proc cell_areas {block} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set cells 0.0
    set srams 0.0
    set blocks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            if {[string match RM_IHPSG13_* [$master getName]]} {
                set srams [expr {$srams + $area}]
            } else {
                dict lappend blocks [$master getName] $inst
            }
        } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER" && ![string match sg13g2_decap* [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $srams $blocks]
}

# top
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(DB)
set top [[$top_db getChip] getBlock]
lassign [cell_areas $top] top_cells top_srams blocks
set dbu [expr {double([$top getDbUnitsPerMicron])}]
set core [$top getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# channel, counted once for each of its instances
set channel_db [odb::dbDatabase_create]
odb::read_db $channel_db $::env(CHANNEL_DB)
set channel [[$channel_db getChip] getBlock]
lassign [cell_areas $channel] channel_cells channel_srams channel_blocks
set channel_name [$channel getName]
set copies [expr {[dict exists $blocks $channel_name] ? [llength [dict get $blocks $channel_name]] : 0}]
if {$copies == 0 || [dict size $blocks] != 1 || [dict size $channel_blocks] != 0} {
    puts "UTILIZATION FAIL: expected only $channel_name as a hardened block at the top, found {[dict keys $blocks]}"
    exit 1
}

set cells [expr {$top_cells + $copies * $channel_cells}]
set srams [expr {$top_srams + $copies * $channel_srams}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cells + $srams) / $core_area}]

puts [format "top standard cells          %12.0f um2" $top_cells]
puts [format "channel standard cells      %12.0f um2 x %d" $channel_cells $copies]
puts [format "srams                       %12.0f um2" $srams]
puts [format "core                        %9.2f x %.2f um" $core_width $core_height]
set low [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
# square to within one row
set row_height [expr {[[[lindex [$top getRows] 0] getSite] getHeight] / $dbu}]
set square [expr {abs($core_width - $core_height) <= $row_height}]
set verdict [expr {$utilization >= $low && $utilization <= $high && $square ? "PASS" : "FAIL"}]
puts [format "core sides differ by %.2f um (one row is %.2f um)" [expr {abs($core_width - $core_height)}] $row_height]
puts [format "UTILIZATION %s: %.2f%% of the core, within %.1f to %.1f%%" $verdict $utilization $low $high]
exit [expr {$verdict ne "PASS"}]
