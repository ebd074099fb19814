read_db $::env(FINISH_DB)
set level $::env(LEVEL)
set out $::env(VIEW_DIR)
file mkdir $out

# abstract
# the outline with its pins and every occupied layer as an obstruction
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# netlists
write_verilog $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_pg.v
