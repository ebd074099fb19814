read_db build/channel/final.odb

# outline, signal pins, the TopMetal1 supply pins and every occupied layer as obstruction
write_abstract_lef -bloat_occupied_layers build/channel/channel.lef
