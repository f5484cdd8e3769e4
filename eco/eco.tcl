# ============================================================================
# eco.tcl : late kit ECO on the frozen routed database
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/extract.tcl

set eco_kit $::env(ECO_KIT)
set stop_after [expr {[info exists ::env(ECO_STOP_AFTER)] ? $::env(ECO_STOP_AFTER) : "grt"}]

# ----------------------------------------------------------------------------
# Frozen database under the late kit
# ----------------------------------------------------------------------------
read_kit
keep_cut_resistance
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set banned {}
set handle [open $eco_kit/banned_cells.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  dict set banned [lindex $line 0] [lindex $line 1]
}
close $handle
set_dont_use [concat $::env(PLACE_DONT_USE) [dict keys $banned]]

set remap {}
set handle [open $eco_kit/remap.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  dict lappend remap [lindex $line 0] [lrange $line 1 end]
}
close $handle

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------
# Extraction with the late rules where the design is routed, estimates
# otherwise
proc update_parasitics {label} {
  global block eco_kit reports_dir
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    estimate_parasitics -placement
    return "placement estimate"
  }
  extract_corners $eco_kit/IHP_rcx_patterns.rules $reports_dir/eco_$label.spef
  read_corners $reports_dir/eco_$label.spef
  return "extracted with the late rules, $routed nets"
}

proc report_stage {label source} {
  global reports_dir
  set report $reports_dir/eco_${label}_timing.txt
  set handle [open $report w]
  puts $handle "parasitics: $source"
  close $handle
  report_worst_slack -max -digits 3 >> $report
  report_tns -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_tns -min -digits 3 >> $report
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 3 > $reports_dir/eco_${label}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 3 > $reports_dir/eco_${label}_hold_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_${label}_electrical.txt
  tee -file $reports_dir/eco_${label}_area.txt report_design_area
  puts "eco $label: setup [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold [sta::format_time [sta::worst_slack_cmd min] 3] ns ($source)"
}

# Nets whose pins were swapped, moved or added since the start
proc count_touched_nets {} {
  global block start_place
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $start_place $name] && [dict get $start_place $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict size $nets]
}

set before_source [update_parasitics before]
report_stage before $before_source

# ----------------------------------------------------------------------------
# Clock padding under the late rules
# ----------------------------------------------------------------------------
# The frozen flow padded early subtrees up to its latest sink. Under the late
# rules a subtree routed round an SRAM comes later by more than the rest: in
# route-14's ECO the ingress port registers above the parity SRAM arrived
# 0.6 ns after the register mean, 0.41 ns of it in pads on their way. From
# the root down, a pad is removed where every register below it still
# arrives at or after the mean without it, and no SRAM clock pin lies below.
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene clock]} {
      continue
    }
    if {$scene ne "slow" || $clock ne "core_clk"} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    set found [expr {$found eq "" ? $time : max($found, $time)}]
  }
  $paths finish
  return $found
}

proc iterm_arrival {iterm} {
  return [rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

# Input pins on a tree buffer's output net. The tree's dummy loads drive
# nothing.
proc tree_loads {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    return {}
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Earliest and latest register below a tree cell, and whether an SRAM is
proc subtree_span {inst} {
  global subtree
  set name [$inst getName]
  if {[dict exists $subtree $name]} {
    return [dict get $subtree $name]
  }
  set earliest ""
  set latest ""
  set sram 0
  foreach iterm [tree_loads $inst] {
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      set sram 1
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set low [iterm_arrival $iterm]
      set high $low
    } elseif {[llength [tree_loads $load]]} {
      lassign [subtree_span $load] low high below
      set sram [expr {$sram || $below}]
    } else {
      continue
    }
    if {$low eq ""} {
      set sram 1
      continue
    }
    set earliest [expr {$earliest eq "" ? $low : min($earliest, $low)}]
    set latest [expr {$latest eq "" ? $high : max($latest, $high)}]
  }
  dict set subtree $name [list $earliest $latest $sram]
  return [list $earliest $latest $sram]
}

proc unpad {inst removed} {
  global subtree register_mean unpadded
  set name [$inst getName]
  lassign [subtree_span $inst] earliest latest sram
  if {$earliest eq "" || $sram} {
    return
  }
  if {[string match clock_pad* $name]} {
    set delay [expr {[iterm_arrival [$inst findITerm X]] - [iterm_arrival [$inst findITerm A]]}]
    if {$earliest - $removed - $delay >= $register_mean} {
      lappend unpadded [list $name $delay [expr {$latest - $removed}]]
      set removed [expr {$removed + $delay}]
    }
  }
  foreach iterm [tree_loads $inst] {
    if {[llength [tree_loads [$iterm getInst]]]} {
      unpad [$iterm getInst] $removed
    }
  }
}

sta::worst_slack_cmd max
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set time [rise_arrival $pin]
  if {$time ne ""} {
    lappend sinks $time
  }
}
if {![llength $sinks]} {
  error "eco: no register clock arrival found"
}
set register_mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
set register_root [$block findInst clkbuf_regs_0_core_clk]
if {$register_root eq "NULL"} {
  error "eco: no register tree root clkbuf_regs_0_core_clk"
}
set subtree {}
set unpadded {}
unpad $register_root 0.0
set pad_report [open $reports_dir/eco_clock_pads.txt w]
puts $pad_report [format "register mean %.3f ns (slow corner, late rules)" $register_mean]
foreach entry $unpadded {
  lassign $entry name delay latest
  puts $pad_report [format "%-24s %.3f ns removed, latest register below it at %.3f ns" $name $delay $latest]
}
close $pad_report
set removed_pads [lmap entry $unpadded {lindex $entry 0}]
if {[llength $removed_pads]} {
  remove_buffers {*}$removed_pads
}
puts "eco: [llength $removed_pads] clock pads removed, listed in $reports_dir/eco_clock_pads.txt"

set start_place {}
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Swap and remap
# ----------------------------------------------------------------------------
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal1 $::env(GRT_ADJUST_METAL1)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

set swapped {}
set remapped {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $banned $cell]} {
    continue
  }
  if {[dict exists $remap $cell]} {
    lappend remapped $inst
    continue
  }
  set master [[ord::get_db] findMaster [dict get $banned $cell]]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "eco: cannot swap [$inst getName] from $cell to [dict get $banned $cell]"
  }
  dict incr swapped $cell
}

# Each remapped cell becomes two: the first takes its place, the second sits
# to its right, and legalisation settles both. The output net keeps its name.
set remapped_outputs {}
set remap_report [open $reports_dir/eco_remapped.txt w]
foreach inst $remapped {
  set name   [$inst getName]
  set cell   [[$inst getMaster] getName]
  set origin [$inst getLocation]
  set orient [$inst getOrient]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  dict set pins sum [odb::dbNet_create $block ${name}_sum]
  set x [lindex $origin 0]
  set parts {}
  foreach part [dict get $remap $cell] suffix {aoi nor} {
    set master [[ord::get_db] findMaster [lindex $part 0]]
    set new [odb::dbInst_create $block $master ${name}_$suffix]
    $new setOrient $orient
    $new setLocation $x [lindex $origin 1]
    $new setPlacementStatus PLACED
    foreach connection [lrange $part 1 end] {
      lassign [split $connection =] pin source
      [$new findITerm $pin] connect [dict get $pins $source]
    }
    set x [expr {$x + [$master getWidth]}]
    lappend parts [$new getName]
  }
  lappend remapped_outputs [lindex $parts end]
  puts $remap_report "$name $cell -> [join $parts { }]"
}
close $remap_report
global_connect

# Registers behind the remapped cells
# Sign-off's frozen logic comparison reports these, not the cells, so they
# stand in the ECO's [frozen] except table. A bus is named whole when every
# bit changed.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set ends {}
set seen {}
set queue [lmap inst $remapped_outputs {$block findInst $inst}]
while {[llength $queue]} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      dict set ends [$bterm getName] 1
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      set name [$other getName]
      if {![$load isInputSignal] || [dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[dict exists $registers $name] || [[$other getMaster] isBlock]} {
        dict set ends $name 1
      } else {
        lappend queue $other
      }
    }
  }
}
proc register_name {name} {
  string map {\\ {}} [regsub {\$_\w+_(\$.*|_?\d+)?$} $name {}]
}
set changed {}
foreach name [dict keys $ends] {
  dict lappend changed [regsub {(\[\d+\])+$} [register_name $name] {}] [register_name $name]
}
set bits {}
foreach name [dict keys $registers] {
  dict incr bits [regsub {(\[\d+\])+$} [register_name $name] {}]
}
set listed {}
dict for {bus names} $changed {
  if {[dict exists $bits $bus] && [dict get $bits $bus] == [llength $names]} {
    lappend listed $bus
  } else {
    lappend listed {*}$names
  }
}
set except_report [open $reports_dir/eco_frozen_except.txt w]
puts $except_report [join [lsort -dictionary $listed] "\n"]
close $except_report
puts "eco: [dict size $ends] registers behind the remapped cells, listed in $reports_dir/eco_frozen_except.txt"

puts "eco: swapped [tcl::mathop::+ 0 {*}[dict values $swapped]] instances, remapped [llength $remapped]"
dict for {cell count} $swapped {
  puts [format "eco: %-22s -> %-22s %6d" $cell [dict get $banned $cell] $count]
}

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
# Cells whose master is the same as in the reference are locked, so that only
# grown and new cells move. Unlocked, the legaliser also flips clock buffers
# to the row orientation, which the frozen clock tree check reports.
proc legalise {reference} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || ![dict exists $reference $name]} {
      continue
    }
    if {[lindex [dict get $reference $name] 0] eq [[$inst getMaster] getName]} {
      dict set held $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
}

legalise $start_place

# Cells of the start that moved, and the largest move
proc report_moves {label} {
  global block start_place
  set moved 0
  set displacement 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name]} {
      continue
    }
    lassign [lindex [dict get $start_place $name] 1] x y
    lassign [$inst getLocation] x_now y_now
    if {$x != $x_now || $y != $y_now} {
      incr moved
      set displacement [expr {max($displacement, abs($x - $x_now) + abs($y - $y_now))}]
    }
  }
  set units [$block getDbUnitsPerMicron]
  puts [format "eco %s: %d cells moved since the start, at most %.2f um" $label $moved [expr {double($displacement) / $units}]]
}

report_moves legalised

if {$stop_after eq "legalise"} {
  report_stage legalised [update_parasitics legalised]
  write_db $build_dir/eco_legalised.odb
  exit 0
}

puts "eco: [count_touched_nets] nets touched by the swap"

# ----------------------------------------------------------------------------
# Register tree buffers across an SRAM from their loads
# ----------------------------------------------------------------------------
# An SRAM blocks Metal1 to Metal4, so a tree net whose loads lie across an
# SRAM from its driver is routed round the SRAM's end. Below the parity SRAM
# the builder left three such nets of over 2 mm, and under the late rules
# their subtree arrives 0.26 ns later than in the frozen design, past the
# skew target. A buffer with most of its loads across an SRAM and a detour
# over ECO_MOVE_DETOUR is moved to those loads, deepest level first, so that
# a driver whose loads have all moved follows them. Only the tree net above
# it then goes round, with a single load. The loads on the buffer's own side
# keep a copy of it in its old place, on the same input net, since on the
# moved buffer they would be fed back round the SRAM and arrive last. The
# moved buffers and their copies are listed as the ECO's clock tree changes.
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set units        [$block getDbUnitsPerMicron]
set core         [$block getCoreArea]
set clearance    [expr {int(($::env(MACRO_HALO) + 5) * $units)}]
set detour_limit [expr {$::env(ECO_MOVE_DETOUR) * $units}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set register_root [$block findInst clkbuf_regs_0_core_clk]
if {$register_root eq "NULL"} {
  error "eco: no register tree root clkbuf_regs_0_core_clk"
}
set tree_nets {}
set queue [list [[$register_root findITerm X] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    }
  }
}

set moved_buffers {}
set split_buffers {}
set repeaters {}
set move_report [open $reports_dir/eco_clock_moves.txt w]
foreach net [lreverse $tree_nets] {
  set driver [[$net getFirstOutput] getInst]
  lassign [cell_center $driver] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [cell_center [$iterm getInst]] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }

  foreach macro $macros {
    lassign $macro macro_name x0 y0 x1 y1
    if {$driver_x <= $x0 || $driver_x >= $x1} {
      continue
    }
    set across {}
    foreach load $loads {
      lassign $load x y
      if {$x > $x0 && $x < $x1 && (($driver_y < $y0 && $y > $y1) || ($driver_y > $y1 && $y < $y0))} {
        lappend across $load
      }
    }
    if {![llength $across]} {
      continue
    }
    set target_x [expr {[tcl::mathop::+ {*}[lmap load $across {lindex $load 0}]] / [llength $across]}]
    set target_y [expr {[tcl::mathop::+ {*}[lmap load $across {lindex $load 1}]] / [llength $across]}]

    # Shorter way round the SRAM, by an end that is not at the core edge
    set detour ""
    foreach end [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]] {
      if {$end < [$core xMin] + $clearance || $end > [$core xMax] - $clearance} {
        continue
      }
      set length [expr {abs($driver_x - $end) + abs($end - $target_x) - abs($driver_x - $target_x)}]
      if {$detour eq "" || $length < $detour} {
        set detour $length
        set way_round [list $end [expr {($y0 + $y1) / 2}]]
      }
    }
    if {$detour eq "" || $detour < $detour_limit} {
      continue
    }

    # A minority of loads across keeps its driver and gets a repeater
    if {2 * [llength $across] <= [llength $loads]} {
      dict set repeaters [$net getName] [list [lmap load $across {lindex $load 2}] $way_round]
      puts $move_report [format "%-32s %d of %d loads across %-18s detour %5.0f um, repeated" \
        [$driver getName] [llength $across] [llength $loads] $macro_name [expr {$detour / double($units)}]]
      break
    }

    if {$driver_y < $y0} {
      set target_y [expr {max($target_y, $y1 + $clearance)}]
    } else {
      set target_y [expr {min($target_y, $y0 - $clearance)}]
    }
    set box [$driver getBBox]
    lassign [$driver getLocation] old_x old_y
    $driver setLocation [expr {int($target_x - [$box getDX] / 2)}] [expr {int($target_y - [$box getDY] / 2)}]
    lappend moved_buffers [$driver getName]
    dict set moved_way [$driver getName] $way_round
    puts $move_report [format "%-32s %d of %d loads across %-18s detour %5.0f um, %.1f %.1f -> %.1f %.1f um" \
      [$driver getName] [llength $across] [llength $loads] $macro_name [expr {$detour / double($units)}] \
      [expr {$driver_x / double($units)}] [expr {$driver_y / double($units)}] \
      [expr {$target_x / double($units)}] [expr {$target_y / double($units)}]]

    # Copy in the old place for the loads that stay
    set staying {}
    foreach load $loads {
      if {$load ni $across} {
        lappend staying [lindex $load 2]
      }
    }
    if {[llength $staying]} {
      set count [expr {[llength $split_buffers] + 1}]
      set copy [odb::dbInst_create $block [$driver getMaster] eco_clock_split_$count]
      $copy setOrient [$driver getOrient]
      $copy setLocation $old_x $old_y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      set copy_net [odb::dbNet_create $block eco_clock_split_net_$count]
      $copy_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
      }
      [$copy findITerm X] connect $copy_net
      foreach pin $staying {
        set slash [string last / $pin]
        set load_name [string range $pin 0 [expr {$slash - 1}]]
        set iterm [[$block findInst $load_name] findITerm [string range $pin [expr {$slash + 1}] end]]
        $iterm disconnect
        $iterm connect $copy_net
      }
      lappend split_buffers [$copy getName]
      puts $move_report [format "%-32s copy of %s in its old place, drives %s" \
        [$copy getName] [$driver getName] [join $staying " "]]
    }
    break
  }
}

# The tree net above the moved buffers now goes round the SRAM. Under the
# late rules such a net's far end had a slew of 0.65 ns in route-14's ECO,
# and the subtree came 0.6 ns after the register mean. A repeater at the
# SRAM's end drives the loads across, the moved buffers of each such net
# whose own driver stayed, and the far loads of a net that kept its driver.
foreach name $moved_buffers {
  set parent [[[$block findInst $name] findITerm A] getNet]
  if {[[[$parent getFirstOutput] getInst] getName] in $moved_buffers} {
    continue
  }
  set pins [list $name/A]
  if {[dict exists $repeaters [$parent getName]]} {
    set pins [concat [lindex [dict get $repeaters [$parent getName]] 0] $pins]
  }
  dict set repeaters [$parent getName] [list [lsort -unique $pins] [dict get $moved_way $name]]
}
set repeated {}
dict for {parent_name group} $repeaters {
  lassign $group pins way
  lassign $way x y
  set parent [$block findNet $parent_name]
  set count [expr {[llength $repeated] + 1}]
  insert_buffer -buffer_cell $::env(ECO_CLOCK_REPEATER) -net $parent_name -load_pins $pins \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name eco_clock_repeater_$count -net_name eco_clock_repeater_net_$count

  # insert_buffer may number the names it is given
  lassign [split [lindex $pins 0] /] load_name load_pin
  set net [[[$block findInst $load_name] findITerm $load_pin] getNet]
  set repeater [[$net getFirstOutput] getInst]
  $net setSigType CLOCK
  if {[$parent getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$parent getNonDefaultRule]
  }
  lappend repeated [$repeater getName]
  puts $move_report [format "%-32s drives %s, at %.1f %.1f um" [$repeater getName] [join $pins " "] \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
close $move_report
global_connect
set except_report [open $reports_dir/eco_frozen_except.txt a]
foreach name [concat $removed_pads $moved_buffers $split_buffers $repeated] {
  puts $except_report $name
}
close $except_report
puts [format "eco: %d register tree buffers moved across an SRAM, %d copies left for their other loads and %d repeaters\
  added, listed in %s" [llength $moved_buffers] [llength $split_buffers] [llength $repeated] $reports_dir/eco_clock_moves.txt]

# The legaliser holds the start's cells in place, but not the moved buffers
set reference $start_place
foreach name [concat $moved_buffers $split_buffers $repeated] {
  dict set reference $name [list moved]
}
legalise $reference
report_moves moved

# ----------------------------------------------------------------------------
# Repair with allowed cells
# ----------------------------------------------------------------------------
# The first repair runs on placement estimates with the late layer RC,
# since the design is routed afresh after it
estimate_parasitics -placement
report_stage swapped "placement estimate"

set repair_place {}
foreach inst [$block getInsts] {
  dict set repair_place [$inst getName] [list [[$inst getMaster] getName]]
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
if {[remove_buffer_chains]} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
  remove_buffer_chains
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
legalise $repair_place
report_moves repaired
estimate_parasitics -placement
report_stage repaired "placement estimate"

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Every signal net is routed afresh. Nearly every net has new pins after the
# swap. Where old wires were kept beside rerouted nets the detailed router
# failed its connectivity check (DRT-0206), and after incremental global
# routing it started from 114,207 violations, against 24,461 in the frozen run.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [count_touched_nets] nets touched, $destroyed wires destroyed"
global_route -congestion_iterations 100 -congestion_report_file $reports_dir/eco_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage routed "global route estimate"
write_db $build_dir/eco_grt.odb
