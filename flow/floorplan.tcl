# ============================================================================
# floorplan.tcl : outline, SRAM rows, tracks and pins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_kit
read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

# One tie cell for each load, ahead of buffer removal
repair_tie_fanout [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout [get_lib_pins */sg13g2_tiehi/L_HI]

# ABC's buffers go; repair puts back the ones that timing needs
remove_buffers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
# Scan flops replace plain ones before the grid, so the outline counts them
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set db [ord::get_db]
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set flops      0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twin [$master getName]]]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu) / $dbu - $area}]
    incr flops
  }
}

set planned_cells [expr {($cell_area + $scan_area) * (1.0 + $::env(GROWTH_ALLOWANCE))}]

# Frozen outline from the settings, on the site and row grid
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h  [expr {[$site getHeight] / double($dbu)}]
lassign $::env(DIE_AREA)  die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
foreach {name value step} [list "core width" $core_w $site_w "core height" $core_h $row_h] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error [format "floorplan: %s of %.3f um is off the %.2f um grid" $name $value $step]
  }
}
if {$core_x0 < $die_x0 || $core_y0 < $die_y0 || $core_x1 > $die_x1 || $core_y1 > $die_y1} {
  error "floorplan: core $::env(CORE_AREA) is not inside the die $::env(DIE_AREA)"
}
set planned_utilisation [expr {100.0 * ($planned_cells + $macro_area) / ($core_w * $core_h)}]

initialize_floorplan \
  -die_area  $::env(DIE_AREA) \
  -core_area $::env(CORE_AREA) \
  -site $::env(PLACE_SITE)

# ----------------------------------------------------------------------------
# Tracks and routing layers
# ----------------------------------------------------------------------------
# Tracks on the cells' own grid, in place of the platform's
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) \
    -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------
# All SRAM pins lie on one long edge, at the bottom in R0. A row that faces
# the logic above it is mirrored (MX).
proc find_macro {unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${unit}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no SRAM macro under $unit"
}

proc macro_size {unit} {
  set master [[find_macro $unit] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [macro_size u_matrix0] sram_w sram_h
lassign [macro_size u_parity] parity_w parity_h
set spacing    $::env(MACRO_SPACING)
set north_band $::env(NORTH_BAND)

# North row against the top edge, pins down
set north_y   [expr {$core_y1 - $sram_h}]
# Upper middle row, top edges level, pins up towards the north band
set upper_top [expr {$north_y - $north_band}]
# Lower middle row back to back with the row above, pins down
set lower_y   [expr {$upper_top - $sram_h - $spacing - $sram_h}]
# South row against the bottom edge, pins up
set south_y   $core_y0

set east      [expr {$core_x1 - $sram_w}]
set second    [expr {$core_x1 - 2 * $sram_w - $spacing}]
set third     [expr {$core_x1 - 3 * $sram_w - 2 * $spacing}]
set south_band [expr {$lower_y - ($south_y + $sram_h)}]
if {$south_band < $::env(MIN_SOUTH_BAND)} {
  error [format "floorplan: south band of %.1f um is below %s um" $south_band $::env(MIN_SOUTH_BAND)]
}
if {$core_x0 + 2 * $sram_w + 2 * $spacing > $east} {
  error "floorplan: no gap for the north pins between matrix1 and guard0"
}
if {$third - $core_x0 < $spacing} {
  error "floorplan: no open southwest corner for the south pins"
}

set plan [list \
  u_matrix0 $core_x0                               $north_y                      R0 \
  u_matrix1 [expr {$core_x0 + $sram_w + $spacing}] $north_y                      R0 \
  u_guard0  $east                                  $north_y                      R0 \
  u_parity  $core_x0                               [expr {$upper_top - $parity_h}] MX \
  u_guard2  $second                                [expr {$upper_top - $sram_h}] MX \
  u_guard1  $east                                  [expr {$upper_top - $sram_h}] MX \
  u_boot3   $east                                  $lower_y                      R0 \
  u_boot0   $third                                 $south_y                      MX \
  u_boot1   $second                                $south_y                      MX \
  u_boot2   $east                                  $south_y                      MX \
]

set placed {}
foreach {unit x y orient} $plan {
  set inst [find_macro $unit]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}
foreach inst $macros {
  if {$inst ni $placed} {
    error "floorplan: SRAM [$inst getName] has no place in the plan"
  }
}

# Rows stop a little short of the SRAMs to keep their pin edge clear
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc span {edge low high} {
  return [format "%s:%.2f-%.2f" $edge $low $high]
}

# West: tunnel in the north band, time of day below the parity SRAM
set north_band_low [expr {$north_y - $north_band}]
set_io_pin_constraint -region [span left [expr {$north_band_low + 10}] [expr {$north_y - 10}]] \
  -pin_names [get_ports {tun_*}]
set_io_pin_constraint -region [span left [expr {$lower_y + 10}] [expr {$upper_top - $parity_h - 10}]] \
  -pin_names [get_ports {tod_*}]

# North: the gap between matrix1 and guard0, baseband west of the IFFT pins
set gap_west [expr {$core_x0 + 2 * $sram_w + $spacing + 10}]
set gap_east [expr {$east - 10}]
set gap_mid  [expr {($gap_west + $gap_east) / 2}]
set_io_pin_constraint -region [span top $gap_west $gap_mid] -pin_names [get_ports {bb_*}]
set_io_pin_constraint -region [span top $gap_mid $gap_east] -pin_names [get_ports {ifft_*}]

# East: upconverter samples at the east end of the north band
set_io_pin_constraint -region [span right [expr {$north_band_low + 10}] [expr {$north_y - 10}]] \
  -pin_names [get_ports {duc_*}]

# South: the open southwest corner, clock nearest the corner
set corner_east [expr {$third - 10}]
set_io_pin_constraint -region [span bottom $core_x0 [expr {$core_x0 + 20}]] \
  -pin_names [get_ports core_clk]
set_io_pin_constraint -region [span bottom [expr {$core_x0 + 30}] $corner_east] \
  -pin_names [get_ports {ring_* scan_* core_rst_n}]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_macros

set report [open $reports_dir/floorplan.txt w]
puts $report [format "%-28s %12.0f um2" "cell area, synthesised" $cell_area]
puts $report [format "%-28s %12.0f um2" "scan flop increment" $scan_area]
puts $report [format "%-28s %12d" "flops" $flops]
puts $report [format "%-28s %12.0f um2" "cells planned" $planned_cells]
puts $report [format "%-28s %12.0f um2" "macro area" $macro_area]
puts $report [format "%-28s %12.2f x %.2f um" "core" $core_w $core_h]
puts $report [format "%-28s %12.2f x %.2f um" "die" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts $report [format "%-28s %12.2f %%" "planned utilisation" $planned_utilisation]
puts $report [format "%-28s %12.1f um" "north band" $north_band]
puts $report [format "%-28s %12.1f um" "south band" $south_band]
close $report

write_db $build_dir/2_floorplan.odb
