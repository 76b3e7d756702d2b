# Abstract of a routed level: pins and, per routing layer, one obstruction over the used area
read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
