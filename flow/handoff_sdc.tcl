# One mode's constraints for the hand-off, written out on the final top

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DATABASE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

write_sdc -no_timestamp $::env(HANDOFF_SDC)
