# ============================================================================
# clock_report.tcl : insertion delay and skew at the slow corner
# ============================================================================

# Run with the flow's environment: openroad -exit scripts/clock_report.tcl
# CLOCK_ODB names the database (default final.odb), CLOCK_PARASITICS is
# extract (default, the routed design), global_route or placement.
# CLOCK_RULES names other extraction rules (the late kit's for the ECO).

set max_insertion_ns 3.0
set max_skew_ns      0.6
set corner           slow

source $::env(FLOW_DIR)/load.tcl

set odb         [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build_dir/final.odb"}]
set parasitics  [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "extract"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$reports_dir/clock_report.txt"}]

set faults {}
set lines  {}

proc fail {message} {
  global faults
  lappend faults $message
}

proc line {args} {
  global lines
  lappend lines [format {*}$args]
}

# Any error on the way is a failed check, never a pass
proc finish {} {
  global faults lines report_file
  set handle [open $report_file w]
  foreach text $lines {
    puts $handle $text
  }
  foreach fault $faults {
    puts $handle "FAIL  $fault"
  }
  puts $handle [expr {[llength $faults] ? "FAILED: [llength $faults] findings" : "PASSED"}]
  close $handle
  foreach text $lines {
    puts $text
  }
  foreach fault $faults {
    puts "FAIL  $fault"
  }
  if {[llength $faults]} {
    puts "clock report: FAILED, [llength $faults] findings, see $report_file"
    exit 1
  }
  puts "clock report: PASSED, see $report_file"
  exit 0
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
if {[catch {
  read_kit
  read_db $odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]

  switch -- $parasitics {
    extract {
      # Nominal rules, with capacitance scaled to the max-RC spread that
      # sign-off uses for the slow corner
      set rules [expr {[info exists ::env(CLOCK_RULES)] ? $::env(CLOCK_RULES) : "$::env(PLATFORM_DIR)/IHP_rcx_patterns.rules"}]
      set raw   $build_dir/clock_report_raw.spef
      set spef  $build_dir/clock_report_$corner.spef
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $rules
      write_spef $raw
      set handle [open $raw]
      set text [read $handle]
      close $handle
      if {[string first "*D_NET" $text] < 0 || [string first "*C_UNIT 1 PF" $text] < 0} {
        error "extraction found no routed net"
      }
      set text [string map {"*C_UNIT 1 PF" "*C_UNIT 1.12 PF"} $text]
      set handle [open $spef w]
      puts -nonewline $handle $text
      close $handle
      file delete $raw
      read_spef -corner $corner $spef
    }
    global_route {
      estimate_parasitics -global_routing
    }
    placement {
      # The tree was built for clock wires on CTS_MIN_LAYER and above
      if {[info exists ::env(CTS_MIN_LAYER)]} {
        set_wire_rc -clock -layer $::env(CTS_MIN_LAYER)
      }
      estimate_parasitics -placement
    }
    default {
      error "CLOCK_PARASITICS $parasitics is none of extract, global_route, placement"
    }
  }
} message]} {
  fail "setup: $message"
  finish
}
line "%-24s %s" database $odb
line "%-24s %s" parasitics $parasitics
line "%-24s %s" corner $corner

# ----------------------------------------------------------------------------
# Sink latencies
# ----------------------------------------------------------------------------
# Late arrival of the rising edge at the pin, from the clock's source
proc latency {pin clock_name} {
  global corner
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene clock]} {
      continue
    }
    if {$scene ne $corner || $clock ne $clock_name} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    set found [expr {$found eq "" ? $time : max($found, $time)}]
  }
  $paths finish
  return $found
}

if {[catch {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [$inst getName]
    }
  }

  foreach clock_name {core_clk ring_clk} {
    set registers {}
    set macros {}
    set missing {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {[string match *lgcp* $master]} {
        continue
      }
      set time [latency $pin $clock_name]
      if {$time eq ""} {
        lappend missing [get_full_name $pin]
        continue
      }
      set time [sta::time_sta_ui $time]
      if {[[$inst getMaster] isBlock]} {
        lappend macros [list $time [get_full_name $pin]]
      } else {
        lappend registers [list $time [get_full_name $pin]]
      }
    }

    line ""
    line "clock %s" $clock_name
    if {[llength $missing]} {
      fail "$clock_name: [llength $missing] sinks without a propagated arrival, first [lindex $missing 0]"
    }
    if {[llength $registers] == 0} {
      fail "$clock_name: no register sinks found"
      continue
    }
    set sinks [lsort -real -index 0 [concat $registers $macros]]
    lassign [lindex $sinks 0]   earliest earliest_pin
    lassign [lindex $sinks end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set register_mean [expr {[tcl::mathop::+ {*}[lmap sink $registers {lindex $sink 0}]] / [llength $registers]}]

    line "  %-22s %8d" "register sinks" [llength $registers]
    line "  %-22s %8d" "SRAM sinks" [llength $macros]
    line "  %-22s %8.3f ns  %s" "insertion, latest" $latest $latest_pin
    line "  %-22s %8.3f ns  %s" "insertion, earliest" $earliest $earliest_pin
    line "  %-22s %8.3f ns" "register mean" $register_mean
    set times [lsort -real [lmap sink $registers {lindex $sink 0}]]
    foreach percent {1 10 50 90 99} {
      set index [expr {min([llength $times] - 1, [llength $times] * $percent / 100)}]
      line "  %-22s %8.3f ns" "registers, ${percent}th pct" [lindex $times $index]
    }
    line "  %-22s %8.3f ns  limit %.1f" "skew" $skew $max_skew_ns
    foreach sink [lsort -index 1 $macros] {
      lassign $sink time pin
      line "  %-22s %8.3f ns  lead %6.3f ns" $pin $time [expr {$register_mean - $time}]
    }

    if {$latest > $max_insertion_ns} {
      fail [format "%s: insertion delay %.3f ns over %.1f ns at %s" $clock_name $latest $max_insertion_ns $latest_pin]
    }
    if {$skew > $max_skew_ns} {
      fail [format "%s: skew %.3f ns over %.1f ns (%s to %s)" $clock_name $skew $max_skew_ns $earliest_pin $latest_pin]
    }
    if {$clock_name eq "core_clk"} {
      set clocked [lmap sink $macros {lindex [split [lindex $sink 1] /] 0}]
      foreach sram $srams {
        if {$sram ni $clocked} {
          fail "core_clk: SRAM $sram has no clock arrival"
        }
      }
    }
  }
} message]} {
  fail "latencies: $message"
}

finish
