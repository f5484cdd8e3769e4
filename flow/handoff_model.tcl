# ============================================================================
# handoff_model.tcl : timing model of the block at one corner
# ============================================================================

set out_dir $::env(HANDOFF_DIR)
set design  $::env(DESIGN_NAME)
set corner  $::env(HANDOFF_CORNER)
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# One corner only
# ----------------------------------------------------------------------------
# With a second corner loaded the fast model takes the slow corner's clock to
# output, which hides hold misses at the top, so each corner's model is
# written in a session of its own
set libs [dict get [list slow $::env(SLOW_LIBS) typical $::env(TYP_LIBS) fast $::env(FAST_LIBS)] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $out_dir/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The model is written from the hand-off SDC of the mode, read without its
# set_driving_cell. write_timing_model counts a port's driving cell into the
# arcs: on a clock port into every arc, and on a data input into its setup
# and hold, where the chip's timer adds its own driver again. HANDOFF_DRIVERS
# set to "clock" keeps the clock ports' drivers, for the model check's bad
# case only.
set drivers [expr {[info exists ::env(HANDOFF_DRIVERS)] ? $::env(HANDOFF_DRIVERS) : "none"}]
if {$drivers ni {none clock}} {
  error "handoff model: HANDOFF_DRIVERS is $drivers, not none or clock"
}
set kept 0
set left_out 0
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {$::drivers eq "clock" && [get_full_name $port] in $clock_ports} {
      lappend ports $port
    } else {
      incr ::left_out
    }
  }
  if {[llength $ports]} {
    incr ::kept [llength $ports]
    ::handoff_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
read_sdc $::env(HANDOFF_SDC)
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
puts "handoff model: drivers $drivers, $kept ports driven, $left_out left undriven"
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
set model [expr {[info exists ::env(HANDOFF_MODEL_OUT)] ? $::env(HANDOFF_MODEL_OUT) : "$out_dir/${design}_$corner.lib"}]
write_timing_model -library_name ${design}_$corner -cell_name $design $model
