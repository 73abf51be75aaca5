# Supply connections

# Fix the revision cell pairs side by side
source [file join [file dirname [info script]] revision_pairs.tcl]

# Join the cells that placement and repair added to the supply nets
global_connect
