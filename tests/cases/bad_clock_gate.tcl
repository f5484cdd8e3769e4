# ============================================================================
# bad_clock_gate.tcl : every clock gate's test enable inverted
# ============================================================================

# The scan shift simulation must reject this netlist. An inverter is put
# ahead of pin SCE of each sg13g2_slgcp_1, and its functional enable is tied
# low, so that in shift mode (scan_en high) the gate never passes the clock.
# Tying the enable keeps the result from depending on the flush data that
# the enable's own registers hold. The flops behind the gate then miss every
# shift edge, and every chain that holds one of them no longer flushes. The chains expected to fail are written to
# BAD_CHAINS, one number a line, from the stitching report SCAN_CHAINS.

read_db $::env(GOOD_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain of each flop, from the stitching report
# ----------------------------------------------------------------------------
set chain_of [dict create]
set chain -1
set report [open $::env(SCAN_CHAINS)]
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+)$} $line -> number]} {
    set chain $number
  } elseif {$chain >= 0 && [string trim $line] ne ""} {
    dict set chain_of [string map {\\ {}} [string trim $line]] $chain
  }
}
close $report
if {[dict size $chain_of] == 0} {
  error "bad_clock_gate: no flop listed in $::env(SCAN_CHAINS)"
}

# ----------------------------------------------------------------------------
# Flops behind a gate: follow GCLK through the clock tree's buffers and
# inverters down to clock pins, past the antenna diodes of routing
# ----------------------------------------------------------------------------
proc gated_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "CLK"} {
      lappend flops [string map {\\ {}} [$inst getName]]
    } elseif {$master eq "sg13g2_antennanp"} {
      continue
    } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend flops {*}[gated_flops [$out getNet]]
        }
      }
    } else {
      error "bad_clock_gate: gated clock reaches [$inst getName] pin $pin ($master)"
    }
  }
  return $flops
}

set inverter [$db findMaster sg13g2_inv_1]
set tie_low  [$db findMaster sg13g2_tielo]
set gates 0
set chains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  set flops [gated_flops [[$inst findITerm GCLK] getNet]]
  set in_chains 0
  foreach flop $flops {
    if {[dict exists $chain_of $flop]} {
      incr in_chains
      lappend chains [dict get $chain_of $flop]
    }
  }
  if {$in_chains == 0} {
    error "bad_clock_gate: no flop behind [$inst getName] is on a scan chain"
  }
  puts "bad_clock_gate: [$inst getName] clocks [llength $flops] flops, $in_chains on chains"

  set sce     [$inst findITerm SCE]
  set enable  [$sce getNet]
  set name    "bad_clock_gate_$gates"
  set invert  [odb::dbInst_create $block $inverter ${name}_inv]
  set net     [odb::dbNet_create $block ${name}_sce]
  $sce disconnect
  [$invert findITerm A] connect $enable
  [$invert findITerm Y] connect $net
  $sce connect $net

  set gate_pin [$inst findITerm GATE]
  set tie      [odb::dbInst_create $block $tie_low ${name}_tie]
  set tied     [odb::dbNet_create $block ${name}_gate]
  $gate_pin disconnect
  [$tie findITerm L_LO] connect $tied
  $gate_pin connect $tied
}
if {$gates == 0} {
  error "bad_clock_gate: no sg13g2_slgcp_1 in the design"
}

set chains [lsort -integer -unique $chains]
set out [open $::env(BAD_CHAINS) w]
puts $out [join $chains "\n"]
close $out
puts "bad_clock_gate: $gates gates inverted and closed, chains [join $chains {, }] must fail"
write_verilog $::env(BAD_NETLIST)
