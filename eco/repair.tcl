# ============================================================================
# repair.tcl : the repair stage for the ECO, past resizer route errors
# ============================================================================

# In route-14 the ECO's second round stopped in repair_timing with RSZ-0074,
# where the resizer's tree from one net's global route missed a load. The
# rebuffering move builds that tree, so the repair then goes on without
# rebuffering. Setting the net dont_touch instead only moved the error to
# the next such net (two in one column of routing cells) and then to a pin
# swap on the first (ODB-0372). The frozen flow's stage is run unchanged.
rename repair_timing flow_repair_timing

# tee takes one command word, so the arguments are passed aside
proc repair_timing_once {} {
  flow_repair_timing {*}$::repair_timing_args
}

proc repair_timing {args} {
  set ::repair_timing_args $args
  set log $::env(BUILD_DIR)/reports/repair_timing.log
  if {![catch {tee -file $log repair_timing_once} message]} {
    return
  }
  if {$message ne "RSZ-0074" || "-skip_buffering" in $args} {
    error $message
  }
  puts "eco repair: repair_timing stopped with RSZ-0074, repaired again without rebuffering"
  set ::repair_timing_args [concat $args -skip_buffering]
  repair_timing_once
}

source $::env(FLOW_DIR)/route_repair.tcl
