# DESIGN
TOP              ?= saltbush_fcm
DESIGN_JSON      ?= design.json
HDR_SLOTS        ?= 5
CLOCK_PERIOD_PS  ?= 1176
THREADS          ?= 8
# Detailed routing, most of the run, takes the cores that nothing else needs then
ROUTE_THREADS    ?= 12

# PLATFORM
PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
WITHDRAWN_MACROS ?= fakeram_256x128

# SYNTHESIS
# DFFHQx4 has no scan twin, so flops go to DFFHQNx1 and become SDFHx1 later.
DONT_USE_CELLS   ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* ASYNC_DFF* DFFASRHQN*
ABC_DRIVER_CELL  ?= BUFx2_ASAP7_75t_L
ABC_LOAD_FF      ?= 3.898
# The synthesis report lists endpoints within this margin, which placement's
# wires and buffers took on the fifth pass's worst paths
SYNTH_SLACK_MARGIN_PS ?= 250

# FLOORPLAN
CORE_UTILIZATION ?= 52
CORE_ASPECT      ?= 1.5
SCAN_FLOP_GROWTH ?= 0.0729
CORE_MARGIN      ?= 1.08
MIN_CHANNEL_WIDTH ?= 16.2
MACRO_HALO       ?= 1.08
NORTH_PIN_LAYERS ?= M5 M7
WEST_PIN_LAYERS  ?= M4 M6

# ROUTING LAYERS
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7

# POWER GRID
TAP_CELL         ?= TAPCELL_ASAP7_75t_L
TAP_DISTANCE     ?= 25

# SCAN
SCAN_CHAINS      ?= 16

# PLACEMENT
PLACE_DENSITY    ?= 0.62
# 1 inflates cells in congested bins during global placement
PLACE_ROUTABILITY ?= 0
SLVT_LIMIT_PCT   ?= 32

# CLOCK TREE AND REPAIR
CLOCK_MIN_LAYER  ?= M4
CTS_ROOT_BUFFER  ?= BUFx24_ASAP7_75t_L
CTS_BUFFERS      ?= BUFx12_ASAP7_75t_L
# A macro whose nearest ungated leaf lies farther (um) is fed from the leaf's parent
MACRO_CLOCK_REACH ?= 40
SETUP_REPAIR_PASSES ?= 1
SETUP_REPAIR_TNS_PCT ?= 5
MAX_UTILIZATION  ?= 70
HOLD_MARGIN_PS   ?= 10
HOLD_REPAIR      ?= 1

# ROUTING
ROUTING_ADJUSTMENT ?= M2 0.45 M3 0.35 M4 0.1 M5 0.1 M6 0 M7 0
CONGESTION_ITERATIONS ?= 10
# 1 lets the routes go on to detailed routing with overflow left
GLOBAL_ROUTE_OVERFLOW ?= 0
ROUTE_ITERATIONS ?= 64

# FILL
# A gap between SLVT cells takes SLVT fill, so that the implant stays whole.
FILL_CELLS       ?= FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
