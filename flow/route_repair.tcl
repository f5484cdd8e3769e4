# ============================================================================
# route_repair.tcl : repair on extracted parasitics and final views
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/extract.tcl

# The routed design is extracted in a session of its own (route_extract.tcl).
# The kit update's ECO runs this stage too, with its own start, rules and
# banned cells.
set start  [expr {[info exists ::env(REPAIR_START)] ? $::env(REPAIR_START) : "$build_dir/8_route.odb"}]
set rules  [expr {[info exists ::env(REPAIR_RULES)] ? $::env(REPAIR_RULES) : "$::env(PLATFORM_DIR)/IHP_rcx_patterns.rules"}]
set banned {}
if {[info exists ::env(REPAIR_BANNED)]} {
  set handle [open $::env(REPAIR_BANNED)]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*(#|$)} $line]} {
      lappend banned [lindex $line 0]
    }
  }
  close $handle
  if {![llength $banned]} {
    error "route repair: no banned cells in $::env(REPAIR_BANNED)"
  }
}

read_kit
keep_cut_resistance
read_db $start
set ::clock_tree_built 1
read_constraints
set_dont_use [concat $::env(PLACE_DONT_USE) $banned]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

proc report_stage {label} {
  global reports_dir
  set report $reports_dir/repair_${label}_timing.txt
  report_worst_slack -max -digits 3 > $report
  report_tns -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_tns -min -digits 3 >> $report
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 3 > $reports_dir/repair_${label}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 3 > $reports_dir/repair_${label}_hold_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/repair_${label}_electrical.txt
  tee -file $reports_dir/repair_${label}_area.txt report_design_area
  puts [format "route repair %s: setup %s ns, hold %s ns, %d electrical violations" $label \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::worst_slack_cmd min] 3] [violations]]
}

# The port budgets count from a register at the mean clock arrival of each
# corner, and that register is chosen when the SDC is read. Read before the
# parasitics, the choice was off by up to 0.1 ns at the fast corner, and the
# tunnel inputs missed hold at sign-off by 0.056 ns while this stage saw them
# met. The SDC is therefore read again on the extracted design.
read_corners $reports_dir/repair_before.spef
read_constraints
set_propagated_clock [all_clocks]
report_stage before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells and net connections of the routed design, to find what the repair
# changes
proc snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set routed_cells [snapshot]
set routed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set routed_nets [$net getName] [net_pins $net]
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal1 $::env(GRT_ADJUST_METAL1)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

remove_fillers
global_route -start_incremental

# Clock padding, in the frozen flow only. The ECO keeps the frozen tree.
if {[info exists ::env(CLOCK_PAD)] && $::env(CLOCK_PAD)} {
  source $::env(FLOW_DIR)/clock_pad.tcl
  set tree_edits [pad_clock_tree $::env(CLOCK_PAD_WINDOW) $::env(CLOCK_PAD_SRAM_WINDOW)]
  incr tree_edits [split_slow_clock_nets 0.15]
  if {$tree_edits} {
    read_constraints
    set_propagated_clock [all_clocks]
  }
}

repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

# Hold at the SRAM inputs is repaired against a larger uncertainty at the
# SRAM clock pins. Each round routes every SRAM net afresh, which took up to
# 0.19 ns of hold slack from the repaired SRAM inputs in run route-8.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [$inst getName]/A_CLK
  }
}
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) [get_pins $macro_clock_pins]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
unset_clock_uncertainty -hold [get_pins $macro_clock_pins]

# Drivers still over a capacitance or slew limit on the extracted parasitics
# are sized up one drive. The resizer can't rebuffer these nets without an
# estimate of their new wires (RSZ-0075) and leaves them.
proc next_drive {cell} {
  global dont_use
  if {![regexp {^(.*)_(\d+)$} $cell -> stem drive]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    set name ${stem}_$larger
    if {$larger <= $drive || [[ord::get_db] findMaster $name] eq "NULL"} {
      continue
    }
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      return $name
    }
  }
  return ""
}

set dont_use [concat $::env(PLACE_DONT_USE) $banned]
set scene [sta::find_scene slow]
set overloaded_report $reports_dir/repair_overloaded.txt
proc report_overloaded {} {
  report_check_types -max_capacitance -max_slew -violators
}
tee -quiet -file $overloaded_report report_overloaded
set handle [open $overloaded_report]
set drivers {}
set macro_outputs {}
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[-\d.]+\s.*\(VIOLATED\)} $line -> name pin]} {
    continue
  }
  # The database escapes the brackets of bus registers
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  if {$inst eq "NULL"} {
    error "route repair: no instance $name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {[[$inst getMaster] isBlock] && [[$inst findITerm $pin] isOutputSignal]} {
    dict set macro_outputs [list $name $pin] $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [[$iterm getInst] getName] [$net getName]
    }
  }
}
close $handle

# Drivers within DRIVER_LOAD_MARGIN of their Liberty capacitance limit are
# sized up too. Sign-off's extraction read one register output 0.7 fF over
# its 300 fF limit in run signoff-3, where this stage saw it met.
set cap_limits {}
set handle [open [lindex $::env(SLOW_LIBS) 0]]
set cell ""
set pin ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    set pin ""
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([\d.eE+-]+)} $line -> limit]} {
    dict set cap_limits $cell/$pin [expr {$limit * 1e-12}]
  }
}
close $handle
if {[dict size $cap_limits] == 0} {
  error "route repair: no max_capacitance in [lindex $::env(SLOW_LIBS) 0]"
}
set near 0
foreach sta_net [get_nets *] {
  set load [$sta_net capacitance $scene max]
  if {$load < 0.1e-12} {
    continue
  }
  set net [sta::sta_to_db_net $sta_net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $cap_limits $key] || [dict exists $drivers [$inst getName]]} {
      continue
    }
    if {$load > (1.0 - $::env(DRIVER_LOAD_MARGIN) / 100.0) * [dict get $cap_limits $key]} {
      dict set drivers [$inst getName] ""
      incr near
    }
  }
}
puts "route repair: $near drivers within $::env(DRIVER_LOAD_MARGIN)% of their capacitance limit"

set upsized 0
set unsized {}
dict for {name net_name} $drivers {
  set inst [$block findInst $name]
  set larger [next_drive [[$inst getMaster] getName]]
  if {[string match clk* $name]} {
    continue
  }
  if {$larger ne ""} {
    replace_cell $name $larger
    incr upsized
  } elseif {$net_name ne ""} {
    dict set unsized $name $net_name
  }
}
puts "route repair: [dict size $drivers] drivers over a limit, $upsized sized up"

# A driver over its limit that has no larger drive, such as the delay cell
# of a hold repair at the end of a long wire, gets a buffer halfway to the
# centre of its loads
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu [$block getDbUnitsPerMicron]
set split 0
dict for {name net_name} $unsized {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lassign [cell_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $loads]} {
    continue
  }
  lassign [cell_centre [$block findInst $name]] x y
  set x [expr {($x + $sum_x / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {($y + $sum_y / [llength $loads]) / 2.0 / $dbu}]
  incr split
  insert_buffer -buffer_cell $::env(SPLIT_BUFFER) -net $net_name -load_pins $loads -location [list $x $y] \
    -buffer_name split_buffer_$split -net_name split_net_$split
}
puts "route repair: [dict size $unsized] drivers over a limit without a larger drive, $split buffered"

# An SRAM output whose load passes MACRO_OUTPUT_LOAD gets a buffer at the
# pin. Each round routes every SRAM net afresh, and in runs route-6 and
# route-7 that moved an unbuffered output's load by up to 10 fF, so the
# threshold stands below the pins' 64 fF limit by more than that. The read
# path has 1.6 ns to spare against the buffer's delay.
set macro_load [expr {$::env(MACRO_OUTPUT_LOAD) * 1e-15}]
set macro_checked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins [$inst getName]/*] {
    set net [$pin net]
    if {[get_property $pin direction] ne "output" || $net eq "NULL" || $net eq ""} {
      continue
    }
    incr macro_checked
    if {[$net capacitance $scene max] > $macro_load} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set macro_outputs [list [$inst getName] [[$iterm getMTerm] getName]] [$iterm getNet]
    }
  }
}
if {$macro_checked == 0} {
  error "route repair: no SRAM output found"
}
puts "route repair: $macro_checked SRAM outputs checked against $::env(MACRO_OUTPUT_LOAD) fF"
set dbu [$block getDbUnitsPerMicron]
set buffered 0
dict for {key net} $macro_outputs {
  lassign $key name pin
  set iterm [[$block findInst [regsub -all {([][])} $name {\\\1}]] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
    }
  }
  incr buffered
  insert_buffer -buffer_cell $::env(MACRO_OUTPUT_BUFFER) -net [$net getName] -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_output_buffer_$buffered -net_name sram_output_net_$buffered
}
puts "route repair: [dict size $macro_outputs] SRAM outputs over their limit or $::env(MACRO_OUTPUT_LOAD) fF buffered"

# Only new and resized cells move. The rest are locked while the legaliser
# runs, so that their wires stay valid.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![dict exists $routed_cells $name]} {
    continue
  }
  if {[lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]} {
    dict set held $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# A net keeps its wire only if its pins and their cells are unchanged
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne $now} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set changed [expr {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  # In a trial the router misread wires at off-grid SRAM and port pins as
  # non-orthogonal when it loaded them again (DRT-1010), so those nets are
  # routed afresh too
  if {[llength [$net getBTerms]]} {
    set changed 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "route repair: [dict size $changed_cells] cells new, resized or moved, $rerouted wires destroyed, SRAM and port nets included"

set report $reports_dir/repair_congestion.rpt
file delete $report
global_route -end_incremental -congestion_report_file $report
if {[file exists $report]} {
  puts "route repair: overflow after repair, see $report"
  exit 1
}

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------
proc antenna_count {file} {
  check_antennas -report_file $file
  set handle [open $file]
  set count [regexp -all -line {^Net: } [read $handle]]
  close $handle
  return $count
}

proc route_once {} {
  global reports_dir
  detailed_route \
    -output_drc           $reports_dir/repair_drc.rpt \
    -droute_end_iter      $::env(DRT_END_ITERATION) \
    -verbose 1
}

# Should the router still find a wire that it misreads (DRT-1010), that
# net loses its wire and the routing starts again.
proc route {} {
  global block reports_dir
  set log $reports_dir/repair_drt.log
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    if {![catch {tee -file $log route_once} message]} {
      return
    }
    set handle [open $log]
    set nets [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} [read $handle]]
    close $handle
    if {$message ne "DRT-1010" || [llength $nets] == 0} {
      error "route repair: detailed routing stopped: $message"
    }
    foreach {line name} $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "route repair: wire of $name destroyed after DRT-1010"
      }
    }
  }
  error "route repair: detailed routing stopped with DRT-1010 $attempt times"
}

# Fill goes in ahead of each routing pass and makes way for the diodes
proc fill {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

fill
route
set antennas [antenna_count $reports_dir/repair_antenna.txt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  fill
  route
  set antennas [antenna_count $reports_dir/repair_antenna.txt]
}

set handle [open $reports_dir/repair_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set summary [open $reports_dir/repair_summary.txt w]
puts $summary [format "%-22s %8d" "router markers" $markers]
puts $summary [format "%-22s %8d" "antenna violations" $antennas]
close $summary
puts "route repair: $markers router markers, $antennas antenna violations"

# The final views are written before the closing extraction, which would
# drop the router's patches, and only when the routing is clean
if {$markers > 0 || $antennas > 0} {
  write_db $build_dir/9_repair_failed.odb
  puts "route repair: not clean, no database is written"
  exit 1
}
set out [expr {[info exists ::env(REPAIR_OUT)] ? $::env(REPAIR_OUT) : "final"}]
write_db      $build_dir/$out.odb
write_def     $build_dir/$out.def
write_verilog $build_dir/$out.v

extract_corners $rules $reports_dir/repair_after.spef
read_corners $reports_dir/repair_after.spef
read_constraints
set_propagated_clock [all_clocks]
report_stage after
