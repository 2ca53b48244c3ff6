# Extraction for the ECO stage, in an openroad process of its own that never
# writes a database. The extractor rewrites every routed wire of the database
# into its own order, without the router's patches and with segments of zero
# length: a write_def of the route stage's database before and after
# extract_parasitics differed on 4,091,068 lines (run r08). The router reads
# such wires as broken: in r08's ECO stage its first pass counted 3,864,813
# violations and 10,517 broken nets, where the same database routed again
# without extraction counted 431. So the ECO session reads the SPEF written
# here and never extracts a database that it routes or writes.
#
# SRSC_ECO_EXTRACT_ODB names the database in the results folder, and
# SRSC_ECO_EXTRACT_SPEF the SPEF to write.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SRSC_ECO_EXTRACT_ODB) 5_route.sdc

# The technology LEF gives the cut layers no resistance, so they take the
# platform's via values (its setRC.tcl), as the sign-off's extraction does.
# The kit has one set of extraction rules, so one SPEF serves both corners.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SRSC_ECO_EXTRACT_SPEF)
