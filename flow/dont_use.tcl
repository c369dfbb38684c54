# Cell bars

# The stock floorplan and post-placement repair resize cells without setting
# the bar themselves, and so would bring in SLVT cells.
set_dont_use $::env(DONT_USE_CELLS)
