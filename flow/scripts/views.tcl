# One session per corner, because with several corners loaded the fast view takes the slow
# corner's clock-to-output delays.
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEW_DB)
set views $::env(VIEW_DIR)

set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/constraints/func.sdc
read_spef $views/ring_fetcher.spef

# The SDC's driving cell would be counted into every arc of the model, so the inputs are
# taken as ideal edges here and the integrator's own drivers are added at the top.
set_input_transition 0 [all_inputs]

write_timing_model -library_name ring_fetcher_$corner $views/ring_fetcher_$corner.lib
puts "VIEW $corner $views/ring_fetcher_$corner.lib"
