# Parasitics of one level's layout, for the flat timing

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# No SDC is read. Its case analysis would leave the nets of scan_en and
# test_mode without parasitics, and the shift mode times them.
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(CHECK_PARASITICS) {
  estimate {
    estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
  }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(CHECK_SPEF)
  }
  default {
    error "no way to make parasitics called '$::env(CHECK_PARASITICS)'"
  }
}
