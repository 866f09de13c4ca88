# Guides for the read-error ECO's nets, from a global routing of the whole block
# The global router skips a net that has wires and then counts none of its demand, and its
# incremental mode routes only nets changed in its own session. Every signal wire is therefore
# taken off in this session, which writes nothing but the guide file, and every net is routed.
read_db $::env(RESULTS_DIR)/8_2_place.odb
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 1150 "Wires taken off $cleared nets for the global routing."
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/8_3_congestion.rpt
write_guides $::env(RESULTS_DIR)/8_3_route.guide
