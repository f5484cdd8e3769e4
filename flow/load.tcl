# ============================================================================
# load.tcl : kit views, design and constraints for each stage
# ============================================================================

set build_dir   $::env(BUILD_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
set_thread_count $::env(FLOW_THREADS)

# Slow and fast corners, the SRAMs' own views in each
proc read_kit {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

proc load_stage {odb} {
  read_kit
  read_db $odb
  read_constraints
}

# Every get_* in the SDC must match something. The wrappers stand in for the
# query commands only while the SDC is read.
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {} {
  global query_commands
  foreach command $query_commands {
    rename ::$command ::flow_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::flow_COMMAND {*}$args]
      if {[llength $found] == 0} {
        error "SDC: COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set ::flow_scan_free 1
  set status [catch {read_sdc $::env(SDC_FILE)} message]
  foreach command $query_commands {
    rename ::$command {}
    rename ::flow_$command ::$command
  }
  if {$status} {
    error $message
  }
  source $::env(RC_TCL)
}

# check_placement also rejects the unplaced standard cells of an early stage,
# so the SRAMs get their own legality check
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name is [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $boxes] == 0} {
    lappend faults "no SRAM is placed"
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] SRAMs legal"
}

# repair_timing can leave long strings of rebuffer cells on one side path
# (26 in series on the scheduler's divider in run signoff-2), which then
# cost that path more than they gained. Strings of BUFFER_CHAIN_LIMIT or
# more are removed, and the caller repairs again.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set next {}
  set previous {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match *_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
      set load [lindex $loads 0]
      if {[llength $loads] == 1 && [string match rebuffer* [$load getName]]
          && [string match *_buf_* [[$load getMaster] getName]]} {
        dict set next [$inst getName] [$load getName]
        dict set previous [$load getName] [$inst getName]
      }
    }
  }

  set names {}
  set chains 0
  dict for {first second} $next {
    if {[dict exists $previous $first]} {
      continue
    }
    set chain [list $first]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $::env(BUFFER_CHAIN_LIMIT)} {
      lappend names {*}$chain
      incr chains
    }
  }

  # remove_buffers with no argument would strip every buffer, the tree too
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "buffer chains: $chains of $::env(BUFFER_CHAIN_LIMIT) or more rebuffer cells, [llength $names] cells removed"
  return [llength $names]
}
