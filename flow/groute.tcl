set checkpoint $::env(BUILD)/5_cts.odb
set ::clock_tree_built 1
source flow/common.tcl
set_propagated_clock [all_clocks]

# stage settings
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_tiehi sg13g2_tielo sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*}

# capacity
# Metal2 is kept well below its track count, since crowding it slows detailed routing more
# than the longer detours cost. Metal3 and Metal5 keep every track: the channel between
# banks 2 and 3 opens only to the west, and its mouth overflowed with them at 0.3 and 0.15,
# again after repair at 0.2 and 0, and by one track at five cells with Metal3 at 0.1 in run r11.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

# setup aim of the repairs (ns above the limit), see the repair below
set setup_aim 0.1

# global route
# routing for timing asked the timer for every net in each pass and took eight minutes in
# place of fifteen seconds, so it is left out
global_route -congestion_iterations 50 -critical_nets_percentage 0 \
  -congestion_report_file $reports/6_groute_congestion.rpt
estimate_parasitics -global_routing

# repair
# Slew and load keep 30% in hand for the detours of detailed routing, which pushed pins of the
# memories and the read registers over their limits with 10%. Setup repair covers every
# violating endpoint, so that global route reads near the final figure. Without buffering it
# ended 0.5 ns short in a trial.
# Setup repair aims 0.1 ns above the limit. Global route reads setup 0.13 to 0.22 ns worse
# than the extracted route (runs r23 and the build of 8f1eaa9 on another host), and the two
# hosts' detailed routes of one commit differed by 0.15 ns, so a global route that ends near
# its aim leaves the routed design a margin of that spread for the ECO stage.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
utl::report "global route: [upsize_weak_buffers 40] weak buffers upsized"
repair_timing -setup -repair_tns 100 -setup_margin $setup_aim
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin 0.05
set_dont_use sg13g2_dlygate*
detailed_placement
global_route -end_incremental -critical_nets_percentage 0 \
  -congestion_report_file $reports/6_groute_congestion_repair.rpt

# antennas
# Diodes follow timing repair, since the timer counts them as loads and repair_design would
# split their nets with small buffers. The few hold misses that their load brings are left
# to the ECO. In run r11 the rerouting of the third round stopped on the overflow at the
# mouth of the bank 2 and 3 channel (GRT-0232), so that overflow is left to the detailed router.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion

# repair after the diodes
# Jumpers and diodes lengthen and load the nets that they mend, which left read registers over
# 300 fF in run r17 and took a lane accumulator path from 0 to -0.56 ns in a trial, so slew,
# load, setup and hold are repaired once more.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
utl::report "global route: [upsize_weak_buffers 40] weak buffers upsized after the diodes"
repair_timing -setup -repair_tns 100 -setup_margin $setup_aim
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin 0.05
set_dont_use sg13g2_dlygate*
detailed_placement
global_route -end_incremental -critical_nets_percentage 0 \
  -congestion_report_file $reports/6_groute_congestion_diodes.rpt

# rebuffer chains
# Setup repair strings buffers into chains on some lane paths, which read up to 0.47 ns short
# once rerouted, and removing them in a trial took setup from -0.469 to -0.074 ns. A chain
# removed at once crashed the incremental router, and removed one buffer at a time under it
# the stage grew to 11 GB and then 36 GB, where it was killed, on the 108th of a build with
# the 0.1 ns aim. So the chains are removed outside incremental routing, on placement
# parasitics, and the design is routed again from the start.
# A name that matches nothing makes remove_buffers strip every buffer, so each name is looked
# up first.
set chained {}
foreach name [rebuffer_chains] {
  if {[$block findInst $name] ne "NULL"} {
    lappend chained $name
  }
}
if {[llength $chained]} {
  estimate_parasitics -placement
  remove_buffers {*}$chained
}
utl::report "global route: [llength $chained] chained rebuffers removed"
if {[llength $chained]} {
  global_route -congestion_iterations 50 -critical_nets_percentage 0 \
    -congestion_report_file $reports/6_groute_congestion_final.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 30
  utl::report "global route: [upsize_weak_buffers 40] weak buffers upsized after the chains"
  detailed_placement
  global_route -end_incremental -critical_nets_percentage 0
}
check_placement -verbose

# reports
proc report_to {file script} {
  tee -file $file -quiet [list uplevel #0 $script]
}

estimate_parasitics -global_routing
report_to $reports/6_groute_timing.rpt {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::report [format "%s corner: setup %.3f ns, total %.1f ns; hold %.3f ns, total %.1f ns" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 3
}
set memory_slews [memory_input_slews]
report_to $reports/6_groute_electrical.rpt {
  foreach line $memory_slews {
    utl::report $line
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}

# readiness for detailed routing
# detailed routing takes most of an hour here, so it starts only on a design that nearly meets
# timing; make's ROUTE_SLACK_LIMIT lowers the bar for a trial
set limit $::env(ROUTE_SLACK_LIMIT)
set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e9}]
utl::report [format "global route: setup %.3f ns, hold %.3f ns, limit %.3f ns" $setup $hold $limit]
if {$setup < $limit || $hold < $limit} {
  error "global route: timing is not near enough to start detailed routing"
}

write_db $build/6_groute.odb
