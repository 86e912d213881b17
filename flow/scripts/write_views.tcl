set corner $::env(VIEW_CORNER)
set name [dict get {WC SS TC TT BC FF} $corner]
set views $::env(VIEWS_DIR)
file mkdir $views

# One corner a session: with several loaded, the fast view gets the slow
# clock-to-output.
foreach library $::env(${corner}_NLDM_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# No input drivers, which the top supplies itself.
set bsf_views 1
set bsf_mode func
set clock_tree_built [regexp {^[456]_} $::env(VIEW_SOURCE)]
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set extracted $::env(RESULTS_DIR)/6_final.spef
if {$::env(VIEW_SOURCE) eq "6_final"} {
  read_spef $extracted
} else {
  estimate_parasitics -placement
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The top's tree times the clock pins, so the model carries only the
# block's own insertion delay.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$name -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$name.lib

if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
