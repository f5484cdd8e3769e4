# ============================================================================
# bad_pin_order_row.sed : pin order with one port left out
# ============================================================================

# The pin order check must reject this: tun_tready is a port of the netlist
# with no row
/^tun_tready,/d
