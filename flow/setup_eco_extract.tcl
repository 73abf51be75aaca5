# Setup ECO: parasitics of the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Extract the routed wires as the final report does
# The timing session reads them from a file of its own, since reading them back here crashed the
# first timing query.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_setup_eco.spef
file delete $::env(DESIGN_NAME).totCap
