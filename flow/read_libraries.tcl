# Corner libraries with clock gates that time in every mode

# Drop the condition on the clock gates' clock-to-output arc in a run-time copy of each sequential library
# OpenSTA passes no edge through a gate whose enable or test enable is held at 1, so with the stock
# condition the shift mode leaves every register behind a gate untimed.
file mkdir $::env(OBJECTS_DIR)/lib
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *SEQ* [file tail $file]]} {
      set handle [open $file]
      set text [read $handle]
      close $handle
      set copy $::env(OBJECTS_DIR)/lib/[file tail $file]
      set handle [open $copy w]
      puts -nonewline $handle [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
      close $handle
      set file $copy
    }
    read_liberty -corner $corner $file
  }
}
