# ============================================================================
# bad_handoff_sdc.sed : hand-off SDC naming objects the netlist lacks
# ============================================================================

# The SDC check must reject this: an exception names a port the block does
# not have, the first reference register is renamed, and one budget is left
# as a variable of the mode's own SDC
1i\
set_false_path -from [get_ports {tun_tuser}]
0,/-reference_pin \[get_pins {/s/-reference_pin \[get_pins {\([^}]*\)\/CLK}\]/-reference_pin [get_pins {\1_gone\/CLK}]/
$a\
set_input_delay $tunnel_budget -clock [get_clocks {core_clk}] [get_ports {tun_tlast}]
