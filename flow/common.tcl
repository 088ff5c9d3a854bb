set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# libraries by corner
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# the platform's copy of the 1P views gives DOUT a max_capacitance of "6.4e-14" pF, so the
# kit's own views (64 fF) are read for both memories
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -corner slow $sram_views/lib/${memory}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_views/lib/${memory}_fast_1p32V_m55C.lib
}

# design
if {[info exists checkpoint]} {
  read_db $checkpoint
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram_views/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
  read_lef $sram_views/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
  read_verilog $build/1_synth.v
  link_design firetail_rge
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# constraints
# a name that matches nothing is only a warning in the timer, so any warning fails the stage
tee -variable sdc_messages -quiet [list read_sdc $::env(SDC_FILE)]
puts $sdc_messages
if {[regexp -nocase {warning|error} $sdc_messages]} {
  error "constraints: $::env(SDC_FILE) does not read cleanly"
}

# wire parasitics
# Layer capacitance is the kit's correlation, spread as in the extraction corners (max 1.12,
# min 0.88). Layer and via resistance are the extraction rules' own (0.44 ohm/um, 20 ohm a cut):
# the correlation's 1.5 to 2.5 ohm/um on Metal2 and Metal3 made global route read setup about
# 0.3 ns worse than the extracted route in run r17.
set layer_values {
  Metal1 6.875e-04 1.0e-10
  Metal2 4.4e-04 1.69121e-04
  Metal3 4.4e-04 1.82832e-04
  Metal4 4.4e-04 1.66454e-04
  Metal5 4.4e-04 8.57431e-05
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} $layer_values {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20.0e-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0e-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 0.22e-3
  set_wire_rc -corner $corner -signal -resistance 2.07259e-03 -capacitance [expr {1.73072e-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603e-03 -capacitance [expr {1.44812e-04 * $scale}]
}

# worst memory input slew by corner
# report_slews is captured here, so this runs outside any other redirect
proc memory_input_slews {} {
  set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  set lines {}
  foreach scene {slow fast} {
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
      if {[regexp {/[AB]_CLK$} [get_full_name $pin]] || [get_nets -quiet -of_objects $pin] eq ""} {
        continue
      }
      tee -variable line -quiet [list report_slews -scenes $scene -digits 4 $pin]
      foreach {match early late} [regexp -all -inline {([0-9.]+):([0-9.]+)} $line] {
        if {$late > $worst} {
          set worst $late
          set worst_pin [get_full_name $pin]
        }
      }
    }
    lappend lines [format "memory inputs, %s corner: worst slew %.3f ns at %s" $scene $worst $worst_pin]
  }
  return $lines
}

# rebuffer chains
# repair_timing can string dozens of single-fanout buffers along one path and still fail on
# it, so the stages remove such chains and repair the nets again as plain wires
proc rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set neighbours {}
    set source [[[$inst findITerm A] getNet] getFirstOutput]
    if {$source ne "NULL"} {
      lappend neighbours [$source getInst]
    }
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lappend neighbours [$iterm getInst]
      }
    }
    if {[llength $neighbours] != 2} {
      continue
    }
    foreach neighbour $neighbours {
      if {[string match rebuffer* [$neighbour getName]]} {
        lappend chained [$inst getName]
        break
      }
    }
  }
  return $chained
}

# weak buffers
# Repair picks a buffer by the slew and load limits alone. It left sg13g2_buf_1 cells driving
# 50 to 100 fF, at 0.40 to 0.51 ns each at the slow corner, on the worst path of a build that
# failed setup on another host. A buffer outside the clock and scan-enable trees therefore
# takes the smallest size that drives at most per_size fF of the slow corner's load for each
# unit of its size. None is made smaller, and a buffer set dont_touch stays as it is, as do
# the port buffers, whose input is the block's pin load in the timing views.
proc upsize_weak_buffers {per_size} {
  set db [ord::get_db]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]
      || [$inst isDoNotTouch] || [string match clock_tree_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
      || [llength [$net getBTerms]] || ($input ne "NULL" && [llength [$input getBTerms]])} {
      continue
    }
    set sta_net [sta::find_net [string map {\\ {}} [$net getName]]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "weak buffers: the timer has no net [$net getName]"
    }
    set load [expr {[$sta_net capacitance slow max] * 1e15}]
    set target $size
    foreach candidate {1 2 4 8 16} {
      set target $candidate
      if {$load <= $candidate * $per_size} {
        break
      }
    }
    if {$target > $size} {
      $inst swapMaster [$db findMaster sg13g2_buf_$target]
      incr count
    }
  }
  return $count
}
