# the constraints of one mode, written out flat against the final layout's clock tree
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_VIEW_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FINAL_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env([string toupper $corner]_VIEW_SPEF)
}

set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_SDC)

# The writer names the first corner's library in every driving cell, which a session of the other corner does
# not load, so the cell is left to be found by its name.
set file [open $::env(VIEW_SDC) r]
set text [read $file]
close $file
regsub -all {set_driving_cell -library \S+} $text set_driving_cell text
set file [open $::env(VIEW_SDC) w]
puts -nonewline $file $text
close $file
