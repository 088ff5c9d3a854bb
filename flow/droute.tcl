set checkpoint $::env(BUILD)/6_groute.odb
set ::clock_tree_built 1
source flow/common.tcl
set_propagated_clock [all_clocks]

# stage settings
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# detailed route
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1

# antennas
# rerouted nets can break the antenna rule again, so repair and route repeat a few times
set round 0
while {[check_antennas -report_file $reports/7_route_antenna.rpt] && $round < 3} {
  incr round
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
}
utl::report "detailed route: [drt::detailed_route_num_drvs] violations, $round antenna rounds"

write_db $build/7_route.odb

# parasitics
# extraction drops the router's patches from the database, so it follows the write; the
# corners get the same spread of capacitance as in the flow's estimates
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/7_route_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $build/7_route_fast.spef
