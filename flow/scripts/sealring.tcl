read_db $::env(FINISH_DB)

# die outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {[$die xMin] / double($dbu)}]
set die_y [expr {[$die yMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts [format "die %.3f x %.3f um at (%.3f, %.3f)" $die_width $die_height $die_x $die_y]

# seal ring
# the kit's generator sizes the ring's EdgeSeal boundary to the die and places it in the top
# cell of the streamed layout; its width argument runs along y and its height along x
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $kit
file delete -force $::env(SEALED_GDS)
exec klayout -n sg13g2 -zz -r $kit/tech/scripts/sealring.py \
    -rd width=$die_height -rd height=$die_width -rd offset_x=$die_x -rd offset_y=$die_y \
    -rd input=$::env(ROUTE_GDS) -rd output=$::env(SEALED_GDS) >@ stdout 2>@ stderr
if {![file exists $::env(SEALED_GDS)]} {
    error "the seal ring generator wrote no $::env(SEALED_GDS)"
}
