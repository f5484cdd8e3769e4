# ============================================================================
# repair.tcl : the repair stage for the ECO, past resizer route errors
# ============================================================================

# repair_timing can stop with RSZ-0074 where the resizer's tree from a net's
# global route misses a load. In route-14's ECO it met one divider net after
# another in the second round: with each net set dont_touch it stopped on
# the next, ten times, and on placement estimates the repair reached no
# better than without rebuffering. The repair then goes on without
# rebuffering. The frozen flow's stage is run unchanged.
rename repair_timing flow_repair_timing

# tee takes one command word, so the arguments are passed aside
proc repair_timing_once {} {
  flow_repair_timing {*}$::repair_timing_args
}

proc repair_timing {args} {
  if {"-setup" in $args} {
    useful_skew
  }
  set ::repair_timing_args $args
  set log $::env(BUILD_DIR)/reports/repair_timing.log
  if {[catch {tee -file $log repair_timing_once} message]} {
    if {$message ne "RSZ-0074" || "-skip_buffering" in $args} {
      error $message
    }
    puts "eco repair: repair_timing stopped with RSZ-0074, repaired again without rebuffering"
    set ::repair_timing_args [concat $args -skip_buffering]
    repair_timing_once
  }
}

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------
# Under the late kit the scheduler's divider feeds start_second through a
# chain of about 60 gates, which sizing could not bring within 0.18 ns in
# route-14's ECO. Before the setup repair, on the extracted parasitics, a
# capture leaf whose registers miss the setup margin is delayed by the
# frozen flow's clock pads, as far as the paths that its registers launch
# allow. The resizer's own estimate after its changes read +0.2 ns where the
# routed design had -0.18 ns, so the padding is not judged on it. Hold is
# repaired after it.
source $::env(FLOW_DIR)/clock_pad.tcl
set pad_count 0

proc useful_skew {} {
  set block [ord::get_db_block]
  set margin $::env(ROUTE_SETUP_MARGIN)
  set out [expr {[info exists ::env(REPAIR_OUT)] ? $::env(REPAIR_OUT) : "final"}]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }

  # A padded leaf's registers stay within ECO_SKEW_ROOM of the register mean,
  # or at most as late as the latest register, so that the port skew does
  # not grow. They also stay within ECO_SKEW_LIMIT of the earliest sink, SRAM
  # clock pins included, since the latest register may already be late and
  # the tree's skew target counts every sink.
  sta::worst_slack_cmd max
  set sinks {}
  set earliest ""
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match *lgcp* [$master getName]]} {
      continue
    }
    set time [pad_latency $pin]
    if {$time eq ""} {
      error "eco repair: [get_full_name $pin] has no propagated arrival"
    }
    set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
    if {![$master isBlock]} {
      lappend sinks $time
    }
  }
  if {![llength $sinks]} {
    error "eco repair: no register clock arrival found"
  }
  set ceiling [expr {min(max([tcl::mathop::+ {*}$sinks] / [llength $sinks] + $::env(ECO_SKEW_ROOM), \
    [tcl::mathfunc::max {*}$sinks]), $earliest + $::env(ECO_SKEW_LIMIT))}]

  # Worst setup slack at the registers of each capture leaf
  set leaves {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set inst [sta::sta_to_db_inst [[$end pin] instance]]
    set clock [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set leaf [[[$clock getNet] getFirstOutput] getInst]
    if {[pad_input $leaf] eq "" || [[$leaf getMaster] getType] ne "CORE"} {
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $leaves [$leaf getName]] || $slack < [dict get $leaves [$leaf getName]]} {
      dict set leaves [$leaf getName] $slack
    }
  }

  set report [open $::reports_dir/eco_useful_skew_$out.txt w]
  puts $report [format "latest arrival allowed %.3f ns, earliest sink %.3f ns" $ceiling $earliest]
  dict for {name worst} $leaves {
    set leaf [$block findInst $name]
    set pins {}
    set latest 0.0
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set pin [get_pins [[$iterm getInst] getName]/CLK]
        lappend pins $pin
        set latest [expr {max($latest, [pad_latency $pin])}]
      }
    }
    set room 0.0
    foreach end [find_timing_paths -from $pins -path_delay max -group_path_count 1] {
      set room [expr {min([sta::time_sta_ui [$end slack]] - $margin, $ceiling - $latest)}]
    }
    set need [expr {$margin - $worst}]
    set added [pad_node $name $need $room]
    puts $report [format "%-44s slack %7.3f ns, launch room %7.3f ns, padded %.3f ns" $name $worst $room $added]
  }
  close $report

  set pads [open $::reports_dir/eco_useful_skew_pads_$out.txt w]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $pads [$inst getName]
    }
  }
  close $pads
  puts [format "eco repair: %d capture leaves below the setup margin, setup %s ns after padding" \
    [dict size $leaves] [sta::format_time [sta::worst_slack_cmd max] 3]]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The stage gives three diode rounds. In signoff-15's ECO one pin kept its
# violation through them and the round wrote no database. With each diode
# round, every load pin still over its ratio also gets the buffer that the
# frozen flow's routing stage uses for such pins, which takes the long run
# on its larger gate.
rename repair_antennas flow_repair_antennas

proc antenna_pins {file} {
  set found {}
  set handle [open $file]
  set net ""
  set pin ""
  set ratio ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    }
    if {[regexp {Required ratio:\s+([0-9.]+)} $line -> required] && $ratio ne ""} {
      if {$required > 0 && $ratio > $required && [list $net $pin] ni $found} {
        lappend found [list $net $pin]
      }
      set ratio ""
    }
  }
  close $handle
  return $found
}

proc repair_antennas {args} {
  flow_repair_antennas {*}$args
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [antenna_pins $::reports_dir/repair_antenna.txt]
  if {![llength $pins]} {
    return
  }

  # Only the new buffers may move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set changed {}
  foreach entry $pins {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst [file dirname $pin_name]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "eco repair: antenna pin $pin_name on $net_name not found"
    }
    lassign [[$inst findITerm [file tail $pin_name]] getAvgXY] ok x y
    insert_buffer -buffer_cell $::env(ANTENNA_BUFFER) -net $net_name -load_pins [list $pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name antenna_buffer -net_name antenna_buffer_net
    lappend changed $net
    puts "eco repair: buffer ahead of $pin_name on $net_name"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

source $::env(FLOW_DIR)/route_repair.tcl
