# ============================================================================
# cts.tcl : clock trees, post-tree timing and hold repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

foreach name {CTS_LEAF_BUFFER CTS_SRAM_BUFFER CTS_SRAM_RADIUS CTS_GATE_SPLIT_FLOPS CTS_GATE_ROOT_SHIFT CTS_GATE_ROUNDS CTS_PULL_STEPS CTS_PULL_DISTANCE} {
  if {![info exists ::env($name)]} {
    error "cts: $name is not set"
  }
}

load_stage $build_dir/5_place.odb
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The kit's Liberty allows 8 loads a pin, clock pins included, so no leaf
# cluster may be larger. The root wire is buffered every CTS_BUF_DISTANCE
# with the strongest buffer.
# Clock nets are routed on Metal4 and Metal5 only, so the tree is built
# with their resistance and not the platform's average over all layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_MIN_LAYER)

clock_tree_synthesis \
  -root_buf                   $::env(CTS_ROOT_BUFFER) \
  -buf_list                   $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size       $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers   $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_buffer     $::env(CTS_LEAF_BUFFER) \
  -repair_clock_nets \
  -apply_ndr                  none

# The builder balances the SRAM and clock gate branch against the register
# tree with chains of delay buffers, up to a dozen ahead of the SRAMs, which
# put 1.2 ns on the insertion delay. They are taken out again: the SRAMs then
# lead the registers, and the gated branch lands within the skew target.
set delay_buffers [lmap inst [get_cells -quiet delaybuf_*] {get_full_name $inst}]
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}
puts "cts: [llength $delay_buffers] balancing delay buffers removed"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports_dir/cts_skew_before_repair.txt

# ----------------------------------------------------------------------------
# Clock gate and SRAM branches
# ----------------------------------------------------------------------------
# Late arrival of the rising core_clk edge at a sink, slow corner, in ns
proc sink_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop} [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
    }
  }
  $paths finish
  return $latest
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: net [$net getName] has no driver"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

# Gate above a register's clock pin, or "" for a free register
proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 32} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_gate $driver]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Register clock pins by branch: "free", "sram" or a gate's name
proc branch_pins {} {
  set branches {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_gate $inst]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      dict lappend branches sram $pin
    } else {
      set gate [gate_above $inst]
      dict lappend branches [expr {$gate eq "" ? "free" : $gate}] $pin
    }
  }
  return $branches
}

proc mean_latency {pins} {
  set times {}
  foreach pin $pins {
    set time [sink_latency $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "cts: no propagated arrival on [llength $pins] clock pins"
  }
  return [mean $times]
}

proc update_latencies {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Dummy loads of the builder, whose outputs drive nothing
proc is_dummy_load {inst} {
  if {![string match clkload* [$inst getName]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc dummy_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_dummy_load [$iterm getInst]]} {
      incr loads
    }
  }
  return $loads
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc remove_dummy_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_dummy_load [$iterm getInst]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}

# Buffers left without a load, from a net upwards. A net whose only loads
# are the builder's dummy loads counts as unloaded, or a gated subtree
# emptied by the clones would stay behind, undriven.
proc remove_unloaded {net} {
  while {[input_loads $net] - [dummy_loads $net] == 0} {
    remove_dummy_loads $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return
    }
    set next_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next_net
  }
}

proc move_clock_pin {iterm net} {
  set old_net [$iterm getNet]
  if {$old_net eq "NULL"} {
    $iterm connect $net
    return
  }
  $iterm disconnect
  $iterm connect $net
  remove_unloaded $old_net
}

set block [ord::get_db_block]
set register_root [$block findInst clkbuf_regs_0_core_clk]
if {$register_root eq "NULL"} {
  error "cts: no register tree root clkbuf_regs_0_core_clk"
}
set split_net [[$register_root findITerm A] getNet]

# Repeaters below the split point
# -repair_clock_nets puts wire* repeaters on long tree nets after the tree
# has been balanced, so each one adds a stage the balancer never saw (0.14 ns
# on the boot2 read registers). They are removed below the split point and
# kept on the trunk, which is common to every sink.
set repeaters {}
set nets [list $split_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output ""
    foreach pin {X GCLK} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set output [$term getNet]
      }
    }
    if {$output eq ""} {
      continue
    }
    if {[string match wire* [$inst getName]]} {
      lappend repeaters [$inst getName]
    }
    lappend nets $output
  }
}
if {[llength $repeaters]} {
  remove_buffers {*}$repeaters
}
puts "cts: [llength $repeaters] clock net repeaters removed below [$split_net getName]"

# ----------------------------------------------------------------------------
# Clock gate branches
# ----------------------------------------------------------------------------
# The builder hangs each gate on a leaf of the macro tree and builds a full
# subtree under it, so its registers would arrive a gate and three buffer
# stages after the free ones. No tap on the register tree is both early and
# near enough for a whole group, and long clock wires cost 0.3 ns or more a
# millimetre at the slow corner. Each gate is therefore cloned at the level
# of its leaf buffers: a clone and one buffer under it drive up to
# CTS_CLUSTER_SIZE leaf buffers, nearest together, so that no gate drives a
# register clock pin. The clones get a distribution of their own from the
# split net, and each group of clones, then each clone, is padded with delay
# buffers until its own registers' mean is within 0.05 ns of the free
# registers' mean. A gate with more than CTS_GATE_SPLIT_FLOPS registers has a
# subtree deep enough to be clocked from the split net as a whole, as in
# release 1.0, and is only padded.
set dbu [$block getDbUnitsPerMicron]

proc location_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc is_register_pin {iterm} {
  set inst [$iterm getInst]
  return [expr {[$inst findITerm X] eq "NULL" && ![is_gate $inst]}]
}

# Leaf buffers below a gate's output, as {net {input pins}} for each net
# that drives some
proc leaf_groups {gate} {
  set groups {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaves {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [[$iterm getInst] findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set child [$output getNet]
      set leaf 0
      foreach load [$child getITerms] {
        if {[$load isInputSignal] && [is_register_pin $load]} {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaves $iterm
      } else {
        lappend nets $child
      }
    }
    if {[llength $leaves]} {
      lappend groups [list $net $leaves]
    }
  }
  return $groups
}

# Register clock pins below a net, for the STA
proc pins_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } elseif {[is_register_pin $iterm]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

set branches [branch_pins]
update_latencies
set free_mean [mean_latency [dict get $branches free]]
set gates [lsort [lsearch -all -inline -not -regexp [dict keys $branches] {^(free|sram)$}]]
puts [format "cts: %d gates, free registers' mean %.3f ns" [llength $gates] $free_mean]

# Clones
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set clones {}
set split_gates {}
foreach name $gates {
  set gate [$block findInst $name]
  if {[llength [dict get $branches $name]] > $::env(CTS_GATE_SPLIT_FLOPS)} {
    move_clock_pin [$gate findITerm CLK] $split_net
    lappend split_gates $name
    lappend clones [list $name $name [[$gate findITerm GCLK] getNet]]
    puts "cts: $name clocked from the split net"
    continue
  }
  set enable_net [[$gate findITerm GATE] getNet]
  set test_net   [[$gate findITerm SCE] getNet]
  set old_gated_net [[$gate findITerm GCLK] getNet]
  set groups [leaf_groups $gate]
  [$gate findITerm GCLK] disconnect

  # Leaf buffers of the whole gate in groups of at most CTS_CLUSTER_SIZE,
  # each seeded by the leftmost buffer left and filled with its nearest
  set left {}
  set old_nets {}
  foreach group $groups {
    lassign $group old_net leaves
    lappend old_nets $old_net
    foreach iterm $leaves {
      lassign [[$iterm getInst] getLocation] x y
      lappend left [list $iterm $x $y]
    }
  }
  set index 0
  while {[llength $left]} {
    set left [lsort -integer -index 1 $left]
    lassign [lindex $left 0] seed seed_x seed_y
    set near {}
    foreach entry $left {
      lassign $entry iterm x y
      lappend near [list $iterm [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $x $y]
    }
    set near [lrange [lsort -integer -index 1 $near] 0 [expr {$::env(CTS_CLUSTER_SIZE) - 1}]]
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $gate_master ${name}_clone_$index]
      [$clone findITerm GATE] connect $enable_net
      [$clone findITerm SCE]  connect $test_net
    }
    # One buffer under the clone drives the leaf buffers, since the gate
    # itself is too weak for them (0.75 ns and 0.9 ns of slew into eight)
    set gated_net [odb::dbNet_create $block ${name}_gated_$index]
    [$clone findITerm GCLK] connect $gated_net
    set leaf_driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] ${name}_gated_${index}_buffer]
    set net [odb::dbNet_create $block ${name}_gated_${index}_leaves]
    [$leaf_driver findITerm A] connect $gated_net
    [$leaf_driver findITerm X] connect $net
    set sum_x 0.0
    set sum_y 0.0
    set taken {}
    foreach entry $near {
      lassign $entry iterm distance x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $net
      lappend taken $iterm
    }
    # The clone and its buffer go to the leaf buffer nearest the group's
    # centroid. The centroid itself can fall inside an SRAM's halo, and the
    # legaliser then parted a clone from its buffer by 219 um (signoff-12).
    set centre_x [expr {$sum_x / [llength $near]}]
    set centre_y [expr {$sum_y / [llength $near]}]
    set site {}
    foreach entry $near {
      lassign $entry iterm distance x y
      set offset [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {![llength $site] || $offset < [lindex $site 0]} {
        set site [list $offset $x $y]
      }
    }
    foreach inst [list $clone $leaf_driver] {
      $inst setLocation [lindex $site 1] [lindex $site 2]
      $inst setPlacementStatus PLACED
    }
    lappend clones [list [$clone getName] $name $net]
    set left [lmap entry $left {expr {[lindex $entry 0] in $taken ? [continue] : $entry}}]
    incr index
  }
  foreach old_net $old_nets {
    remove_unloaded $old_net
  }
  if {[llength [$old_gated_net getITerms]] == 0} {
    odb::dbNet_destroy $old_gated_net
  }
  puts "cts: $name cloned $index times"
}
global_connect

# The clones' clock pins get a distribution of their own: clones in groups
# of at most CTS_CLUSTER_SIZE, nearest together, each group under one buffer
# at its centroid, and the group buffers under root buffers on the split net,
# one root for each CTS_CLUSTER_SIZE groups
# Lists of names from {name x y} items, each seeded by the leftmost item left
proc cluster_by_location {items size} {
  set clusters {}
  set left $items
  while {[llength $left]} {
    set left [lsort -integer -index 1 $left]
    lassign [lindex $left 0] seed seed_x seed_y
    set near {}
    foreach entry $left {
      lassign $entry item x y
      lappend near [list $item [expr {abs($x - $seed_x) + abs($y - $seed_y)}]]
    }
    set taken [lmap entry [lrange [lsort -integer -index 1 $near] 0 [expr {$size - 1}]] {lindex $entry 0}]
    lappend clusters $taken
    set left [lmap entry $left {expr {[lindex $entry 0] in $taken ? [continue] : $entry}}]
  }
  return $clusters
}

proc centroid {names} {
  set sum_x 0.0
  set sum_y 0.0
  foreach name $names {
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {int($sum_x / [llength $names])}] [expr {int($sum_y / [llength $names])}]]
}

proc place_buffer {name location input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $output
}

set items {}
foreach entry $clones {
  lassign $entry clone_name group parent
  if {$group ni $split_gates} {
    lappend items [list $clone_name {*}[[$block findInst $clone_name] getLocation]]
  }
}
set clone_groups [cluster_by_location $items $::env(CTS_CLUSTER_SIZE)]
set group_items {}
set index 0
foreach names $clone_groups {
  lappend group_items [list gate_clock_group_$index {*}[centroid $names]]
  incr index
}
set roots [cluster_by_location $group_items $::env(CTS_CLUSTER_SIZE)]
if {[input_loads $split_net] + [llength $roots] > $::env(CTS_CLUSTER_SIZE)} {
  error "cts: [llength $roots] gate clock roots do not fit on [$split_net getName]"
}
set root_index 0
foreach group_names $roots {
  set sum_x 0.0
  set sum_y 0.0
  foreach group_name $group_names {
    set entry [lsearch -inline -index 0 $group_items $group_name]
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  # A fraction CTS_GATE_ROOT_SHIFT of the way from the split point to the
  # centroid of its groups
  lassign [[net_driver $split_net] getLocation] split_x split_y
  set shift $::env(CTS_GATE_ROOT_SHIFT)
  set root_x [expr {int($split_x + $shift * ($sum_x / [llength $group_names] - $split_x))}]
  set root_y [expr {int($split_y + $shift * ($sum_y / [llength $group_names] - $split_y))}]
  set root_net [place_buffer gate_clock_root_$root_index [list $root_x $root_y] $split_net]
  foreach group_name $group_names {
    set entry [lsearch -inline -index 0 $group_items $group_name]
    set group_net [place_buffer $group_name [lrange $entry 1 2] $root_net]
    set names [lindex $clone_groups [string range $group_name [string length gate_clock_group_] end]]
    foreach name $names {
      move_clock_pin [[$block findInst $name] findITerm CLK] $group_net
    }
  }
  incr root_index
}
global_connect
puts "cts: gate distribution of [llength $roots] roots and [llength $clone_groups] group buffers"

# Registers below each clone
set clone_pins {}
foreach entry $clones {
  lassign $entry clone_name group parent
  set pins [pins_below [[[$block findInst $clone_name] findITerm GCLK] getNet]]
  if {![llength $pins]} {
    error "cts: clone $clone_name of $group drives no register"
  }
  dict set clone_pins $clone_name $pins
}

# Delay buffers ahead of each group buffer first, shared by its clones
update_latencies
set free_mean [mean_latency [dict get $branches free]]
foreach group_entry $group_items {
  set group_name [lindex $group_entry 0]
  set names [lindex $clone_groups [string range $group_name [string length gate_clock_group_] end]]
  set pins {}
  foreach name $names {
    lappend pins {*}[dict get $clone_pins $name]
  }
  set mean [mean_latency $pins]
  set count [expr {min(6, int(floor(($free_mean - $mean) / 0.1)))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [[[$block findInst $group_name] findITerm A] getNet] \
      -load_pins [list $group_name/A] -location [location_um [$block findInst $group_name]] \
      -buffer_name ${group_name}_delay -net_name ${group_name}_delay_net
  }
  puts [format "cts: %s, %d clones at %.3f ns, %d delay buffers" $group_name [llength $names] $mean [expr {max(0, $count)}]]
}

# Then rounds over all clones at once, each early clone padded with delay
# buffers of about 0.1 ns each
for {set round 0} {$round < $::env(CTS_GATE_ROUNDS)} {incr round} {
  update_latencies
  set free_mean [mean_latency [dict get $branches free]]
  set moved 0
  set late 0
  set early 0
  foreach entry $clones {
    lassign $entry clone_name group parent
    set clone [$block findInst $clone_name]
    set clock_pin [$clone findITerm CLK]
    set mean [mean_latency [dict get $clone_pins $clone_name]]
    if {$mean > $free_mean + 0.05} {
      incr late
    } elseif {$free_mean - $mean > 0.05} {
      incr early
      set count [expr {min(4, int(round(($free_mean - $mean) / 0.1)))}]
      for {set i 0} {$i < $count} {incr i} {
        set first_net [$clock_pin getNet]
        insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [$first_net getName] \
          -load_pins [list $clone_name/CLK] -location [location_um $clone] \
          -buffer_name ${clone_name}_clock_delay -net_name ${clone_name}_clock_delay_net
      }
      incr moved
    }
  }
  puts "cts: gate round $round, $late late and $early early clones, $moved changed"
  if {!$moved} {
    break
  }
}

update_latencies
set worst_late 0.0
set worst_early 0.0
foreach entry $clones {
  lassign $entry clone_name group parent
  set offset [expr {[mean_latency [dict get $clone_pins $clone_name]] - $free_mean}]
  set worst_late [expr {max($worst_late, $offset)}]
  set worst_early [expr {min($worst_early, $offset)}]
}
puts [format "cts: %d clones, branch means %+.3f to %+.3f ns from the free mean %.3f ns" \
  [llength $clones] $worst_early $worst_late $free_mean]
puts [format "cts: free registers' mean %.3f ns after the gate branches" [mean_latency [dict get $branches free]]]

# ----------------------------------------------------------------------------
# Clock nets over the fanout limit
# ----------------------------------------------------------------------------
# In run signoff-11 the builder gave four nets of the bootstrap gate's
# subtree 16 loads each, against the kit's limit of 8 on clock pins. A
# buffer that drives more than CTS_CLUSTER_SIZE loads is cloned beside its
# input for each further group of loads, nearest loads together.
proc split_clock_fanout {split_net} {
  set block [ord::get_db_block]
  set limit $::env(CTS_CLUSTER_SIZE)
  set clones 0
  set nets [list $split_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend loads [list $iterm $x $y]
      foreach pin {X GCLK} {
        set output [$inst findITerm $pin]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    set driver [net_driver $net]
    if {[llength $loads] <= $limit || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    set master [$driver getMaster]
    set groups [cluster_by_location $loads $limit]
    foreach group [lrange $groups 1 end] {
      incr clones
      set clone [odb::dbInst_create $block $master [$driver getName]_split_$clones]
      set output [odb::dbNet_create $block [$net getName]_split_$clones]
      $clone setLocation {*}[$driver getLocation]
      $clone setPlacementStatus PLACED
      [$clone findITerm A] connect $input
      [$clone findITerm X] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
    }
    puts "cts: [$net getName] had [llength $loads] loads, [expr {[llength $groups] - 1}] more drivers"
    # The driver's own net may now be over the limit in turn
    lappend nets $input
  }
  return $clones
}

set split_clones [split_clock_fanout $split_net]
puts "cts: $split_clones buffers added for clock fanout"

# ----------------------------------------------------------------------------
# Far bottom-level drivers
# ----------------------------------------------------------------------------
# Latest register clock pin as {time pin}
proc latest_register {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latest {0 ""}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set time [sink_latency $pin]
    if {$time ne "" && $time > [lindex $latest 0]} {
      set latest [list $time $pin]
    }
  }
  return $latest
}

# Some bottom-level buffers are placed up to 1.3 mm from their loads, which
# leaves 0.35 ns of slew at the leaf buffers. The driver above the latest
# register is moved a half, or failing that a quarter, of the way to the
# centroid of its loads, and a move is kept only if the latest register then
# arrives earlier. Moving every such driver at once is worse, because the
# wire then loads the level above.
set dbu [$block getDbUnitsPerMicron]
set latest [latest_register]
for {set step 0} {$step < $::env(CTS_PULL_STEPS)} {incr step} {
  set pin [lindex $latest 1]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set driver ""
  while {$driver eq ""} {
    set candidate [net_driver $net]
    if {![string match sg13g2_buf_* [[$candidate getMaster] getName]]} {
      break
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
    }
    lassign [$candidate getLocation] x y
    set center_x [expr {$sum_x / $loads}]
    set center_y [expr {$sum_y / $loads}]
    if {abs($center_x - $x) + abs($center_y - $y) > $::env(CTS_PULL_DISTANCE) * $dbu} {
      set driver $candidate
    } else {
      set net [[$candidate findITerm A] getNet]
    }
  }
  if {$driver eq ""} {
    break
  }

  set kept 0
  foreach fraction {0.5 0.25} {
    set target_x [expr {int($x + $fraction * ($center_x - $x))}]
    set target_y [expr {int($y + $fraction * ($center_y - $y))}]
    $driver setLocation $target_x $target_y
    set moved [latest_register]
    if {[lindex $moved 0] < [lindex $latest 0]} {
      set kept 1
      break
    }
    $driver setLocation $x $y
    puts [format "cts: moving %s by %.2f gives %.3f ns, not kept" [$driver getName] $fraction [lindex $moved 0]]
  }
  if {!$kept} {
    break
  }
  puts [format "cts: %s moved to %.0f %.0f um, latest register %.3f -> %.3f ns" [$driver getName] \
    [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] [lindex $latest 0] [lindex $moved 0]]
  set latest $moved
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The macro tree's leaves each drive three or four SRAMs across the die,
# which left up to 0.6 ns of slew at the clock pins. Every SRAM gets its own
# buffer at the pin, and delay buffers ahead of it until it leads the
# registers within CTS_SRAM_RADIUS of the pin by CTS_SRAM_LEAD.
proc pin_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set sram_pins {}
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {[[$inst getMaster] isBlock]} {
    if {$iterm ni $sram_pins} {
      lappend sram_pins $iterm
    }
  } elseif {![string match *lgcp* [[$inst getMaster] getName]]} {
    lappend register_pins [list $pin {*}[pin_location $iterm]]
  }
}

# Every pin buffer goes in before any SRAM is measured. The leaf nets of the
# macro tree each drive three or four SRAM pins, so a pin measured while its
# neighbours still load the net directly reads up to 0.18 ns late.
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -net [[$iterm getNet] getName] \
    -load_pins [list [$sram getName]/[[$iterm getMTerm] getName]] -location [pin_location $iterm] \
    -buffer_name [$sram getName]_clock -net_name [$sram getName]_clock_net
}

# The skew counts the SRAM pins, so no SRAM is set earlier than the earliest
# register even where its own neighbours are early
estimate_parasitics -placement
sta::worst_slack_cmd max
set earliest ""
foreach entry $register_pins {
  set time [sink_latency [lindex $entry 0]]
  if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
    set earliest $time
  }
}
puts [format "cts: earliest register %.3f ns" $earliest]

set radius $::env(CTS_SRAM_RADIUS)
set lead   $::env(CTS_SRAM_LEAD)
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  set pin_name [$sram getName]/[[$iterm getMTerm] getName]
  lassign [pin_location $iterm] x y

  set neighbours {}
  foreach entry $register_pins {
    lassign $entry pin rx ry
    if {abs($rx - $x) <= $radius && abs($ry - $y) <= $radius} {
      set time [sink_latency $pin]
      if {$time ne ""} {
        lappend neighbours $time
      }
    }
  }
  if {![llength $neighbours]} {
    error "cts: no register within $radius um of $pin_name"
  }
  set target [expr {max([mean $neighbours] - $lead, $earliest)}]

  # Delay buffers ahead of the pin buffer while the pin is more than half a
  # buffer delay (0.05 ns) early
  set first [net_driver [$iterm getNet]]
  set inserted 0
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set time [sink_latency [get_pins $pin_name]]
  while {$target - $time > 0.05 && $inserted < 12} {
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -net [[[$first findITerm A] getNet] getName] \
      -load_pins [list [$first getName]/A] -location [list $x $y] \
      -buffer_name [$sram getName]_clock_delay -net_name [$sram getName]_clock_delay_net
    set first [net_driver [[$first findITerm A] getNet]]
    incr inserted
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set time [sink_latency [get_pins $pin_name]]
  }
  puts [format "cts: %-24s %2d delay buffers, %.3f ns, %d neighbours at %.3f ns" \
    $pin_name $inserted $time [llength $neighbours] [mean $neighbours]]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The SDC is read again now that the tree exists, so that the port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $::env(CTS_MIN_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

# Undriven nets
# A tree edit that leaves a load on a net without a driver stops the stage
# here, because the repair below would buffer such a net as a signal.
set undriven {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set driven [expr {[llength [$net getBTerms]] > 0}]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$driven && $loads > 0} {
    lappend undriven [$net getName]
  }
}
if {[llength $undriven]} {
  error "cts: [llength $undriven] undriven nets with loads: [lrange $undriven 0 9]"
}

# ----------------------------------------------------------------------------
# Legalisation and repair, slow and fast corners
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report $reports_dir/cts_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 3 > $reports_dir/cts_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 3 > $reports_dir/cts_hold_$corner.txt
}
report_clock_skew -digits 3 > $reports_dir/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_electrical.txt
tee -file $reports_dir/cts_area.txt report_design_area

write_db $build_dir/6_cts.odb
