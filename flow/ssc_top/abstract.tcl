# Tile abstract for the top, one timing view a session

set corner $::env(TILE_CORNER)
set out $::env(TILE_ABSTRACT_DIR)
file mkdir $out

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(TILE_MACRO_LEFS) {
  read_lef $lef
}

# Only this corner's libraries are loaded. With several corners in one
# session, the fast view takes the slow clock-to-output and hides hold
# misses at the top.
foreach lib $::env(TILE_LIBS) {
  read_liberty $lib
}

set database $::env(TILE_DATABASE)
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}

# The tile's own constraints, less set_driving_cell. A driving cell on the
# clock port would be counted into every arc of the view.
read_sdc $::env(TILE_ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(TILE_MODULE)_$corner $out/$::env(TILE_MODULE)_$corner.lib
write_abstract_lef -bloat_occupied_layers $out/$::env(TILE_MODULE).lef
