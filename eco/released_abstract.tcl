# Abstract of the released top, for the ECO's abstract check

read_db $::env(ECO_RELEASED_DB)
write_abstract_lef -bloat_occupied_layers $::env(ECO_RELEASED_LEF)
