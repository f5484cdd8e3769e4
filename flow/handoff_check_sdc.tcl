# ============================================================================
# handoff_check_sdc.tcl : hand-off SDC read in a clean OpenSTA session
# ============================================================================

# Only the block's views are loaded: the Liberty of the cells and SRAMs, the
# hand-off netlist and SPEF. Any warning or error from the netlist, SPEF or
# SDC fails the check, as does an SDC that sources a file or defines nothing.

set faults {}
set sdc $::env(HANDOFF_CHECK_SDC)

proc read_quietly {step script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  set found [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {$status} {
    lappend found "Error: $message"
  }
  puts [format "%-8s %5d warnings or errors" $step [llength $found]]
  foreach line $found {
    lappend ::faults "$step: $line"
  }
  return [llength $found]
}

sta::redirect_string_begin
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
set liberty [sta::redirect_string_end]
puts [format "%-8s %5d files, %d warnings (not judged)" liberty [llength $::env(HANDOFF_LIBS)] \
  [llength [regexp -all -inline -line {^Warning.*$} $liberty]]]

read_quietly netlist [list read_verilog $::env(HANDOFF_NETLIST)]
read_quietly link [list link_design $::env(DESIGN_NAME)]
read_quietly spef [list read_spef $::env(HANDOFF_SPEF)]

# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------
set handle [open $sdc]
set text [read $handle]
close $handle
foreach word {source at_mean_arrival mean_clock_arrival} {
  if {[regexp -line "^\\s*\[^#\]*\\m$word\\M" $text line]} {
    lappend faults "sdc: $word in $sdc: $line"
  }
}
set delays [regexp -all -line {^\s*set_(?:input|output)_delay\s+[-+0-9.eE]+\s} $text]
set budgets [regexp -all -line {^\s*set_(?:input|output)_delay\s} $text]
if {$delays != $budgets} {
  lappend faults "sdc: [expr {$budgets - $delays}] port delays in $sdc are not written as numbers"
}

read_quietly sdc [list read_sdc $sdc]

set clocks [llength [all_clocks]]
puts [format "%-8s %5d clocks, %d port delays" constraints $clocks $budgets]
if {$clocks == 0} {
  lappend faults "sdc: $sdc defines no clock"
}
if {$budgets == 0} {
  lappend faults "sdc: $sdc sets no port delay"
}

foreach fault [lrange $faults 0 39] {
  puts "FAIL  $fault"
}
if {[llength $faults] > 40} {
  puts "FAIL  and [expr {[llength $faults] - 40}] more"
}
if {[llength $faults]} {
  puts "sdc check: FAILED, [llength $faults] findings"
  exit 1
}
puts "sdc check: PASSED, $sdc"
