# ============================================================================
# repair.tcl : the repair stage for the ECO, past resizer route errors
# ============================================================================

# In route-14 the ECO's second round stopped in repair_timing with RSZ-0074,
# where the resizer's tree from one net's global route missed a load. Such a
# net is set dont_touch and the repair starts again, at most five times. The
# frozen flow's stage is then run unchanged.
rename repair_timing flow_repair_timing

# tee takes one command word, so the arguments are passed aside
proc repair_timing_once {} {
  flow_repair_timing {*}$::repair_timing_args
}

proc repair_timing {args} {
  set ::repair_timing_args $args
  set log $::env(BUILD_DIR)/reports/repair_timing.log
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    if {![catch {tee -file $log repair_timing_once} message]} {
      return
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {$message ne "RSZ-0074" || ![regexp {RSZ-0074\][^\n]* and net '([^']+)'} $text -> name]} {
      error $message
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "eco repair: no net $name"
    }
    $net setDoNotTouch 1
    puts "eco repair: net $name set dont_touch after RSZ-0074"
  }
  error "eco repair: repair_timing stopped with RSZ-0074 $attempt times"
}

source $::env(FLOW_DIR)/route_repair.tcl
