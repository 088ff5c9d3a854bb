set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(BUILD)
set database $build/8_final.odb
set reports $build/reports/release
set corner $::env(CORNER)
set mode $::env(MODE)
file mkdir $reports
set_thread_count $::env(THREADS)

set corners {
  slow_1p08V_125C {memories slow_1p08V_125C capacitance 1.12}
  fast_1p32V_m40C {memories fast_1p32V_m55C capacitance 0.88}
}
set modes {
  func constraints/firetail_rge.sdc
  shift constraints/firetail_rge_shift.sdc
}
if {![dict exists $corners $corner] || ![dict exists $modes $mode]} {
  error "reports: $corner is not a corner or $mode not a mode"
}
set sdc [dict get $modes $mode]
set scale [dict get $corners $corner capacitance]

# reports of an earlier session go first, so a failed session leaves none of them behind
foreach kind {timing clock electrical power} {
  file delete $reports/${kind}_${mode}_$corner.rpt $reports/${kind}_${mode}_$corner.rpt.partial
}
if {$mode eq "func" && ![file exists $::env(ACTIVITY)]} {
  error "reports: no activity, $::env(ACTIVITY) is missing"
}

# libraries
# OpenSTA mixes the clock latencies of the corners loaded in one session, so each session
# loads one corner only
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_views/lib/${memory}_[dict get $corners $corner memories].lib
}
read_db $database

# parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -cc_factor $scale -gndc_factor $scale
set channel [file tempfile spef $reports/parasitics.spef]
close $channel
write_spef $spef
read_spef $spef
file delete $spef

# constraints
# a name that matches nothing is only a warning in the timer, so any warning stops the reports
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
tee -variable messages -quiet [list read_sdc $sdc]
puts $messages
if {[regexp -nocase {warning|error} $messages]} {
  error "reports: $sdc does not read cleanly"
}
set_propagated_clock [all_clocks]

# report files
# each report takes its final name only once every report of the session is complete
set source [format "from %s at %s in %s mode (%s), parasitics extracted from it with IHP_rcx_patterns.rules, capacitance x%.2f" \
  $database $corner $mode $sdc $scale]
set written {}

proc write_report {kind script} {
  global reports mode corner source written
  set file $reports/${kind}_${mode}_$corner.rpt
  tee -variable text -quiet [list uplevel #0 $script]
  set channel [open $file.partial w]
  puts $channel "$kind report $source"
  puts -nonewline $channel $text
  close $channel
  lappend written $file
}

proc ns {seconds} {
  return [format "%.3f" [expr {$seconds * 1e9}]]
}

# timing
write_report timing {
  foreach side {max min} check {setup hold} {
    utl::report ""
    utl::report "$check"
    utl::report [format "%-14s %12s %12s %10s" "path group" "worst (ns)" "total (ns)" violators]
    foreach group [sta::path_group_names] {
      # a path end lives only until the next search, so its slack is taken at once
      set worst [find_timing_paths -path_group [list $group] -path_delay $side]
      if {![llength $worst]} {
        utl::report [format "%-14s %12s" $group "no paths"]
        continue
      }
      set worst [[lindex $worst 0] slack]
      set total 0.0
      set violators [find_timing_paths -path_group [list $group] -path_delay $side \
        -group_path_count 1000000 -slack_max 0]
      foreach path $violators {
        set total [expr {$total + [$path slack]}]
      }
      utl::report [format "%-14s %12s %12s %10d" $group [ns $worst] [ns $total] [llength $violators]]
    }
    utl::report [format "%-14s %12s %12s %10d" design [ns [sta::worst_slack_cmd $side]] \
      [ns [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
  }
  utl::report ""
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3
}

# clock sinks
# clock gates pass the edge on and are no sinks
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {![string match sg13g2_*lgcp_* $cell] && ![string match RM_IHPSG13_* $cell]} {
    lappend register_pins $pin
  }
}
set memories [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
set memory_pins {}
foreach pin [get_pins -quiet -of_objects $memories -filter "direction == input"] {
  if {[sta::is_clock $pin]} {
    lappend memory_pins $pin
  }
}
if {![llength $register_pins] || [llength $memory_pins] != 10} {
  error "reports: [llength $register_pins] register and [llength $memory_pins] memory clock pins found"
}

# late arrival of the rising edge at each sink, derated, as the project's clock report takes it
proc arrivals {pins} {
  sta::worst_slack_cmd max
  set found [dict create]
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      set key [list $clock [get_full_name $pin]]
      if {![dict exists $found $key] || $time > [dict get $found $key]} {
        dict set found $key $time
      }
    }
    $paths finish
  }
  return $found
}

proc worst_slew {pins} {
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [expr {[$vertex slew $edge max] * 1e9}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $worst $worst_pin]
}

proc sink_row {clock kind times} {
  set values {}
  set latest -1e9
  set latest_pin ""
  dict for {key time} $times {
    lassign $key name pin
    if {$name ne $clock} {
      continue
    }
    lappend values $time
    if {$time > $latest} {
      set latest $time
      set latest_pin $pin
    }
  }
  if {![llength $values]} {
    utl::report [format "%-9s %-9s %6d" $clock $kind 0]
    return
  }
  set earliest [tcl::mathfunc::min {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  utl::report [format "%-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f  %s" $clock $kind [llength $values] \
    $earliest $mean $latest [expr {$latest - $earliest}] $latest_pin]
}

# clocks
write_report clock {
  set register_times [arrivals $register_pins]
  set memory_times [arrivals $memory_pins]
  utl::report ""
  utl::report "insertion delay: late arrival of the rising edge at each clock pin, derated (ns)"
  utl::report [format "%-9s %-9s %6s %8s %8s %8s %8s  %s" clock sinks pins earliest mean latest spread "latest pin"]
  foreach clock {core_clk reg_clk} {
    sink_row $clock registers $register_times
    sink_row $clock memories $memory_times
    sink_row $clock all [dict merge $register_times $memory_times]
  }
  lassign [worst_slew [concat $register_pins $memory_pins]] slew slew_pin
  utl::report [format "worst clock pin slew %.3f ns at %s" $slew $slew_pin]
  utl::report ""
  utl::report "the timer's skew below counts the clock gates' clock pins as sinks, the table above does not"
  report_clock_skew -setup -digits 3
  report_clock_skew -hold -digits 3
  report_clock_latency -digits 3
}

# fanout without antenna diodes
# the timer counts antenna diodes as loads of the net they guard, sign-off does not
proc fanout_without_diodes {report} {
  set lines {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+\S*\s*\(VIOLATED\)} $line -> name limit fanout]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set loads 0
    set diodes 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[get_property [$load instance] ref_name] eq "sg13g2_antennanp"} {
        incr diodes
      } else {
        incr loads
      }
    }
    lappend lines [list $name $limit $fanout $diodes $loads]
  }
  return $lines
}

# slew, capacitance and fanout
# tee does not nest, so the fanout violators are read before the report is captured
tee -variable fanout_report -quiet {report_check_types -max_fanout -violators -digits 3}
set counted [fanout_without_diodes $fanout_report]
write_report electrical {
  utl::report ""
  utl::report [format "%-16s %12s %12s %10s" check "worst slack" "its limit" violators]
  foreach {check unit factor} {max_slew ns 1 max_capacitance fF 1000 max_fanout "" 1} {
    set slack [expr {[sta::${check}_check_slack] * $factor}]
    set ratio [sta::${check}_check_slack_limit]
    set limit [expr {$ratio != 0 ? $slack / $ratio : 0.0}]
    set digits [expr {$unit eq "" ? 0 : 3}]
    utl::report [format "%-16s %9.*f %-2s %9.*f %-2s %10d" $check $digits $slack $unit $digits $limit $unit \
      [sta::${check}_violation_count]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -digits 3
  utl::report ""
  utl::report "max_fanout violators with the antenna diodes on their nets counted apart"
  utl::report [format "%-40s %6s %7s %7s %7s" pin limit fanout diodes others]
  set over 0
  foreach row $counted {
    lassign $row name limit fanout diodes loads
    utl::report [format "%-40s %6d %7d %7d %7d" $name $limit $fanout $diodes $loads]
    if {$loads > $limit} {
      incr over
    }
  }
  utl::report "[llength $counted] pins over the fanout limit, $over of them still over it without their antenna diodes"
  utl::report ""
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

# power
# the workload's activity is dumped from the bench on the final netlist, under the bench's
# instance of the block
if {$mode eq "func"} {
  set activity $::env(ACTIVITY)
  read_saif -scope firetail_rge_tb/dut $activity
  tee -variable annotation -quiet report_activity_annotation
  set pins 0
  set annotated 0
  foreach {match origin count} [regexp -all -inline -line {^\s*(\S+)\s+(\d+)\s*$} $annotation] {
    incr pins $count
    if {$origin eq "saif"} {
      set annotated $count
    }
  }
  if {$annotated == 0} {
    error "reports: no pin takes its activity from $activity"
  }
  set total [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
  write_report power {
    utl::report "activity from $activity, the workload run of the bench on the netlist of that database"
    utl::report [format "%d of %d pins annotated from the activity (%.1f%%)" $annotated $pins \
      [expr {100.0 * $annotated / $pins}]]
    utl::report [format "total power %.1f mW" $total]
    utl::report ""
    utl::report [string trimright $annotation]
    report_power -digits 3
  }
}

foreach file $written {
  file rename -force $file.partial $file
}
utl::report "reports: [llength $written] written to $reports"
