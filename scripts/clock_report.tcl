set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/firetail_rge"}]
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/5_cts.odb"}]
foreach {name value} {THREADS 8 SDC_FILE constraints/firetail_rge.sdc} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set skew_limit 0.6
set insertion_limit 2.7
set failures 0

proc check {passed message} {
  if {$passed} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

if {![file exists $database]} {
  check 0 "$database exists"
  exit 1
}
set checkpoint $database
set ::clock_tree_built 1
source flow/common.tcl
set_propagated_clock [all_clocks]

# parasitics
# A routed database is extracted with the platform's rules, its capacitance spread by corner
# as in the flow's estimates. Before routing, clock nets are estimated with the Metal4
# values, as the clock tree stage builds them.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $build/clock_report_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $build/clock_report_fast.spef
  read_spef -corner slow $build/clock_report_slow.spef
  read_spef -corner fast $build/clock_report_fast.spef
} else {
  foreach corner {slow fast} {
    set_wire_rc -corner $corner -clock -layer Metal4
  }
  estimate_parasitics -placement
}

# sinks
# clock gates pass the edge on and are no sinks; the memories' clock pins are
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *]
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[lsearch -exact $gates [$pin instance]] < 0} {
    lappend sinks $pin
  }
}
set memories [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
set memory_pins 0
foreach pin [get_pins -quiet -of_objects $memories -filter "direction == input"] {
  if {[sta::is_clock $pin]} {
    lappend sinks $pin
    incr memory_pins
  }
}

# arrival of the rising edge at each sink, late and derated, by clock and corner
sta::worst_slack_cmd max
set arrivals [dict create]
foreach pin $sinks {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      continue
    }
    set key [list $clock $corner [get_full_name $pin]]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {![dict exists $arrivals $key] || $time > [dict get $arrivals $key]} {
      dict set arrivals $key $time
    }
  }
  $paths finish
}

# clock pin slew
# sign-off holds it at the typical corner, which is not loaded here, so the slow corner's
# figure is printed as an upper bound
set slowest 0.0
set slowest_pin ""
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set slew [expr {[$vertex slew $edge max] * 1e9}]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name $pin]
    }
  }
}

# figures
puts [format "%-9s %-6s %6s %9s %9s %9s %9s  %s" clock corner sinks earliest mean latest skew "latest sink"]
foreach clock {core_clk reg_clk} {
  foreach corner {slow fast} {
    set times {}
    set latest_pin ""
    dict for {key time} $arrivals {
      if {[lindex $key 0] eq $clock && [lindex $key 1] eq $corner} {
        lappend times [expr {$time * 1e9}]
        if {$latest_pin eq "" || $time > [dict get $arrivals [list $clock $corner $latest_pin]]} {
          set latest_pin [lindex $key 2]
        }
      }
    }
    if {![llength $times]} {
      check 0 "$clock reaches sinks at the $corner corner"
      continue
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew($clock,$corner) [expr {$latest - $earliest}]
    set insertion($clock,$corner) $latest
    set count($clock,$corner) [llength $times]
    puts [format "%-9s %-6s %6d %9.3f %9.3f %9.3f %9.3f  %s" $clock $corner [llength $times] \
      $earliest $mean $latest $skew($clock,$corner) $latest_pin]
  }
}
puts "core_clk sinks include $memory_pins memory clock pins"

# coverage
check [expr {$memory_pins == 10}] "core_clk reaches the ten memory clock pins ($memory_pins)"
foreach corner {slow fast} {
  set reached 0
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $arrivals [list core_clk $corner $name]] || [dict exists $arrivals [list reg_clk $corner $name]]} {
      incr reached
    }
  }
  check [expr {$reached == [llength $sinks]}] "$reached of [llength $sinks] sinks are clocked at the $corner corner"
}

# limits on the core domain
foreach corner {slow fast} {
  if {![info exists skew(core_clk,$corner)]} {
    continue
  }
  check [expr {$skew(core_clk,$corner) <= $skew_limit}] \
    [format "core_clk skew %.3f ns at the %s corner, limit %.1f ns" $skew(core_clk,$corner) $corner $skew_limit]
  check [expr {$insertion(core_clk,$corner) <= $insertion_limit}] \
    [format "core_clk insertion delay %.3f ns at the %s corner, limit %.1f ns" \
      $insertion(core_clk,$corner) $corner $insertion_limit]
}

puts [format "clock pin slew at most %.0f ps at the slow corner (%s), sign-off limit 150 ps at typical" \
  [expr {$slowest * 1000}] $slowest_pin]

if {$failures} {
  puts "clock report: $failures checks failed"
  exit 1
}
puts "clock report: all checks passed"
