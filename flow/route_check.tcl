# ----------------------------------------------------------------------------
# route_check.tcl: global route of the placed design, as a check
# ----------------------------------------------------------------------------

source flow/common.tcl
load_stage $::env(FLOW_IN) 3_place

# Lower capacity on the thin layers leaves room for the detailed router.
# These adjustments are set only here, because the placer reads them too.
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -digits 3 > $out_dir/setup_worst.rpt

save_stage 4_groute
