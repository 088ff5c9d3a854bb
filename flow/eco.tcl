set checkpoint $::env(BUILD)/7_route.odb
set ::clock_tree_built 1
source flow/common.tcl
set_propagated_clock [all_clocks]

# stage settings
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_tiehi sg13g2_tielo sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*}

# routed parasitics
read_spef -corner slow $build/7_route_slow.spef
read_spef -corner fast $build/7_route_fast.spef

# The timer's fanout counter crashed here (signal 11), so the report's lines are counted.
# Fanout is left out, since the timer counts antenna diodes as loads and sign-off does not.
proc violations {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  tee -variable electrical -quiet {report_check_types -max_slew -max_capacitance -violators}
  return [list [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    [expr {min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min]) * 1e9}] \
    [regexp -all {\(VIOLATED\)} $electrical]]
}

lassign [violations] setup hold electrical
utl::report [format "before: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations" $setup $hold $electrical]
if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  utl::report "nothing to repair"
  write_db $build/7_eco.odb
  exit
}

# connections before the change
proc connections {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

set before [connections]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# setup misses of more than 0.6 ns are left to synthesis, since an ECO pass on thousands of
# paths takes hours and moves far more than a patch should
if {$setup < 0 && $setup > -0.6} {
  repair_timing -setup -repair_tns 100
} elseif {$setup < 0} {
  utl::report [format "setup: %.3f ns is beyond an ECO and is left as it is" $setup]
}
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin 0.03
set_dont_use sg13g2_dlygate*

# legal placement
# the cells that stay as they were are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
    && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# rerouted nets
# a net whose pins changed, moved or were resized loses its wires and is routed again
set rerouted 0
dict for {name pins} [connections] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::report "$rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1

# antennas
set round 0
while {[check_antennas -report_file $reports/7_eco_antenna.rpt] && $round < 3} {
  incr round
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
}
global_connect
utl::report "detailed route: [drt::detailed_route_num_drvs] violations, $round antenna rounds"

write_db $build/7_eco.odb

# result
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/7_eco_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $build/7_eco_fast.spef
read_spef -corner slow $build/7_eco_slow.spef
read_spef -corner fast $build/7_eco_fast.spef
lassign [violations] setup hold electrical
utl::report [format "after: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations" $setup $hold $electrical]
