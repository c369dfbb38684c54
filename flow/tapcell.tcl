# Taps and end caps

# Cut the rows 2 um around every macro and drop row pieces shorter than 14 um,
# which would get no tap and leave their cells too far from one.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width 14
