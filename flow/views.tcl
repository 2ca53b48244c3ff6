# Hand-off views of the final database at the one corner in CORNERS: the
# Liberty timing model, and with the slow corner the abstract LEF as well

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set corner $::env(CORNERS)
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/srsc_func.sdc

# write_timing_model counts a port's driving cell into every arc, so the view
# is written with ideal drivers, and without the source latency
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(RESULTS_DIR)/views
write_timing_model -scene $corner $::env(RESULTS_DIR)/views/srsc_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/srsc.lef
}
