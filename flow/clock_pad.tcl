# ============================================================================
# clock_pad.tcl : delay padding of early clock subtrees
# ============================================================================

# The tree is balanced on placement estimates, but its nets that are taken
# round an SRAM strip come out up to 0.5 ns slower once routed, and their
# subtrees arrive last (run signoff-2). Every register clock pin is brought
# within CLOCK_PAD_WINDOW of the latest sink on the extracted design, and
# every SRAM clock pin within CLOCK_PAD_SRAM_WINDOW, so that the SRAMs still
# lead. Delay buffers go ahead of the highest tree cell whose whole subtree
# is early, so that few are needed, and none may take a sink past its cap.

# Late arrival of the rising core_clk edge at a pin, slow corner, in ns
proc pad_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop} [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
    }
  }
  $paths finish
  return $latest
}

proc pad_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc pad_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Delay that the earliest sink below a tree cell still needs, and the delay
# that the sink nearest its cap can still take
proc pad_span {node} {
  global pad_sinks pad_children pad_spans pad_bands
  if {[dict exists $pad_spans $node]} {
    return [dict get $pad_spans $node]
  }
  set needs {}
  set rooms {}
  if {[dict exists $pad_sinks $node]} {
    foreach sink [dict get $pad_sinks $node] {
      lassign $sink time kind
      lassign [dict get $pad_bands $kind] target cap
      lappend needs [expr {$target - $time}]
      lappend rooms [expr {$cap - $time}]
    }
  }
  if {[dict exists $pad_children $node]} {
    foreach child [dict get $pad_children $node] {
      lassign [pad_span $child] need room
      lappend needs $need
      lappend rooms $room
    }
  }
  set span [list [tcl::mathfunc::max {*}$needs] [tcl::mathfunc::min {*}$rooms]]
  dict set pad_spans $node $span
  return $span
}

# Delay buffers ahead of a tree cell, one at a time, measured in place. The
# first buffer takes the slow slew of a long tree net and was measured at up
# to 0.23 ns, later ones at about 0.12 to 0.16 ns. A buffer goes in only if
# the room left could take a third more than the last one, since removing
# one again inside the incremental routing session stops it (GRT-0703).
proc pad_node {node need room} {
  global pad_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $node]
  set input [pad_input $inst]
  set input_pin [sta::find_pin $node/[[$input getMTerm] getName]]
  lassign [$inst getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set first $inst
  set first_pin [[$input getMTerm] getName]
  set added 0.0
  set step 0.25
  while {$added < $need && $room - $added >= $step} {
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [[[$first findITerm $first_pin] getNet] getName] \
      -load_pins [list [$first getName]/$first_pin] -location $location \
      -buffer_name clock_pad -net_name clock_pad_net
    set first [$block findInst [pad_driver [[$first findITerm $first_pin] getNet]]]
    set first_pin A
    sta::worst_slack_cmd max
    set delay [expr {[pad_latency $input_pin] - [pad_latency [sta::find_pin [$first getName]/A]]}]
    set step [expr {1.33 * ($delay - $added)}]
    set added $delay
    incr pad_count
  }
  puts [format "clock pad: %-40s needs %.3f, room %.3f, padded %.3f ns" $node $need $room $added]
  return $added
}

proc pad_subtree {node above} {
  global pad_children
  lassign [pad_span $node] need room
  set need [expr {$need - $above}]
  set room [expr {$room - $above}]
  set added 0.0
  if {$need > 0.02 && $room > 0.05} {
    set added [pad_node $node $need $room]
  }
  if {[dict exists $pad_children $node]} {
    foreach child [dict get $pad_children $node] {
      pad_subtree $child [expr {$above + $added}]
    }
  }
}

proc pad_clock_tree {window sram_window} {
  global pad_sinks pad_children pad_spans pad_bands pad_count
  set block [ord::get_db_block]
  sta::worst_slack_cmd max

  # Tree above every sink, SRAM clock pins included
  set pad_sinks {}
  set pad_children {}
  set pad_spans {}
  set parents {}
  set latest 0.0
  set earliest ""
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set time [pad_latency $pin]
    if {$time eq ""} {
      error "clock pad: [get_full_name $pin] has no propagated arrival"
    }
    set latest [expr {max($latest, $time)}]
    set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
    set node [pad_driver [[sta::sta_to_db_pin $pin] getNet]]
    dict lappend pad_sinks $node [list $time [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]]
    while {$node ne "" && ![dict exists $parents $node]} {
      set input [pad_input [$block findInst $node]]
      set parent [expr {$input eq "" ? "" : [pad_driver [$input getNet]]}]
      dict set parents $node $parent
      if {$parent ne ""} {
        dict lappend pad_children $parent $node
      }
      set node $parent
    }
  }
  set roots [dict keys [dict filter $parents value {}]]
  if {[llength $roots] != 1} {
    error "clock pad: core_clk tree has roots {$roots}"
  }

  # Registers within the window of the latest sink. SRAM pins lead, within
  # the wider SRAM window, and are padded at most 0.2 ns past its start.
  set register_target [expr {$latest - $window}]
  set sram_target     [expr {$latest - $sram_window}]
  set pad_bands [dict create register [list $register_target $latest] \
    sram [list $sram_target [expr {$sram_target + 0.2}]]]
  puts [format "clock pad: %d tree cells, sinks %.3f to %.3f ns, targets %.3f (registers) and %.3f ns (SRAMs)" \
    [dict size $parents] $earliest $latest $register_target $sram_target]

  set pad_count 0
  pad_subtree [lindex $roots 0] 0.0
  puts "clock pad: $pad_count delay buffers"
  return $pad_count
}

# ----------------------------------------------------------------------------
# Slow clock nets
# ----------------------------------------------------------------------------
# The tree builder hangs a few registers straight on long level nets whose
# other loads are leaf buffers, and such a net routed round an SRAM left up
# to 575 ps of slew at those clock pins (typical corner, signoff-12, against
# a limit of 150 ps). Such slew is set by the wire, and read 0.490 ns at the
# slow corner for 422 ps at the typical one, so the slow corner is held to
# the typical limit of 0.15 ns.
#
# A slow register pin is moved to the nearest leaf buffer of the same net
# within CLOCK_SPLIT_DISTANCE that has room for it, and so arrives with
# that leaf's registers. Giving the far loads a buffer of their own instead
# added a stage to whole leaf subtrees: the latest sink rose from 2.802 to
# 2.946 ns in one round of signoff-13, and later rounds split the new nets
# again, four buffers in series. Only a pin with no such leaf gets a buffer,
# for itself and the other slow pins near it.
proc leaf_room {iterm} {
  set output [[$iterm getInst] findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return -1
  }
  set loads 0
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || [[$load getInst] findITerm X] ne "NULL"} {
        return -1
      }
      incr loads
    }
  }
  return [expr {$::env(CTS_CLUSTER_SIZE) - $loads}]
}

proc split_slow_clock_nets {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(CLOCK_SPLIT_DISTANCE) * $dbu}]
  sta::worst_slack_cmd max
  set slow {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend slow [[$iterm getNet] getName] $iterm
      puts [format "clock slew: %s %.3f ns on %s" [get_full_name $pin] $slew [[$iterm getNet] getName]]
    }
  }

  set moved 0
  set buffers 0
  dict for {name pins} $slow {
    set net [$block findNet $name]
    set leaves {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [leaf_room $iterm] > 0} {
        lappend leaves $iterm
      }
    }
    set left {}
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set best {}
      foreach leaf $leaves {
        if {[leaf_room $leaf] <= 0} {
          continue
        }
        lassign [$leaf getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance <= $reach && (![llength $best] || $distance < [lindex $best 0])} {
          set best [list $distance $leaf]
        }
      }
      if {![llength $best]} {
        lappend left [list $iterm $x $y]
        continue
      }
      set leaf [lindex $best 1]
      set leaf_net [[[$leaf getInst] findITerm X] getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      puts [format "clock slew: %s moved to %s, %.0f um away" \
        [[$iterm getInst] getName] [$leaf_net getName] [expr {[lindex $best 0] / double($dbu)}]]
      incr moved
    }

    # Pins with no leaf near them, nearest together, one buffer a group
    while {[llength $left]} {
      lassign [lindex $left 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach entry $left {
        lassign $entry iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach && [llength $group] < $::env(CTS_CLUSTER_SIZE)} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set left $rest
      set sum_x 0.0
      set sum_y 0.0
      set names {}
      foreach entry $group {
        lassign $entry iterm x y
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
      insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -net $name -load_pins $names -location $location \
        -buffer_name clock_split -net_name clock_split_net
      puts [format "clock slew: %s, %d pins given a buffer at %.0f %.0f um" $name [llength $group] {*}$location]
      incr buffers
    }
  }
  puts "clock slew: $moved pins moved to leaf buffers, $buffers buffers added"
  return [expr {$moved + $buffers}]
}
