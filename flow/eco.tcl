# One round of the ECO stage (flow/eco.sh runs the rounds).
# ECO_IN names the routed database and its extracted parasitics (ECO_IN.odb, ECO_IN_slow.spef,
# ECO_IN_fast.spef), ECO_OUT the round's own. The round repairs what its measurement with the
# input's extracted parasitics finds, routes the changes, extracts them and writes its own
# measurement to ECO_OUT.result, which decides whether another round follows.
set checkpoint $::env(ECO_IN).odb
set ::clock_tree_built 1
source flow/common.tcl
set_propagated_clock [all_clocks]

set round $::env(ECO_ROUND)
set out $::env(ECO_OUT)
# ECO_TRIAL=forced_repair repeats the repair of the build of 8f1eaa9 that failed sign-off on
# another host (repair_design on wire load models, with sg13g2_buf_1 allowed and no net
# held), so that the stage is seen to stop on the state that it leaves
set trial [expr {[info exists ::env(ECO_TRIAL)] ? $::env(ECO_TRIAL) : ""}]
if {$trial ni {"" forced_repair}} {
  error "ECO: unknown trial '$trial'"
}

# stage settings
# Buffers that the ECO adds are sg13g2_buf_2 or larger: in the failing build its buf_1
# cells drove 138 to 391 fF once routed.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_tiehi sg13g2_tielo sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate* sg13g2_buf_1}
if {$trial eq "forced_repair"} {
  unset_dont_use sg13g2_buf_1
}

# setup that the repairs aim for above the limit (ns); the round passes at 0
set setup_aim 0.05
# hold margin of the hold repair (ns)
set hold_aim 0.03
# the library's default fanout limit
set fanout_limit 8

# parasitics
# The estimator works from the global route's guides, which the database keeps: nets that the
# repair changes get global-route parasitics, as at the global route stage, in place of wire
# load models. The extracted parasitics are then read over the estimates, so that every net
# that the repair has not touched is timed as routed, and the estimator is told its source
# again: without that, hold repair stopped with EST-0104 (inconsistent parasitics state) in a
# trial on run r25's routed database.
# The guides do not follow every change of an earlier round: after a first round that resized
# a gate by hand, the next round's guides missed three of its pins (EST-0026), and repair_design
# stopped with RSZ-0074 on one of their nets ("found route to 4 pins, expected 6"). A net whose
# guide misses a pin is therefore held from the resizer, and a slew or load violation on it is
# left to the upsizing of its driver below.
global_route -start_incremental
set stale {}
if {$trial ne "forced_repair"} {
  tee -variable estimate_log -quiet {estimate_parasitics -global_routing}
  foreach {match name} [regexp -all -inline {EST-0026\] Missing route to pin \S+ in net (\S+)\.} $estimate_log] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "ECO: no net $name of the estimator's warning"
    }
    if {$net ni $stale} {
      lappend stale $net
    }
  }
  if {[regexp -all {EST-0026} $estimate_log] && ![llength $stale]} {
    error "ECO: unparsed missing-route warnings of the estimator"
  }
  utl::report "round $round: [llength $stale] nets whose guides miss a pin"
}
proc read_extracted {prefix} {
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}
read_extracted $::env(ECO_IN)

# nets in parts
# The router can leave a net whose wires reach every pin but whose wire tree the database
# holds in two parts. In run r33 a tie net in front of bank 3 reached one memory pin by a
# wire that began on the span of another, and extraction gave that pin a part of its own, no
# resistance joining it to the driver, which sign-off's parasitics check read as an open.
# Such a net is routed again, and a round that leaves one does not pass.
# split_loads keeps, for each such net, the load pins outside the driver's part.
proc split_nets {} {
  global split_loads
  set split_loads [dict create]
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  set nets {}
  set expected -1
  set reading 0
  set net ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> expected]} {
      set reading 1
    } elseif {[regexp {^Found } $line]} {
      set reading 0
    } elseif {$reading && $net ne "" && [regexp {^  (\S+)$} $line -> name]} {
      if {![llength [get_pins -quiet $name]]} {
        error "ECO: no load pin $name of the partially annotated drivers"
      }
      dict lappend split_loads [$net getName] $name
    } elseif {$reading && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {![llength $pin]} {
        error "ECO: no pin or port $name of the partially annotated drivers"
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net ni $nets} {
        lappend nets $net
      }
    } elseif {$reading && [string trim $line] ne ""} {
      error "ECO: unparsed line '$line' of the parasitic annotation"
    }
  }
  if {$expected < 0} {
    error "ECO: the parasitic annotation report gives no count of partially annotated drivers"
  }
  if {[llength $nets] != $expected} {
    error "ECO: $expected partially annotated drivers reported, [llength $nets] nets read"
  }
  return $nets
}
set split [split_nets]
set split_names [lmap net $split {$net getName}]
utl::report "round $round: [llength $split] nets extracted in parts[join [lmap net $split {string cat " " [$net getName]}] {}]"
if {$trial ne "forced_repair"} {
  est::set_parasitics_src global_routing
  # A cell resized by hand before the resizer's first command stopped that command with
  # EST-0104 in the same trial, so a hold repair that can find nothing (margin -1 ns) sets
  # the resizer up first.
  repair_timing -hold -hold_margin -1
}

# measurement
# The timer's fanout counter crashed here (signal 11), so the report's lines are counted.
# Fanout is counted from the database without antenna diodes, as sign-off counts it, since
# the timer counts diodes as loads.
proc fanout_over {limit with_diodes} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ($with_diodes
        || [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp")} {
        incr loads
      }
    }
    if {$loads > $limit} {
      lappend nets $net
    }
  }
  return $nets
}
proc measure {} {
  global electrical_text fanout_limit
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  tee -variable electrical_text -quiet {report_check_types -max_slew -max_capacitance -violators}
  return [list [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    [expr {min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min]) * 1e9}] \
    [regexp -all {\(VIOLATED\)} $electrical_text] [llength [fanout_over $fanout_limit 0]]]
}
proc setup_now {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
}

# slow clock sinks
# A leaf whose sinks lie on both sides of a memory channel reaches the far ones round the
# channel's mouth, which broke the clock slew limit at two registers in run r10 (227 ps at
# the slow corner, where the next register had 140 ps). Sinks over 170 ps are split off
# with a buffer of their own beside them.
set slow_groups [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max_rise] > 0.17 || [get_property $pin slew_max_fall] > 0.17} {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      dict lappend slow_groups [$net getName] $iterm
    }
  }
}

lassign [measure] setup hold electrical fanout
utl::report [format "round %d, before: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations, %d nets over the fanout limit, %d clock leaves with slow sinks" \
  $round $setup $hold $electrical $fanout [dict size $slow_groups]]
proc write_result {setup hold electrical fanout parts} {
  global out round
  set verdict [expr {$setup >= 0 && $hold >= 0 && $electrical == 0 && $fanout == 0 && $parts == 0 ? "pass" : "fail"}]
  set file [open $out.result w]
  puts $file [format "%s round %d setup %.4f hold %.4f electrical %d fanout %d split %d" $verdict $round $setup $hold $electrical $fanout $parts]
  close $file
  utl::report [format "round %d, after: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations, %d nets over the fanout limit, %d nets extracted in parts: %s" \
    $round $setup $hold $electrical $fanout $parts $verdict]
}
# A round repairs whenever setup or hold is below its aim, though the stage passes at 0, so
# that the database handed on keeps the aims' margin where a round can give it.
if {$trial eq "" && $setup >= $setup_aim && $hold >= $hold_aim && $electrical == 0 && $fanout == 0
  && [dict size $slow_groups] == 0 && [llength $split] == 0} {
  utl::report "round $round: nothing to repair"
  write_db $out.odb
  foreach corner {slow fast} {
    file copy -force $::env(ECO_IN)_$corner.spef ${out}_$corner.spef
  }
  write_result $setup $hold $electrical $fanout 0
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

# slow sinks split off
# Slow sinks of one leaf that lie apart get a buffer each. In run r17 one buffer at the
# centre of four slow sinks 960 um apart drove a leaf as long as the one it replaced.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaf_count 0
set cluster_reach [expr {100 * [$block getDbUnitsPerMicron]}]
dict for {name sinks} $slow_groups {
  set net [$block findNet $name]
  set clusters {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set joined 0
    for {set k 0} {$k < [llength $clusters]} {incr k} {
      lassign [lindex $clusters $k 0] seed_x seed_y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $cluster_reach} {
        lset clusters $k 1 [concat [lindex $clusters $k 1] [list $iterm]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list [list $x $y] [list $iterm]]
    }
  }
  foreach cluster $clusters {
    set members [lindex $cluster 1]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $leaf_master eco_clock_leaf_${round}_$leaf_count]
    set leaf_net [odb::dbNet_create $block eco_clock_leaf_net_${round}_$leaf_count]
    $leaf_net setSigType CLOCK
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr leaf_count
  }
}
global_connect
utl::report "$leaf_count clock leaf buffers added for slow sinks"

# ties of nets in parts
# Routed again, run r33's tie net came back with the same wires and the same part apart, so
# each load pin outside the driver's part of a tie net gets a tie cell of its own, set where
# the shared tie is and moved to a free site by the legal placement below.
set part_ties 0
foreach name $split_names {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $split_loads $name]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set tie [$driver getInst]
  foreach load [dict get $split_loads $name] {
    set iterm [sta::sta_to_db_pin [get_pins $load]]
    set cell [odb::dbInst_create $block [$tie getMaster] eco_tie_${round}_$part_ties]
    set tie_net [odb::dbNet_create $block eco_tie_net_${round}_$part_ties]
    $cell setLocation {*}[$tie getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm [[$driver getMTerm] getName]] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
    incr part_ties
  }
}
global_connect
utl::report "$part_ties tie cells added for pins of tie nets in parts"

# nets held
# A net over the fanout limit only by its antenna diodes, which sign-off does not count, is
# held as it is. Run r10's ECO buffered such nets on the detector's read registers and lost
# 0.35 ns of setup, and in the failing build the 13 of them that the held list, then read
# from the timer's report, had missed got sg13g2_buf_1 cells that read 0.70 and 1.89 ns
# once routed.
set held {}
if {$trial ne "forced_repair"} {
  set true_over [fanout_over $fanout_limit 0]
  foreach net [fanout_over $fanout_limit 1] {
    if {$net ni $true_over} {
      lappend held $net
      $net setDoNotTouch 1
    }
  }
}
utl::report "[llength $held] nets over the fanout limit only by their diodes are held"
foreach net $stale {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# violators
# the nets of the pins that a report of slew and load limits lists as violated
proc violating_nets {report} {
  set nets {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        error "ECO: no pin $name of the line '$line'"
      }
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    } elseif {[regexp {\(VIOLATED\)} $line]} {
      error "ECO: unparsed line '$line'"
    }
  }
  return [lsort -unique $nets]
}

# next size of a cell, or "" at the largest
proc next_size {inst} {
  if {![regexp {^(sg13g2_\w+_)(\d+)$} [get_property $inst ref_name] -> stem size]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [llength [get_lib_cells -quiet */$stem$larger]]} {
      return $stem$larger
    }
  }
  return ""
}

# repair of slew, load and fanout
# repair_design runs only where a limit is broken. In run r20, with none broken, it split a
# detector enable net with a buf_1 that read 1.06 ns once routed (setup -0.004 to -0.564 ns).
# The buffers that it adds then take the size that the stages before apply to every buffer
# (at most 40 fF per unit of size, flow/common.tcl); applied to all buffers of run r25's
# database, which predates that rule, it resized 3,305 and sent 5,173 nets to be routed again.
if {$trial eq "forced_repair" || $electrical > 0 || $fanout > 0} {
  repair_design -slew_margin 10 -cap_margin 10
  if {$trial ne "forced_repair"} {
    set weak 0
    foreach inst [$block getInsts] {
      if {[dict exists $masters [$inst getName]]
        || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set load [expr {[[sta::find_net [string map {\\ {}} [$net getName]]] capacitance slow max] * 1e15}]
      set target $size
      foreach candidate {1 2 4 8 16} {
        set target $candidate
        if {$load <= $candidate * 40} {
          break
        }
      }
      if {$target > $size} {
        replace_cell [get_cells [string map {\\ {}} [$inst getName]]] sg13g2_buf_$target
        incr weak
      }
    }
    utl::report "$weak buffers added by the repair take a size for their load"
  }
}

# drivers upsized
# repair_design left a memory input over its slew limit and buffers over 300 fF in run r12,
# so the driver of each net still over a limit takes the next size of its cell
tee -variable electrical_report -quiet {report_check_types -max_slew -max_capacitance -violators}
set upsized 0
if {$trial ne "forced_repair"} {
  foreach name [violating_nets $electrical_report] {
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] {
      set inst [get_cells -of_objects $pin]
      set larger [next_size $inst]
      if {$larger ne ""} {
        replace_cell $inst $larger
        incr upsized
      }
    }
  }
}
utl::report "$upsized drivers upsized"

# clock gate enables
# repair_timing made no move on clock-gate enables that missed setup in run r21, where a cloned
# gate's enable was driven by an a21oi_1 through 0.13 pF, so the driver of each enable within
# 0.05 ns of its limit takes the next size of its cell
set enables 0
foreach path [find_timing_paths -path_delay max -slack_max 0.05 -group_path_count 200 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if {![string match */GATE [get_full_name $endpoint]]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"] {
    set inst [get_cells -of_objects $pin]
    set larger [next_size $inst]
    if {$larger ne ""} {
      replace_cell $inst $larger
      incr enables
    }
  }
}
utl::report "$enables clock gate enable drivers upsized"

# setup
# Setup is measured again after the repairs above, since they can cost it: in the failing
# build the stage decided on setup repair from its first measurement (+0.148 ns), and the
# repair of slew and fanout then took it to -0.416 ns with no setup repair. Misses of more
# than 0.6 ns are left to synthesis, since an ECO pass on thousands of paths takes hours and
# moves far more than a patch should; the round then fails.
proc repair_setup {label} {
  global setup_aim trial
  if {$trial eq "forced_repair"} {
    return
  }
  set setup [setup_now]
  utl::report [format "%s: setup %.3f ns" $label $setup]
  if {$setup < $setup_aim && $setup > -0.6} {
    repair_timing -setup -repair_tns 100 -setup_margin $setup_aim
    utl::report [format "%s, after setup repair: setup %.3f ns" $label [setup_now]]
  } elseif {$setup < $setup_aim} {
    utl::report [format "setup: %.3f ns is beyond an ECO and is left as it is" $setup]
  }
}
repair_setup "after the repair of limits"

# hold
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin $hold_aim
set_dont_use sg13g2_dlygate*
repair_setup "after hold repair"
foreach net $held {
  $net setDoNotTouch 0
}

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
# A net whose pins changed, moved or were resized loses its wires and is routed again. The
# global router follows new connections but not a resized or moved cell, whose old guides
# then missed the new pins in the next round, so each such net's first pin is connected
# again, which has the router route the net afresh.
set rerouted 0
set after [connections]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set first [lindex [$net getITerms] 0]
    if {$first ne ""} {
      $first disconnect
      $first connect $net
    }
    incr rerouted
  }
}
foreach name $split_names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [dict exists $before $name] && [dict exists $after $name]
    && [dict get $before $name] eq [dict get $after $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set first [lindex [$net getITerms] 0]
    $first disconnect
    $first connect $net
    incr rerouted
  }
}
utl::report "$rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_r${round}_drc.rpt -verbose 1

# antennas
set antenna_rounds 0
while {[check_antennas -report_file $reports/7_eco_r${round}_antenna.rpt] && $antenna_rounds < 5} {
  incr antenna_rounds
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  detailed_route -output_drc $reports/7_eco_r${round}_drc.rpt -verbose 1
}
global_connect
utl::report "detailed route: [drt::detailed_route_num_drvs] violations, $antenna_rounds antenna rounds"

# unrouted nets
# In run r17 the router reported no violation and left an ECO clock leaf without wires,
# which sign-off found open, so a net with loads and no wire stops the stage here.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "detailed route: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
if {[check_antennas -report_file $reports/7_eco_r${round}_antenna.rpt]} {
  utl::warn FLW 1 "antenna violations remain after $antenna_rounds rounds, see $reports/7_eco_r${round}_antenna.rpt"
}

write_db $out.odb

# result
# extraction drops the router's patches from the database, so it follows the write
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${out}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef ${out}_fast.spef
read_extracted $out
lassign [measure] setup hold electrical fanout
set split [split_nets]
utl::report "round $round, after: [llength $split] nets extracted in parts[join [lmap net $split {string cat " " [$net getName]}] {}]"
puts $electrical_text
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3
foreach net [fanout_over $fanout_limit 0] {
  utl::report "over the fanout limit: [$net getName]"
}
write_result $setup $hold $electrical $fanout [llength $split]
