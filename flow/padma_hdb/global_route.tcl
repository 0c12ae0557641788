# FINAL GLOBAL ROUTE
# After the repairs at global routing, the step's incremental updates re-route the changed nets and
# the crowded ones around them, and its last update follows a power recovery that changes nothing. On
# the CI's layouts their end state is a matter of chance: on partition views of commit 4c5e32f the route
# after the timing repair had every crowded gcell edge within its free tracks and the last update ended
# congested, and on views of commit 7229fdb the first route already did. A full route of the repaired
# netlist, with the step's own settings, ended with every crowded edge within its free tracks on both,
# and on those of the CI trial of commit 83e0051. Its report replaces the first route's, and its guides
# are the ones that detailed routing follows.
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
