# coupling ratios on a final layout, from the router's own extraction with couplings listed by pairs of nets
define_corners slow fast
foreach lib $::env(COUPLING_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(COUPLING_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(COUPLING_ODB)
read_sdc $::env(COUPLING_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] coupling_report.tcl]
