# ECO E1: extraction of a routed ECO layout, in a session of its own
# The repair session reads the database fresh: a database that has been extracted and is then routed
# again gave the detailed router hundreds of thousands of violations on wires that it had not touched.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] read_libraries.tcl]
foreach name {ECO_EXTRACT_IN ECO_EXTRACT_OUT RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO extraction: $name is not set"
  }
}
read_db $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_IN)

# As the flow's final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_OUT)
file delete $::env(DESIGN_NAME).totCap
puts "ECO extraction: wrote $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_OUT)"
