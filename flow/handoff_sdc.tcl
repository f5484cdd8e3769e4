# ============================================================================
# handoff_sdc.tcl : constraints of one mode as the block was timed
# ============================================================================

set out_dir $::env(HANDOFF_DIR)
set design  $::env(DESIGN_NAME)
set_thread_count $::env(FLOW_THREADS)

# The port budgets name a reference register that must be right at both
# corners, so both are loaded with their extracted parasitics
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(HANDOFF_ODB)
read_spef -corner slow $out_dir/${design}_slow.spef
read_spef -corner fast $out_dir/${design}_fast.spef

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------
# The mode's SDC sources the sign-off installation for at_mean_arrival. The
# hand-off SDC must stand alone, so nothing outside the project is sourced
# here and the budgets get their reference register from the procedure
# below, on the same rule: the mean of the registers' active-edge latencies,
# midway between early and late, at each corner, with SRAMs and cells that
# drive a clock left out, and the register whose rising latency lies
# nearest that mean at every corner.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend sram_masters [$master getName]
    }
  }
}

# {clock {corner {rise|fall {min max}}}} of the clock arrivals at one pin
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} {
          continue
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
        dict set found $clock $corner $edge $side \
          [expr {[dict exists $found $clock $corner $edge $side]
                 ? [tcl::mathfunc::$side $time [dict get $found $clock $corner $edge $side]] : $time}]
      }
      $paths finish
    }
  }
  return $found
}

# Edge that launches the register, empty for a cell whose output is a clock
proc active_edge {pin} {
  set edge ""
  set arcs [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc role] ni {"Reg Clk to Q" "Latch En to Q"}} {
      continue
    }
    if {[sta::is_clock [$arc to_pin]]} {
      set edge ""
      break
    }
    set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
  }
  $arcs finish
  return $edge
}

proc at_mean_arrival {name} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::worst_slack_cmd max

  set latencies {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $::sram_masters} {
      continue
    }
    set edge [active_edge $pin]
    if {$edge eq ""} {
      continue
    }
    set arrivals [clock_arrivals $pin]
    if {![dict exists $arrivals $name]} {
      continue
    }
    dict for {corner edges} [dict get $arrivals $name] {
      if {[dict exists $edges $edge min] && [dict exists $edges $edge max]} {
        dict set latencies $pin $corner \
          [expr {([dict get $edges $edge min] + [dict get $edges $edge max]) / 2}]
      }
    }
  }
  if {[dict size $latencies] == 0} {
    error "handoff sdc: clock $name reaches no register"
  }

  set sums {}
  dict for {pin corners} $latencies {
    dict for {corner time} $corners {
      dict incr counts $corner
      dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
    }
  }
  set means [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]

  # Rising registers only, ranked by their worst distance from the mean
  set ranked {}
  dict for {pin corners} $latencies {
    if {[active_edge $pin] ne "rise" || [dict size $corners] != [dict size $means]} {
      continue
    }
    set off 0.0
    dict for {corner time} $corners {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {[llength $ranked] == 0} {
    error "handoff sdc: clock $name reaches no rising register"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  dict for {corner mean} $means {
    puts [format "handoff sdc: %s mean arrival %.3f ns at %s" $name [expr {$mean * 1e9}] $corner]
  }
  puts [format "handoff sdc: %s budgets count from %s, %.1f ps from the mean" $name $label [expr {$off * 1e12}]]
  incr ::mean_arrivals
  return [list -clock $name -reference_pin $pin]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Files outside the project are left out, so that a procedure the SDC needs
# and that is not defined above stops the read
set project [file normalize [pwd]]
set left_out {}
rename ::source ::handoff_source
proc ::source {args} {
  set file [file normalize [lindex $args end]]
  if {[string first $::project/ $file] != 0} {
    lappend ::left_out $file
    return
  }
  uplevel 1 [list ::handoff_source {*}$args]
}

set ::clock_tree_built 1
set mean_arrivals 0
set status [catch {read_sdc $::env(HANDOFF_SDC)} message]
rename ::source {}
rename ::handoff_source ::source
if {$status} {
  error "handoff sdc: $::env(HANDOFF_SDC): $message"
}
foreach file $left_out {
  puts "handoff sdc: $file not sourced"
}
if {$mean_arrivals == 0} {
  error "handoff sdc: $::env(HANDOFF_SDC) asked for no mean clock arrival"
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
puts "handoff sdc: $::env(HANDOFF_SDC_OUT) written, $mean_arrivals budgets by mean arrival"
