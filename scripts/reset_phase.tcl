set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set work $::env(WORK)
set_thread_count $::env(THREADS)

# slow corner alone
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $memories/${memory}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# functional constraints
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
tee -variable messages -quiet [list read_sdc $::env(SDC_FILE)]
puts $messages
if {[regexp -nocase {warning|error} $messages]} {
  error "reset phase: $::env(SDC_FILE) does not read cleanly"
}

# parasitics
# extracted and spread by 12% for the slow corner, as for the hand-off views
define_process_corner -ext_model_index 0 slow_1p08V_125C
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $work/firetail_rge_slow.spef
read_spef $work/firetail_rge_slow.spef

# slow-corner timing, to compare with sign-off's
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

# planted fault
# with FAULT=hold_reset the access hold registers take the register-domain reset, as they did
# before the fix of finding S3, to show that the bench catches what the fix removed
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  if {$::env(FAULT) ne "hold_reset"} {
    error "reset phase: unknown fault $::env(FAULT)"
  }
  set reset_net [$block findNet reg_rst_n_sync]
  set rewired 0
  foreach inst [$block getInsts] {
    if {[regexp {^u_regport\.access_(write|address|write_data)} [$inst getName]]
      && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      set pin [$inst findITerm RESET_B]
      $pin disconnect
      $pin connect $reset_net
      incr rewired
    }
  }
  if {$rewired == 0} {
    error "reset phase: no hold register found for the fault"
  }
  utl::report "reset phase: fault hold_reset, $rewired hold registers on reg_rst_n_sync"
}

# instance names
# Icarus splits an SDF port path at every dot, and the flat netlist keeps the RTL hierarchy
# in dotted instance names, so the names are written with slashes in this session only
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first . $name] >= 0} {
    if {![$inst rename [string map {. /} $name]]} {
      error "reset phase: $name cannot be renamed"
    }
    incr renamed
  }
}
utl::report "reset phase: $renamed instance names written with slashes"

# delays
# The timer leaves the reset-to-output arcs of the flops out of its delay calculation by
# default, which writes them as zero, so they are enabled for the file. Icarus annotates the
# typical value alone, so that value is written too.
set sta_preset_clear_arcs_enabled 1
write_sdf -no_timestamp -include_typ $work/firetail_rge_slow.sdf

# netlist
# cells without signal pins carry no delay and stay out of the simulation
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $work/firetail_rge.v

# names as the netlist and the SDF file give them, without escapes
proc plain_name {text} {
  regsub -all {\\(.)} $text {\1}
}

proc drivers {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return {}
  }
  set found {}
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      lappend found [$other getInst]
    }
  }
  return $found
}

# register port cone
# Icarus finds each annotated instance by a search of the whole flat scope, so the
# simulation is annotated with the cells that reach the register port and the configuration
# registers. The fan-in is followed through the data inputs of those registers, and through
# the clock and reset of every other flop, whose data stays constant in an idle core.
set seeds {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_regport/|u_reg_reset/|u_config/cfg_|u_config/access_read_data)} [$inst getName]]} {
    lappend seeds $inst
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [regexp {^reg_} [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend seeds [$iterm getInst]
      }
    }
  }
}

set cone [dict create]
foreach inst $seeds {
  dict set cone [plain_name [$inst getName]] seed
}
set frontier $seeds
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set flop [string match sg13g2_sdf* [[$inst getMaster] getName]]
    set seed [expr {[dict get $cone [plain_name [$inst getName]]] eq "seed"}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {$flop && ($pin eq "SCD" || (!$seed && $pin ni {CLK RESET_B}))} {
        continue
      }
      foreach driver [drivers $iterm] {
        set name [plain_name [$driver getName]]
        if {![dict exists $cone $name]} {
          dict set cone $name fanin
          lappend next $driver
        }
      }
    }
  }
  set frontier $next
}
utl::report "reset phase: [dict size $cone] cells reach the register port"
set channel [open $work/port_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $cone [plain_name [$inst getName]]]} {
    puts $channel "[plain_name [$inst getName]] [[$inst getMaster] getName]"
  }
}
close $channel

# delays of the cone
# A wire is kept when it ends on a cell of the cone, or on a port that the cone drives. The
# header's single-corner values are given as typical too, which Icarus reads.
# Conditional paths are left out: Icarus skips them, and its parser stops the whole file at
# a condition written with a single ampersand (the mux's select paths).
proc pin_owner {pin} {
  if {[regexp {^(.*[^\\])/[^/]+$} $pin -> owner]} {
    return [plain_name $owner]
  }
  return ""
}

set input [open $work/firetail_rge_slow.sdf]
set output [open $work/firetail_rge_slow_port.sdf w]
set cells 0
set wires 0
set block_lines {}
while {[gets $input line] >= 0} {
  if {$block_lines eq {} && $line ne " (CELL"} {
    regsub { ([0-9.]+)::\1\)} $line { \1:\1:\1)} line
    puts $output $line
    continue
  }
  lappend block_lines $line
  if {$line ne " )"} {
    continue
  }
  regexp {\(INSTANCE ?([^)]*)\)} [join $block_lines \n] -> instance
  if {$instance eq ""} {
    foreach kept $block_lines {
      if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) } $kept -> source sink]} {
        set sink_owner [pin_owner $sink]
        if {!([dict exists $cone $sink_owner] || ($sink_owner eq "" && [dict exists $cone [pin_owner $source]]))} {
          continue
        }
        incr wires
      }
      puts $output $kept
    }
  } elseif {[dict exists $cone [plain_name $instance]]} {
    set skip 0
    foreach kept $block_lines {
      if {[regexp {^\s*\(COND } $kept]} {
        set skip 2
      }
      if {$skip > 0} {
        incr skip -1
        continue
      }
      puts $output $kept
    }
    incr cells
  }
  set block_lines {}
}
close $input
close $output
utl::report "reset phase: $cells cells and $wires wires in $work/firetail_rge_slow_port.sdf"
