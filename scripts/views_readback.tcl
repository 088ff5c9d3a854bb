set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD)
set views $build/views
set corner $::env(CORNER)
set kind $::env(KIND)
set output $::env(OUTPUT)
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
}

set memory_corners {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C}
set cells $platform/lib/sg13g2_stdcell_$corner.lib
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views/firetail_rge_$corner.lib"}]

# the comparison fails on any warning in the log, since a name that matches nothing is
# only a warning in the timer
proc read_libraries {corner} {
  global platform memory_corners
  read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
  foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_[dict get $memory_corners $corner].lib
  }
}

# resolved constraints without the block's name, and without the derates where asked
proc read_resolved {corner kind} {
  global views
  set channel [open $views/firetail_rge_func_$corner.sdc]
  set constraints [read $channel]
  close $channel
  regsub -all -line {^current_design .*$} $constraints {} constraints
  if {[string match *_no_ocv $kind]} {
    regsub -all -line {^set_timing_derate .*$} $constraints {} constraints
  }
  set channel [file tempfile resolved .sdc]
  puts $channel $constraints
  close $channel
  read_sdc $resolved
  file delete $resolved
}

# flat timing of the final database with the sign-off constraints
if {$kind in {flat shift_flat resolved_no_ocv}} {
  read_libraries $corner
  read_db $build/8_final.odb
  read_spef $views/firetail_rge_$corner.spef
  set ::clock_tree_built 1
  if {$kind eq "flat"} {
    set ::SIGNOFF_MODE func
    read_sdc $::env(SDC_FILE)
  } elseif {$kind eq "shift_flat"} {
    read_sdc $::env(SHIFT_SDC_FILE)
  } else {
    read_resolved $corner $kind
  }
}

# the hand-off netlist in a plain timer with the resolved constraints as written
if {$kind in {resolved shift_resolved}} {
  read_libraries $corner
  read_verilog $views/firetail_rge.v
  link_design firetail_rge
  read_spef $views/firetail_rge_$corner.spef
  set mode [expr {$kind eq "resolved" ? "func" : "shift"}]
  read_sdc $views/firetail_rge_${mode}_$corner.sdc
}

# the block as a chip reads it
# LEF abstract and Liberty model, instantiated once in a wrapper with the same ports
if {$kind in {model model_no_ocv}} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $views/firetail_rge.lef
  read_liberty $cells
  read_liberty $model
  set master [[ord::get_db] findMaster firetail_rge]
  if {$master eq "NULL"} {
    error "read-back: the LEF has no firetail_rge"
  }

  set widths {}
  set directions {}
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$terminal getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict set directions $name [string tolower [$terminal getIoType]]
    set width [expr {$index + 1}]
    if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
      dict set widths $name $width
    }
  }
  set declarations {}
  set connections {}
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper [file tempfile netlist .v]
  puts $wrapper "module firetail_rge_wrapper ([join [dict keys $widths] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  firetail_rge u_block (\n[join $connections ,\n]\n  );"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $netlist
  file delete $netlist
  link_design firetail_rge_wrapper

  read_resolved $corner $kind
}

# pin shapes, from the database or from the abstract
proc write_pins {file terminals abstract} {
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set lines {}
  foreach terminal $terminals {
    foreach pin [expr {$abstract ? [$terminal getMPins] : [$terminal getBPins]}] {
      foreach box [expr {$abstract ? [$pin getGeometry] : [$pin getBoxes]}] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          format %.3f [expr {double($value) / $microns}]
        }]
        lappend lines [join [list [$terminal getName] [$layer getName] {*}$edges] \t]
      }
    }
  }
  set channel [open $file w]
  puts $channel [join [lsort $lines] \n]
  close $channel
}
set pins [file rootname [file rootname $output]].pins
if {$kind eq "flat"} {
  write_pins $pins [[ord::get_db_block] getBTerms] 0
} elseif {$kind eq "model"} {
  write_pins $pins [$master getMTerms] 1
}

# worst slack from each input and at each output
proc worst {arguments} {
  set worst ""
  foreach end [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" || $worst > 1e20 ? "none" : [format %.4f [expr {$worst * 1e9}]]}]
}

set channel [open $output w]
puts $channel "port\tdirection\tsetup\thold"
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in {core_clk reg_clk}} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  if {$direction ni {input output}} {
    continue
  }
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set object [get_ports $port]
  puts $channel "$port\t$direction\t[worst [list $option $object -path_delay max]]\t[worst [list $option $object -path_delay min]]"
}
close $channel
