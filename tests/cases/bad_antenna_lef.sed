# ============================================================================
# bad_antenna_lef.sed : abstract with one antenna area lost, one wrong
# ============================================================================

# The abstract check must reject this: tun_tvalid states no gate area, and
# duc_valid a driver diffusion that no cell on its net has
/^  PIN tun_tvalid$/,/^  END tun_tvalid$/{
  /ANTENNAGATEAREA/d
}
/^  PIN duc_valid$/,/^  END duc_valid$/{
  s/ANTENNADIFFAREA [0-9.]*/ANTENNADIFFAREA 0.0500/
}
