# Placement repair

# Buffer the scan enable tree, which the design repair skips while functional mode holds scan_en at 0
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# Repair setup after design repair, so that detailed placement legalizes the new cells
estimate_parasitics -placement
repair_timing_helper -setup
