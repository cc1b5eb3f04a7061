# synthesis
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# floorplan
# The outline is the sign-off limits' die_area_um2 goal, 3:2 at 52%
# utilization of the frozen design. CORE_UTILIZATION is the target that the
# floorplan and layout checks hold the design to.
export DIE_WIDTH = 223.560
export DIE_HEIGHT = 149.040
export CORE_UTILIZATION = 52
export CORE_MARGIN = 2.16
export MACRO_HALO = 1.08
export CHANNEL_MIN_WIDTH = 14
export BANK_ORIENTATION = MY R0
export TAG_ORIENTATION = R0
export PIN_LAYER = M5
export TOP_SIGNAL_LAYER = M7

# placement
export PLACE_DENSITY = 0.62

# scan
export SCAN_CHAINS = 16
