# synthesis
export DESIGN = attic_ec
export CLOCK_PERIOD_PS = 1250
export FLOP_VT = LVT
export SYNTH_VT = LVT RVT
export REPAIR_VT = LVT RVT SLVT

# tile views
# The tile's views are made at the tile's own thread count, as its build
# (flow/signoff.sh) was.
TILE_THREADS = 8
export MACRO_LEFS = build/ec_tile/ec_tile.lef
MACRO_LIBS_SS = build/ec_tile/ec_tile_ss.lib
MACRO_LIBS_FF = build/ec_tile/ec_tile_ff.lib
MACRO_LIBS_TT = build/ec_tile/ec_tile_tt.lib
MACRO_VIEWS = $(MACRO_LEFS) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) $(MACRO_LIBS_TT)
MACRO_VIEW_LIBS_SS = build/ec_tile/views/ec_tile_ss.lib
MACRO_VIEW_LIBS_FF = build/ec_tile/views/ec_tile_ff.lib
MACRO_VIEW_LIBS_TT = build/ec_tile/views/ec_tile_tt.lib

# floorplan
export FLOORPLAN_SCRIPT = floorplan_top
export PINS_SCRIPT = pins_top
export CORE_MARGIN_UM = 0.54
export EDGE_STRIP_UM = 10
export LOGIC_STRIP_UM = 35
export CHANNEL_UM = 12
export KEEPOUT_UM = 35
export KEEPOUT_GAP_UM = 6
export MACRO_HALO_UM = 1.08
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export TAP_DISTANCE_UM = 25

# power grid
export PDN_SCRIPT = pdn_top
# The grid makes its supply pins on M9. The abstract gives the M8 straps
# below them as pin shapes too.
export ABSTRACT_SUPPLY_LAYERS = M8

# Bump pads of 16 um stand at 43.2 um in rows 43.2 um apart, VDD and VSS
# alternating, and feed the M9 straps below them.
export BUMP_PITCH_UM = 43.2
export BUMP_PAD_UM = 16

# scan
export SCAN_CHAINS = 8:clk 9:ring_clk
export SCAN_SYNC_FIRST = *_sync.stage1_q_reg

# placement
export PLACE_DENSITY = 0.60
export SETUP_MARGIN_PS = 0

# clock tree
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER_UM = 30
export CLOCK_WIRE_UM = 50
export HOLD_MARGIN_PS = 10

# tile clock trunk
# The tiles' clock pins hang on a balanced H-tree of their own
# (tile_clock.tcl), held TILE_CLOCK_OFFSET_PS ahead of the top's registers,
# the tile's own insertion to its port registers.
export TILE_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export TILE_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export TILE_CLOCK_INSET_UM = 3
export TILE_CLOCK_OFFSET_PS = 340
export TILE_CLOCK_TOLERANCE_PS = 13
export TILE_CLOCK_DELAY_STEPS = 16

# port registers
# The registers at the top's ports and on either side of the tile pins are
# brought toward the mean clock arrival (port_skew.tcl), at the tree stage
# and again after global route.
export PORT_SKEW_CLOCK = clk
export PORT_SKEW_INPUTS = adc_* tx_* rst_n
export PORT_SKEW_OUTPUTS = res_*
export PORT_SKEW_TILE_PINS = 1
export PORT_SKEW_TOLERANCE_PS = 20
export PORT_SKEW_BUFFER = BUFx4_ASAP7_75t_L
export PORT_SKEW_RADIUS_UM = 50
export PORT_SKEW_GATE_RADIUS_UM = 120
export PORT_SKEW_TAP_RADIUS_UM = 200
export PORT_SKEW_TAP_PS = 25
export PORT_SKEW_ROUNDS = 12
# At global route the rounds tap no far nets, since taps misjudged their
# wire by up to 50 ps at the tree stage.
export PORT_SKEW_GRT_ROUNDS = 5
export PORT_SKEW_GRT_TAP_RADIUS_UM = 0
export PORT_SKEW_GATE_MOVES = 2
export PORT_SKEW_MOVES = 3
export PORT_SKEW_WIRE_PS_PER_UM = 0.25
export PORT_SKEW_FANOUT = 16

# The port paths' hold is repaired at FF in a session of its own at the
# tree stage, with margin for the routed wires.
export PORT_HOLD_CORNER = ff
export PORT_HOLD_MARGIN_PS = 20

# Long nets along the channels read up to a third slower routed than at
# global route.
export REPAIR_SLEW_MARGIN = 25

# The port budgets' reference register is the one nearest the mean when
# the constraints are read, so they are read again on each estimate.
export SDC_ON_ESTIMATE = 1

# routing
# The detailed route runs at 12 threads.
ROUTE_THREADS = 12
# The routed-database ECO repairs slew, setup and hold (ECO_HOLD). Its
# detailed route runs again where it stops on DRT-1231, with the stopped
# pin's instance unrouted, and ECO_ROUTE_UNROUTE lists pins unrouted from
# the start. Unchanged cells stay locked, and new or resized cells keep a
# site free each side.
export ECO_ENABLE = 1
export ECO_CLOCK_SLEW_PS = 50
export ECO_CLOCK_REACH_UM = 40
export ECO_CLOCK_STEP_UM = 80
export ECO_CLOCK_GROUP_UM = 30
export ECO_SLEW_MARGIN = 10
export ECO_TRIM_HOLD_BUFFERS = 1
export ECO_TRIM_GUARD_PS = 30
export ECO_HOLD_ALLOW_SETUP = 0
export ECO_LOCK_UNCHANGED = 1
export ECO_PAD_SITES = 1
ECO_ROUTE_UNROUTE = u_hub.pole_table\[170\]_reg/D pole_load\[6\]_reg/SI
ECO_ROUNDS = 6
# The ECO's detailed route runs at ECO_ROUTE_THREADS, the rest of the flow
# at THREADS; a route repeats exactly only at the same count.
ECO_ROUTE_THREADS = 14
# Later rounds start from the earlier round's extracted wires: they move
# late port registers to earlier clock nets, tap a gate's output for the
# latest, buffer clock nets over ECO_CLOCK_PIN_SLEW_PS and chain data nets
# over ECO_DATA_SLEW_PS through their far loads.
ECO2_ENV = ECO_CLOCK_REACH_UM=0 SETUP_MARGIN_PS=15 ECO_HOLD_SETUP_MARGIN_PS=15 ECO_PORT_LATE_PS=45 ECO_PORT_RADIUS_UM=40 ECO_DATA_SLEW_PS=300 ECO_CLOCK_PIN_SLEW_PS=70
ECO3_ENV = ECO_CLOCK_REACH_UM=0 SETUP_MARGIN_PS=15 ECO_HOLD_SETUP_MARGIN_PS=15 ECO_PORT_LATE_PS=60 ECO_PORT_RADIUS_UM=40 ECO_PORT_TAP_GATE=1 ECO_CLOCK_PIN_SLEW_PS=70 ECO_DATA_SLEW_PS=300 HOLD_MARGIN_PS=25
# The fourth and fifth rounds move no register. The fourth takes the port
# skew delay buffers out above clock gates whose port registers are all
# later than the mean by ECO_PORT_GATE_LATE_PS, and gives clock nets with
# a register clock pin over ECO_CLOCK_PIN_SPLIT_PS a second driver in
# parallel, in place of a buffer in series. The fifth puts a clock buffer
# ahead of clock gates whose port registers are all earlier than the mean
# by ECO_PORT_GATE_EARLY_PS.
ECO4_ENV = ECO_CLOCK_REACH_UM=0 SETUP_MARGIN_PS=15 ECO_HOLD_SETUP_MARGIN_PS=15 ECO_PORT_LATE_PS=0 ECO_PORT_GATE_LATE_PS=45 ECO_CLOCK_PIN_SLEW_PS=0 ECO_CLOCK_PIN_SPLIT_PS=60 ECO_DATA_SLEW_PS=300 HOLD_MARGIN_PS=25
ECO5_ENV = ECO_CLOCK_REACH_UM=0 SETUP_MARGIN_PS=15 ECO_HOLD_SETUP_MARGIN_PS=15 ECO_PORT_LATE_PS=0 ECO_PORT_GATE_LATE_PS=0 ECO_PORT_GATE_EARLY_PS=60 ECO_CLOCK_PIN_SLEW_PS=0 ECO_CLOCK_PIN_SPLIT_PS=0 ECO_DATA_SLEW_PS=300 HOLD_MARGIN_PS=25
# The sixth round reads the tile's hand-off views, with their early
# clock-to-output arcs. Its clock session (eco_clock_lift.tcl) moves clock
# gates whose port registers all arrive later than the mean by
# ECO_PORT_GATE_LIFT_PS up the tree, up to ECO_PORT_GATE_LIFTS buffer levels.
# The session also sets the tile clock offset again, at 304 ps, the tile's
# own insertion to its port registers on its current layout (the tree stage
# held 340, an earlier tile's).
ECO6_ENV = ECO_TILE_CLOCK_OFFSET=0 ECO_CLOCK_REACH_UM=0 SETUP_MARGIN_PS=15 ECO_HOLD_SETUP_MARGIN_PS=15 ECO_PORT_LATE_PS=0 ECO_PORT_GATE_LIFT_PS=45 ECO_PORT_GATE_LIFTS=3 TILE_CLOCK_OFFSET_PS=304 ECO_CLOCK_PIN_SLEW_PS=0 ECO_DATA_SLEW_PS=300 HOLD_MARGIN_PS=25
export ECO_DATA_REACH_UM = 40
export ECO_DATA_STEP_UM = 100
export ECO_DATA_GROUP_UM = 30
export ECO_DATA_BUFFER = BUFx8_ASAP7_75t_R
export ECO_HOLD = 1
export ECO_NEIGHBOUR_UM = 0.5
export ECO_PORT_HOLD = 1
# The round brings port registers later than the top's mean by more than
# ECO_PORT_LATE_PS forward, and sets the tile clock offset again, both on
# the extracted wires.
export ECO_PORT_LATE_PS = 45
export ECO_PORT_RADIUS_UM = 40
export ECO_TILE_CLOCK_OFFSET = 1
export ROUTING_ADJUSTMENT = M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.15 M7 0.15
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
MACRO_GDS = build/ec_tile/10_final.gds
export MIN_ROUTING_LAYER = M2
export MIN_CLOCK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# sign-off
export EARLY_INPUT = 1_synth.v
