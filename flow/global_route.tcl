# ============================================================================
# global_route.tcl : global routing, antenna and timing repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# The stage runs twice. Pass route routes, repairs once and repairs the
# antennas. Pass repair repeats the timing repair in a fresh session, since
# an incremental round after repair_antennas in the same session stops with
# EST-0104, and the diodes and jumpers had cost up to 0.27 ns of hold.
set pass [expr {[info exists ::env(GRT_PASS)] ? $::env(GRT_PASS) : "route"}]
set ::clock_tree_built 1
load_stage $build_dir/[expr {$pass eq "route" ? "6_cts.odb" : "7_grt_route.odb"}]
set_dont_use $::env(PLACE_DONT_USE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Metal2 carries most pin access, so the global router plans little on it;
# this halves detailed routing time against a flat adjustment. Metal1 is
# held as tightly, since its tracks sit between the rails and the pins.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal1 $::env(GRT_ADJUST_METAL1)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Stop on overflow, with the congestion report written first
proc route_or_stop {label} {
  global reports_dir
  set status [catch {global_route -congestion_report_file $reports_dir/grt_congestion_$label.rpt \
    -congestion_iterations 100 -verbose} message]
  if {$status} {
    puts "global route ($label): $message"
    puts "global route ($label): congestion in $reports_dir/grt_congestion_$label.rpt"
    exit 1
  }
}

# The router writes a congestion report only when it leaves overflow
proc end_incremental {label} {
  global reports_dir
  set report $reports_dir/grt_congestion_$label.rpt
  file delete $report
  global_route -end_incremental -congestion_report_file $report
  if {[file exists $report]} {
    puts "global route ($label): overflow after repair, see $report"
    exit 1
  }
}

route_or_stop $pass
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports_dir/grt_${pass}_before_repair.txt
report_tns -max -digits 3 >> $reports_dir/grt_${pass}_before_repair.txt
report_worst_slack -min -digits 3 >> $reports_dir/grt_${pass}_before_repair.txt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Extraction after detailed routing found up to 35% more capacitance than
# these estimates on nets taken round an SRAM, so slew and capacitance are
# repaired with that margin
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
end_incremental ${pass}_setup

# Buffers are removed outside the incremental mode, which stops on their
# merged nets (GRT-0703), and the design is routed again
if {[remove_buffer_chains]} {
  route_or_stop ${pass}_chains
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
  end_incremental ${pass}_chains_setup
  estimate_parasitics -global_routing
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
end_incremental ${pass}_repair
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $reports_dir/grt_antenna.txt
estimate_parasitics -global_routing

if {$pass eq "route"} {
  write_db $build_dir/7_grt_route.odb
  exit 0
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report $reports_dir/grt_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 3 > $reports_dir/grt_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 3 > $reports_dir/grt_hold_$corner.txt
}
report_clock_skew -digits 3 > $reports_dir/grt_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/grt_electrical.txt
tee -file $reports_dir/grt_area.txt report_design_area

write_db $build_dir/7_grt.odb
