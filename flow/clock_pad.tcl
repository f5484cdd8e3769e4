# ============================================================================
# clock_pad.tcl : delay padding of early clock subtrees
# ============================================================================

# The tree is balanced on placement estimates, but its nets that are taken
# round an SRAM strip come out up to 0.5 ns slower once routed, and their
# subtrees arrive last (runs signoff-2 and clock-1). Every core_clk sink is
# brought within CLOCK_PAD_WINDOW of the latest one on the extracted design.
# Delay buffers go ahead of the highest tree cell whose whole subtree is
# early, so that few are needed, and none may make its subtree later than
# the latest sink.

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

# Earliest and latest sink below a tree cell
proc pad_span {node} {
  global pad_sinks pad_children pad_spans
  if {[dict exists $pad_spans $node]} {
    return [dict get $pad_spans $node]
  }
  set times {}
  if {[dict exists $pad_sinks $node]} {
    lappend times {*}[dict get $pad_sinks $node]
  }
  if {[dict exists $pad_children $node]} {
    foreach child [dict get $pad_children $node] {
      lappend times {*}[pad_span $child]
    }
  }
  set span [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  dict set pad_spans $node $span
  return $span
}

# Delay buffers ahead of a tree cell, one at a time, measured in place
proc pad_node {node need room} {
  global pad_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $node]
  set input [pad_input $inst]
  set input_pin [sta::find_pin $node/[[$input getMTerm] getName]]
  set before [pad_latency $input_pin]
  lassign [$inst getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set first $inst
  set first_pin [[$input getMTerm] getName]
  set added 0.0
  while {$added < $need} {
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [[[$first findITerm $first_pin] getNet] getName] \
      -load_pins [list [$first getName]/$first_pin] -location $location \
      -buffer_name clock_pad -net_name clock_pad_net
    set pad [$block findInst [pad_driver [[$first findITerm $first_pin] getNet]]]
    sta::worst_slack_cmd max
    set delay [expr {[pad_latency $input_pin] - [pad_latency [sta::find_pin [$pad getName]/A]]}]
    if {$delay > $room} {
      remove_buffers [$pad getName]
      break
    }
    set added $delay
    set first $pad
    set first_pin A
    incr pad_count
  }
  puts [format "clock pad: %-40s needs %.3f, room %.3f, padded %.3f ns" $node $need $room $added]
  return $added
}

proc pad_subtree {node above} {
  global pad_children pad_target pad_latest
  lassign [pad_span $node] earliest latest
  set need [expr {$pad_target - ($earliest + $above)}]
  set room [expr {$pad_latest - ($latest + $above)}]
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

proc pad_clock_tree {window} {
  global pad_sinks pad_children pad_spans pad_target pad_latest pad_count
  set block [ord::get_db_block]
  sta::worst_slack_cmd max

  # Tree above every sink, SRAM clock pins included
  set pad_sinks {}
  set pad_children {}
  set pad_spans {}
  set parents {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set time [pad_latency $pin]
    if {$time eq ""} {
      error "clock pad: [get_full_name $pin] has no propagated arrival"
    }
    set node [pad_driver [[sta::sta_to_db_pin $pin] getNet]]
    dict lappend pad_sinks $node $time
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
  lassign [pad_span [lindex $roots 0]] earliest pad_latest
  set pad_target [expr {$pad_latest - $window}]
  puts [format "clock pad: %d tree cells, sinks %.3f to %.3f ns, target %.3f ns" \
    [dict size $parents] $earliest $pad_latest $pad_target]

  set pad_count 0
  pad_subtree [lindex $roots 0] 0.0
  puts "clock pad: $pad_count delay buffers"
  return $pad_count
}
