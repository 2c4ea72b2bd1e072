# Galena-RMP flow settings, by stage

DESIGN = galena_rmp

# Synthesis
HAZARD_ENTRIES ?= 48
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_FLOPS = 8
ABC_DELAY_PS = 1176
ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
ABC_LOAD_FF = 3.9
TIEHI_CELL = TIEHIx1_ASAP7_75t_L H
TIELO_CELL = TIELOx1_ASAP7_75t_L L
MIN_BUF_CELL = BUFx2_ASAP7_75t_L A Y
# The kit's own list, with the Q flops added because they have no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Floorplan. The outline is fixed at RTL freeze (doc/plan.rst, Area and
# outline): 54% utilization at the start gave 197.64 x 98.82 um at 2:1.
# The core inset is six rows, so that the netlist of the mended issue select
# still starts at 54% inside that outline; an even row count keeps the rows'
# M2 track alignment. CORE_UTILIZATION still sizes the centre column of the
# macro placement.
DIE_WIDTH_UM = 197.64
DIE_HEIGHT_UM = 98.82
CORE_MARGIN_UM = 1.62
CORE_UTILIZATION = 0.54

# Macros
CHANNEL_MIN_UM = 10
MACRO_HALO_UM = 2
CENTRE_UNITS = u_hazard_table u_issue
SOUTH_SHARE = 0.6

# Pins
PIN_LAYER_NORTH_SOUTH = M5
PIN_LAYER_WEST = M4

# Power grid and taps
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE_UM = 25

# Placement
PLACE_DENSITY = 0.65
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
