# FULL GLOBAL ROUTE
# The repairs at global route add about 2,400 buffers, and the flow then routes only the nets that
# they touched, in three passes at most. On one layout that left three edges over capacity at the
# bank row where a full route of the repaired layout leaves one, so the layout is routed again in
# full before detailed routing. The markers of the earlier routes go first, since the router would
# otherwise write them into this route's report.
set category [[ord::get_db_block] findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide
