# the router's crosstalk estimate on a final layout, on its global routes
define_corners slow fast
foreach lib $::env(CROSSTALK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CROSSTALK_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(CROSSTALK_ODB)
read_sdc $::env(CROSSTALK_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -global_routing
source [file join [file dirname [info script]] crosstalk_report.tcl]
