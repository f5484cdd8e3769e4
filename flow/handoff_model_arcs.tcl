# ============================================================================
# handoff_model_arcs.tcl : port timing of the routed block at one corner
# ============================================================================

# Times the netlist with one corner's Liberty and SPEF as
# write_timing_model defines its arcs: no port delays, derates or driving
# cells, the hand-off SDC's clocks, loads, case analysis and exceptions, and
# inputs at the default arrival clock. Times are written in ns.

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ignored {set_input_delay set_output_delay set_driving_cell set_timing_derate}
foreach command $ignored {
  rename ::$command ::arcs_$command
  proc ::$command {args} [list dict incr ::left_out $command]
}
set left_out {}

# Loads are kept, and noted for the model's tables
set loads {}
rename ::set_load ::arcs_set_load
proc ::set_load {args} {
  foreach port [lindex $args end] {
    dict set ::loads [get_full_name $port] [lindex $args end-1]
  }
  ::arcs_set_load {*}$args
}
read_sdc $::env(HANDOFF_SDC)
rename ::set_load {}
rename ::arcs_set_load ::set_load
foreach command $ignored {
  rename ::$command {}
  rename ::arcs_$command ::$command
}
puts "model arcs: left out of the SDC: $left_out"
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "model arcs: clock [get_name $clock] has [llength $sources] sources, not one port"
  }
  dict set clock_ports [get_name $clock] [get_full_name [lindex $sources 0]]
}

set out [open $::env(HANDOFF_ARCS_OUT) w]
proc record {args} {
  puts $::out [join $args " "]
}
proc ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![dict exists $loads $name]} {
    error "model arcs: the SDC sets no load on output $name"
  }
  record load $name [dict get $loads $name]
}

# Arrivals at a vertex by {clock clock_edge vertex_edge min|max}, relative
# to the clock edge; with clock set, clock arrivals only
proc arrivals {pin {clock 0}} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])( \(clock (?:prop|ideal)\))?} [$path tag] -> name mark kind]} {
          continue
        }
        if {$clock != ($kind ne "")} {
          continue
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $name] time $source]}]
        set key [list $name $source $edge $side]
        dict set found $key [expr {[dict exists $found $key]
                                   ? [tcl::mathfunc::$side $time [dict get $found $key]] : $time}]
      }
      $paths finish
    }
  }
  return $found
}

sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set sinks [get_pins -hierarchical -filter "is_register_clock==1" *]
set tree {}
foreach pin $sinks {
  dict for {key time} [arrivals $pin 1] {
    lassign $key name source edge side
    dict set tree $key [expr {[dict exists $tree $key]
                              ? [tcl::mathfunc::$side $time [dict get $tree $key]] : $time}]
  }
}
dict for {key time} $tree {
  lassign $key name source edge side
  record clock_tree [dict get $clock_ports $name] $side $source $edge [ns $time]
}
puts "model arcs: [llength $sinks] register clock pins"

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------
set outputs 0
foreach port [all_outputs] {
  dict for {key time} [arrivals [sta::get_port_pin $port]] {
    lassign $key name source edge side
    record output [get_full_name $port] [dict get $clock_ports $name] $source $edge $side [ns $time]
    incr outputs
  }
}
puts "model arcs: $outputs clocked output arrivals"

# ----------------------------------------------------------------------------
# Setup and hold at the inputs
# ----------------------------------------------------------------------------
# As for the model, each input starts at time 0 on the default arrival
# clock, and a check's margin is the data delay less the capture clock's
# latency, plus the check itself (the other way round for hold)
sta::set_use_default_arrival_clock 1
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [dict values $clock_ports] && [get_property $port direction] eq "input"} {
    lappend inputs $port
  }
}
set_input_delay 0 $inputs

set checks 0
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set margins {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set capture [$end target_clk_edge]
        if {$capture eq "NULL" || $capture eq ""} {
          continue
        }
        set data  [$end data_arrival_time]
        set clock [$end target_clk_delay]
        set check [$end margin]
        set margin [expr {$side eq "max" ? $data - $clock + $check : $clock - $data + $check}]
        set key [list [get_name [$capture clock]] [expr {[$capture time] == [[$capture clock] time rise] ? "rise" : "fall"}]]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
      dict for {key margin} $margins {
        lassign $key clock source
        record input $name [dict get $clock_ports $clock] $source [expr {$side eq "max" ? "setup" : "hold"}] $edge [ns $margin]
        incr checks
      }
    }
  }
}
puts "model arcs: [llength $inputs] inputs, $checks setup and hold margins"
close $out
