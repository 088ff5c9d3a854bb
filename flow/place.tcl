set checkpoint $::env(BUILD)/3_pdn.odb
source flow/common.tcl

# stage settings
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_tiehi sg13g2_tielo sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*}

# macro legality
set core [$block getCoreArea]
set points [[$block getCoreAreaPolygon] getPoints]
set inner {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point x] > [$core xMin] && [$point x] < [$core xMax] && [$point y] > [$core yMin] \
    && [$point y] < [$core yMax] && ($inner eq "" || [$point y] < [lindex $inner 1])} {
    set inner [list [$point x] [$point y]]
  }
}
if {$inner eq ""} {
  error "macros: the core has no notch"
}
set grid [$tech getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {![$inst isFixed]} {
    error "macros: $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "macros: $name stands in [$inst getOrient]"
  }
  if {$x0 % $grid || $y0 % $grid} {
    error "macros: $name is off the manufacturing grid"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] \
    || ($x1 > [lindex $inner 0] && $y1 > [lindex $inner 1])} {
    error "macros: $name lies outside the core"
  }
  foreach other $boxes {
    if {$x0 < [lindex $other 3] && [lindex $other 1] < $x1 && $y0 < [lindex $other 4] \
      && [lindex $other 2] < $y1} {
      error "macros: $name overlaps [lindex $other 0]"
    }
  }
  lappend boxes [list $name $x0 $y0 $x1 $y1]
}

# supply pins
proc check_supply_pins {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

global_connect
check_supply_pins

# constraints coverage
proc check_constraints {checks} {
  tee -variable messages -quiet [concat check_setup -verbose $checks]
  puts $messages
  if {[string trim $messages] ne ""} {
    error "constraints: check_setup is not clean"
  }
}

# the scan pins stay open until the chains are stitched, so unconstrained endpoints wait
check_constraints {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}

# stall source
# the stall reaches a few hundred clock-gate enables in both arms, so its driver is held at
# the centroid of the rows during global placement and the placer builds the cone around it
set stall ""
foreach net [$block getNets] {
  if {[regexp {(^|\.)stall$} [string map {\\ {}} [$net getName]]]
    && ($stall eq "" || [$net getITermCount] > [$stall getITermCount])} {
    set stall $net
  }
}
if {$stall eq ""} {
  error "placement: no net named stall"
}
set stall_driver [[$stall getFirstOutput] getInst]
set driver_width [[$stall_driver getMaster] getWidth]
set area 0.0
set sum_x 0.0
set sum_y 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {double([$box dx]) * [$box dy]}]
  set area [expr {$area + $row_area}]
  set sum_x [expr {$sum_x + $row_area * ([$box xMin] + [$box xMax]) / 2}]
  set sum_y [expr {$sum_y + $row_area * ([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {$sum_x / $area}]
set centre_y [expr {$sum_y / $area}]
set nearest ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [expr {min(max($centre_x, [$box xMin]), [$box xMax] - $driver_width)}]
  set distance [expr {abs($x - $centre_x) + abs([$box yMin] - $centre_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + int(($x - [$box xMin]) / $site) * $site}]
    set nearest [list $distance $x [$box yMin] [$row getOrient]]
  }
}
$stall_driver setLocation [lindex $nearest 1] [lindex $nearest 2]
$stall_driver setOrient [lindex $nearest 3]
set anchored [list $stall_driver]

# channel rows
# rows between 20 and 100 um from a memory's pin edge, nearest first
set halo [expr {20 * [$block getDbUnitsPerMicron]}]
set channel [expr {120 * [$block getDbUnitsPerMicron]}]
set facing [dict create]
set memories {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  lappend memories $macro
  set box [$macro getBBox]
  set facing_rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$macro getOrient] eq "MX"} {
      set distance [expr {[$row_box yMin] - [$box yMax]}]
    } else {
      set distance [expr {[$box yMin] - [$row_box yMax]}]
    }
    if {$distance >= $halo && $distance < $channel - $halo} {
      lappend facing_rows [list $distance $row]
    }
  }
  if {[llength $facing_rows] == 0} {
    error "placement: no channel rows in front of [$macro getName]"
  }
  dict set facing $macro [lmap entry [lsort -integer -index 0 $facing_rows] {lindex $entry 1}]
}

# facing memories share a channel
set channel_of [dict create]
set channel_boxes {}
foreach lower $memories {
  foreach upper $memories {
    set low [$lower getBBox]
    set high [$upper getBBox]
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0" || [$high yMin] < [$low yMax]
      || [$high yMin] - [$low yMax] > $channel + $halo
      || [$low xMax] <= [$high xMin] || [$high xMax] <= [$low xMin]} {
      continue
    }
    set x0 [expr {max([$low xMin], [$high xMin])}]
    set x1 [expr {min([$low xMax], [$high xMax])}]
    dict set channel_of $lower [llength $channel_boxes]
    dict set channel_of $upper [llength $channel_boxes]
    lappend channel_boxes [list $x0 [$low yMax] $x1 [$high yMin]]
  }
}
foreach macro $memories {
  if {![dict exists $channel_of $macro]} {
    error "placement: [$macro getName] faces no other memory"
  }
}

# a cell is set at x in the first of the rows with room, held during global placement
set occupied [dict create]
proc anchor {inst x rows} {
  global occupied anchored
  set width [[$inst getMaster] getWidth]
  set offsets {0}
  for {set step 1} {$step <= 40} {incr step} {
    lappend offsets $step -$step
  }
  foreach offset $offsets {
    foreach row $rows {
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set left [expr {$x - $width / 2 + $offset * $width}]
      set left [expr {[$row_box xMin] + ($left - [$row_box xMin]) / $site * $site}]
      set left [expr {max([$row_box xMin], min($left, [$row_box xMax] - $width))}]
      set free 1
      if {[dict exists $occupied $row]} {
        foreach span [dict get $occupied $row] {
          if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        dict lappend occupied $row [list $left [expr {$left + $width}]]
        $inst setLocation $left [$row_box yMin]
        $inst setOrient [$row getOrient]
        lappend anchored $inst
        return 1
      }
    }
  }
  return 0
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# memory ties
# Each constant memory input had a tie cell of its own, 1,460 in all, too many for the channel
# rows. Neighbouring pins of one memory at the same level now share a tie, up to eight within
# 20 um.
set shared_ties 0
foreach macro $memories {
  set tied {}
  foreach input [$macro getITerms] {
    set net [$input getNet]
    if {![$input isInputSignal] || $net eq "NULL" || [$net getITermCount] != 2} {
      continue
    }
    set source [$net getFirstOutput]
    if {$source ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
      lappend tied [list [pin_x $input] $input [[[$source getInst] getMaster] getName]]
    }
  }
  set keeper ""
  foreach entry [lsort -integer -index 0 $tied] {
    lassign $entry x input master
    if {$keeper ne "" && $master eq [lindex $keeper 2] && $members < 8
      && $x - [lindex $keeper 0] <= 20 * [$block getDbUnitsPerMicron]} {
      set net [$input getNet]
      set tie [[$net getFirstOutput] getInst]
      $input disconnect
      $input connect [[lindex $keeper 1] getNet]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr members
      incr shared_ties
    } else {
      set keeper $entry
      set members 1
    }
  }
}
puts "placement: $shared_ties memory tie cells removed by sharing"

# memory inputs
# Routes that left a channel and came back round a memory pushed memory inputs over their slew
# limits, and tie cells went farthest. The driver of each memory input that serves memories of
# one channel alone is therefore set in front of its pin. A register that also feeds logic
# beyond the memories, such as the write data register with its noise copy, stays by that
# logic and drives the pin through a cell set there, because the channel's length on its
# input put the write data adders 0.27 ns short at global route. The cell is a delay gate,
# since the data inputs were the memories' tightest hold (0.012 ns short of the margin at
# global route) and the write path has some 5.8 ns of setup slack.
set drivers [dict create]
foreach macro $memories {
  foreach input [$macro getITerms] {
    set net [$input getNet]
    if {![$input isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"
      || [llength [$net getBTerms]]} {
      continue
    }
    set source [$net getFirstOutput]
    if {$source eq "NULL" || [[[$source getInst] getMaster] isBlock]} {
      continue
    }
    dict set drivers [$source getInst] $net
  }
}
set input_drivers {tie {} gate {} register {}}
set pin_buffers 0
dict for {driver net} $drivers {
  set loaded {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend loaded [list [$iterm getInst] [pin_x $iterm]]
    } else {
      incr others
    }
  }
  set channels [lsort -unique [lmap entry $loaded {dict get $channel_of [lindex $entry 0]}]]
  # by name: the objects' handles are memory addresses, whose order differs between runs
  set macros [lmap name [lsort -unique [lmap entry $loaded {[lindex $entry 0] getName}]] {$block findInst $name}]
  set name [[$driver getMaster] getName]
  if {[string match sg13g2_tie* $name]} {
    set kind tie
  } elseif {[$driver findITerm SCD] ne "NULL"} {
    set kind register
  } else {
    set kind gate
  }
  if {[llength $channels] != 1 || ($kind ne "register" && $others > 0)
    || [string match sg13g2_*lgcp* $name]} {
    continue
  }
  if {$others > 0} {
    set pins [lmap iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }]
    incr pin_buffers
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [sta::find_net [string map {\\ {}} [$net getName]]] \
      -load_pins $pins -buffer_name memory_input_$pin_buffers -net_name memory_input_net_$pin_buffers
    set driver [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    set kind gate
  }
  set x 0
  foreach entry $loaded {
    incr x [lindex $entry 1]
  }
  set x [expr {$x / [llength $loaded]}]
  set rows [dict get $facing [lindex $macros 0]]
  if {[llength $macros] > 1} {
    set middle [expr {([llength $rows] - 1) / 2.0}]
    set order {}
    for {set i 0} {$i < [llength $rows]} {incr i} {
      lappend order [list [expr {abs($i - $middle)}] [lindex $rows $i]]
    }
    set rows [lmap entry [lsort -real -index 0 $order] {lindex $entry 1}]
  }
  dict lappend input_drivers $kind [list $driver $x $rows]
}
# read registers
# a macro output may carry 64 fF, so each flop that takes one directly is set in the channel
# rows in front of its pin, ahead of the other cells there
set read_registers {}
foreach macro $memories {
  foreach output [$macro getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || [$flop findITerm SCD] eq "NULL"
        || [lsearch -exact $anchored $flop] >= 0} {
        continue
      }
      if {![anchor $flop [pin_x $output] [dict get $facing $macro]]} {
        set used 0
        foreach row [dict get $facing $macro] {
          if {[dict exists $occupied $row]} {
            foreach span [dict get $occupied $row] {
              incr used [expr {[lindex $span 1] - [lindex $span 0]}]
            }
          }
        }
        error "placement: no room for [$flop getName] in front of [$macro getName] ([llength [dict get $facing $macro]] rows, [expr {$used / 1000}] um taken)"
      }
      lappend read_registers $flop
    }
  }
}
puts "placement: $pin_buffers memory inputs driven through a delay gate in front of the pin"
foreach kind {register gate} {
  set missed 0
  foreach entry [dict get $input_drivers $kind] {
    if {[lsearch -exact $anchored [lindex $entry 0]] >= 0} {
      continue
    }
    if {![anchor {*}$entry]} {
      incr missed
    }
  }
  puts "placement: [llength [dict get $input_drivers $kind]] memory input drivers of kind $kind, $missed without room"
  if {$missed} {
    error "placement: channel rows are full"
  }
}

# tie cells last, since they fit the gaps that registers leave
set missed 0
foreach entry [dict get $input_drivers tie] {
  if {![anchor {*}$entry]} {
    incr missed
  }
}
puts "placement: [llength [dict get $input_drivers tie]] memory ties, $missed without room"
if {$missed} {
  error "placement: channel rows are full"
}
# channel mouths
# A net between a channel and the rows beyond its memories runs out through the channel's open
# end, which neither the placer nor the placement estimate sees, so logic was drawn towards the
# channel across a memory. Each such net gets a repeater held at the mouth, which takes the far
# side of the net and draws the outside logic there.
set dbu [$block getDbUnitsPerMicron]
set home [dict create]
foreach inst $anchored {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  for {set i 0} {$i < [llength $channel_boxes]} {incr i} {
    lassign [lindex $channel_boxes $i] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      dict set home $inst $i
    }
  }
}
set mouth_rows {}
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  set mouth_y [expr {($y0 + $y1) / 2}]
  if {$x0 - 60 * $dbu > [$core xMin]} {
    set mouth_x [expr {$x0 - 60 * $dbu}]
  } elseif {$x1 + 60 * $dbu < [$core xMax] && ($x1 + 60 * $dbu < [lindex $inner 0] || $mouth_y < [lindex $inner 1])} {
    set mouth_x [expr {$x1 + 60 * $dbu}]
  } else {
    error "placement: channel at [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] um has no open end"
  }
  set order {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] <= $mouth_x && [$row_box xMax] >= $mouth_x
      && abs([$row_box yMin] - $mouth_y) < 100 * $dbu} {
      lappend order [list [expr {abs([$row_box yMin] - $mouth_y)}] $row]
    }
  }
  lappend mouth_rows [list $mouth_x [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]]
}
set visited [dict create]
set repeaters 0
dict for {inst channel_index} $home {
  lassign [lindex $mouth_rows $channel_index] mouth_x rows
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]
      || [dict exists $visited $net $channel_index]} {
      continue
    }
    dict set visited $net $channel_index 1
    set source [$net getFirstOutput]
    if {$source eq "NULL" || [[[$source getInst] getMaster] isBlock]
      || [regexp {tie|lgcp} [[[$source getInst] getMaster] getName]]} {
      continue
    }
    set clocked 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] eq "CLK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    set source_inside [expr {[dict exists $home [$source getInst]]
      && [dict get $home [$source getInst]] == $channel_index}]
    set far {}
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load eq $source || [[$load_inst getMaster] isBlock]} {
        continue
      }
      set load_inside [expr {[dict exists $home $load_inst] && [dict get $home $load_inst] == $channel_index}]
      if {$load_inside != $source_inside} {
        lappend far [sta::find_pin [string map {\\ {}} [$load_inst getName]]/[[$load getMTerm] getName]]
      }
    }
    if {![llength $far]} {
      continue
    }
    incr repeaters
    insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [string map {\\ {}} [$net getName]]] \
      -load_pins $far -buffer_name channel_mouth_$repeaters -net_name channel_mouth_net_$repeaters
    set repeater [[[[sta::sta_to_db_pin [lindex $far 0]] getNet] getFirstOutput] getInst]
    if {![anchor $repeater $mouth_x $rows]} {
      error "placement: no room for [$repeater getName] at a channel mouth"
    }
  }
}
puts "placement: $repeaters repeaters at channel mouths"
foreach inst $anchored {
  $inst setPlacementStatus FIRM
}
puts "placement: [llength $anchored] instances held during global placement"

# global placement
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [expr {min(0.85, $cell_area / $area + 0.10)}]
puts [format "placement: cells fill %.1f%% of the rows, target density %.2f" \
  [expr {100 * $cell_area / $area}] $density]
global_placement -timing_driven -density $density

# scan chains
source flow/scan.tcl

# repair
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# port buffers
# Timing-driven global placement keeps the buffers that its repair sets on long nets, and
# buffer_ports passes over an input that already drives a single buffer. An input whose one
# load is a buffer set inside the block, away from the pin, would then drive a long wire
# itself: the chip's driver sees that wire as the pin's load, and the timing model, which
# lumps a pin's load into one capacitance, parts from flat timing on it. Such a buffer is
# removed, so that every input gets its port buffer at the pin and repair_design buffers the
# net beyond it.
proc far_port_buffers {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set cell [$inst getBBox]
    set dx [expr {([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2.0}]
    set dy [expr {([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2.0}]
    set distance [expr {(abs($dx) + abs($dy)) / $dbu}]
    if {$distance > $reach} {
      puts [format "placement: %s drives %s at %.0f um from its pin" [$bterm getName] [$inst getName] $distance]
      lappend far [$inst getName]
    }
  }
  return $far
}
set far [far_port_buffers 20]
puts "placement: [llength $far] buffers away from their input pins removed"
# a name that matches nothing makes remove_buffers strip every buffer, so the list must be full
if {[llength $far]} {
  remove_buffers {*}$far
}
buffer_ports
set far [far_port_buffers 20]
if {[llength $far]} {
  error "placement: [llength $far] inputs still drive a buffer away from their pins"
}

# slew and load keep a tenth in hand for the moves of detailed placement
repair_design -slew_margin 10 -cap_margin 10
puts "placement: [upsize_weak_buffers 40] weak buffers upsized"

# only the worst endpoint is driven here, since a pass over every violating endpoint took nine
# times as long on the full design and ended no better
repair_timing -setup -repair_tns 0

# rebuffer chains
set chained [rebuffer_chains]
puts "placement: [llength $chained] chained rebuffers removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_design -slew_margin 10 -cap_margin 10
  puts "placement: [upsize_weak_buffers 40] weak buffers upsized after the chains"
}
detailed_placement

# legal placement and grid
check_placement -verbose
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constraints {}

# reports
proc report_to {file script} {
  tee -file $file -quiet [list uplevel #0 $script]
}

estimate_parasitics -placement
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
report_to $reports/4_place_timing.rpt {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 3
}
report_to $reports/4_place_paths.rpt {
  utl::report "stall"
  report_checks -path_delay max -through [get_nets [$stall getName]] -fields {fanout capacitance} -digits 3
  utl::report "sample broadcast"
  report_checks -path_delay max -through [get_nets *broadcast_word*] -fields {fanout capacitance} -digits 3
  utl::report "memory read"
  report_checks -path_delay max -from $memories -group_path_count 6 -format end
  report_checks -path_delay max -from $memories -fields {capacitance} -digits 3
  set largest 0.0
  set largest_pin ""
  foreach pin [get_pins -of_objects $memories -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [$net capacitance slow max] > $largest} {
      set largest [$net capacitance slow max]
      set largest_pin [get_full_name $pin]
    }
  }
  utl::report [format "largest memory output load %.1f fF at %s, limit 64 fF" [expr {$largest * 1e15}] $largest_pin]
}
report_to $reports/4_place_electrical.rpt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
report_to $reports/4_place_utilization.rpt {
  source scripts/utilization.tcl
}
save_image -width 1600 -display_option {Layers/TopMetal1 false} $reports/4_place.png

write_db $build/4_place.odb
