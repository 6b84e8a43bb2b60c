# synthesis
export DESIGN = attic_ec
export CLOCK_PERIOD_PS = 1250
export FLOP_VT = LVT
export SYNTH_VT = LVT RVT
export REPAIR_VT = LVT RVT SLVT

# tile views
export MACRO_LEFS = build/ec_tile/ec_tile.lef
MACRO_LIBS_SS = build/ec_tile/ec_tile_ss.lib
MACRO_LIBS_FF = build/ec_tile/ec_tile_ff.lib
MACRO_LIBS_TT = build/ec_tile/ec_tile_tt.lib
MACRO_VIEWS = $(MACRO_LEFS) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) $(MACRO_LIBS_TT)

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

# The registers of the chip's clk ports are brought toward the mean clock
# arrival of all the clock's registers (port_skew.tcl), at the tree stage
# and again after global route: registers and the gates ahead of them move
# to clock nets nearby that arrive nearer the mean, late ones tap a far net
# through a buffer, early ones get a buffer ahead. The second pass, with
# buffers only, left them 168.4 ps from the mean at SS at sign-off, against
# 62.5.
export PORT_SKEW_CLOCK = clk
export PORT_SKEW_INPUTS = adc_* tx_* rst_n
export PORT_SKEW_OUTPUTS = res_*
export PORT_SKEW_TOLERANCE_PS = 20
export PORT_SKEW_BUFFER = BUFx4_ASAP7_75t_L
export PORT_SKEW_RADIUS_UM = 50
export PORT_SKEW_GATE_RADIUS_UM = 120
export PORT_SKEW_TAP_RADIUS_UM = 200
export PORT_SKEW_TAP_PS = 25
export PORT_SKEW_ROUNDS = 12
# At global route the rounds move registers and gates and add buffers, but
# tap no far nets (taps misjudged their wire by up to 50 ps at the tree).
export PORT_SKEW_GRT_ROUNDS = 5
export PORT_SKEW_GRT_TAP_RADIUS_UM = 0
export PORT_SKEW_GATE_MOVES = 2
export PORT_SKEW_MOVES = 3
export PORT_SKEW_WIRE_PS_PER_UM = 0.25
export PORT_SKEW_FANOUT = 16

# The port paths' hold is repaired at FF in a session of its own at the
# tree stage (see clock_tree.tcl), with margin for the routed wires, and
# with both corners at global route and in the ECO (ECO_PORT_HOLD), where
# the constraints are read on the stage's parasitics.
export PORT_HOLD_CORNER = ff
export PORT_HOLD_MARGIN_PS = 20

# Long nets to the tiles (the pole coefficients, one driver to four tiles)
# read 367 ps of slew at global route and 437 ps routed, against 320.
export REPAIR_SLEW_MARGIN = 25

# The constraints are read again on each stage's parasitic estimate, since
# the port budgets' reference register is the one nearest the mean when
# they are read (read before the estimate, it was 137 ps early at FF).
export SDC_ON_ESTIMATE = 1

# routing
# The routed-database ECO repairs slew and setup, and hold where ECO_HOLD
# is 1. The tile meets hold at sign-off without it.
# The second pass's ECO stopped after 196 hold buffers with DRT-1231 (pin
# pole_load[6]_reg/SI without an access point, on a net it had not
# touched); the nets of cells within ECO_NEIGHBOUR_UM of a changed cell
# are now routed again too. On the second pass's routed database, 100
# changed cells had 1,049 cells within 0.5 um, with 1,915 nets (2,370 cells
# and 3,585 nets within 1 um). The third pass's ECO (500 changed cells,
# 2,641 nets routed again) still stopped with DRT-1231, on
# u_hub.pole_table[170]_reg/D, 30 minutes into its detailed route, so the
# top's ECO was off again for the third pass.
# The fourth pass's ECO: the detailed route runs in a session of its own,
# again with the stopped pin's instance's nets where it stops on DRT-1231
# (eco_route.tcl); unchanged cells are locked and new or resized cells keep
# a site free each side; long clock wires get buffer chains; hold buffers
# with hold slack to spare leave setup-failing paths; hold repair keeps
# setup.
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
# The fourth pass's first round stopped on DRT-1231 at these two pins, one
# after the other (logs 9_eco_route_stop0 and stop1), as the second and
# third passes' ECOs had; with both instances' nets unrouted it routed
# clean. Each round unroutes them from the start.
ECO_ROUTE_UNROUTE = u_hub.pole_table\[170\]_reg/D pole_load\[6\]_reg/SI
# A second round on the first one's routed, extracted database repairs
# what its routed wires left (fourth pass: hold -22.6 ps at FF on 40 scan
# and port endpoints, 4 pins over the slew limit at SS, on the final
# stage's parasitics), without new clock buffers, and with hold repair
# and setup repair that keep 15 ps of setup (without, hold repair left +0.2 ps on the
# second round's parasitics).
ECO_ROUNDS = 3
# The top's ECO routes run at 14 threads, the rest of the flow at THREADS:
# on a 2 GHz machine the tile's detailed route took 14 minutes at 8 threads
# (8.5 in its record) and the top's about 1.6 times its record too.
ECO_ROUTE_THREADS = 14
# The fourth pass's first-round clock chains left 7 of 467 port registers up
# to 113.3 ps after the mean clock arrival at SS, against 62.5: the second
# round moves the chains' first buffers (or the registers) later than the
# mean by more than ECO_PORT_LATE_PS to earlier clock nets within
# ECO_PORT_RADIUS_UM, on the first round's extracted wires.
# Data nets over ECO_DATA_SLEW_PS on the extracted wires get a daisy chain
# of buffers through their far loads in the second round, one a tile pin
# where the pins lie about 90 um apart along a channel: repair_design reads the routed
# wires short, and the fourth pass left three nets along the channels to
# three or four tiles' inputs at up to 328.3 ps at SS, against 320. The
# first round is left as it was on the fourth pass, whose detailed route is
# known to run through with the two stop pins unrouted.
ECO2_ENV = ECO_CLOCK_REACH_UM=0 SETUP_MARGIN_PS=15 ECO_HOLD_SETUP_MARGIN_PS=15 ECO_PORT_LATE_PS=45 ECO_PORT_RADIUS_UM=40 ECO_DATA_SLEW_PS=300
# The fifth pass (two rounds) left three items at sign-off: res_data[96]_reg
# 90.7 ps after the mean at SS (96.0 on the second round's extraction,
# where the next port register read 54.2), with no clock net of its branch
# within 40 um; ten registers that the second round moved onto their clock
# gate's output net at 104.7 ps of clock slew at SS (68.5 at TT, against
# 60; no other clock pin over 56.0 at SS); and hold -9.8 ps at FF on five
# endpoints beside the moved registers, which the second round's hold
# repair timed on the first round's parasitics. A third round on the
# second's extracted wires lets a register later than 60 ps tap its clock
# gate's output net (ECO_PORT_TAP_GATE), buffers the registers of clock
# nets over 70 ps of clock slew (ECO_CLOCK_PIN_SLEW_PS), and repairs hold
# on the routed wires of the second round's moves.
ECO3_ENV = ECO_CLOCK_REACH_UM=0 SETUP_MARGIN_PS=15 ECO_HOLD_SETUP_MARGIN_PS=15 ECO_PORT_LATE_PS=60 ECO_PORT_RADIUS_UM=40 ECO_PORT_TAP_GATE=1 ECO_CLOCK_PIN_SLEW_PS=70 ECO_DATA_SLEW_PS=300
export ECO_DATA_REACH_UM = 40
export ECO_DATA_STEP_UM = 100
export ECO_DATA_GROUP_UM = 30
export ECO_DATA_BUFFER = BUFx8_ASAP7_75t_R
export ECO_HOLD = 1
export ECO_NEIGHBOUR_UM = 0.5
export ECO_PORT_HOLD = 1
export ROUTING_ADJUSTMENT = M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.15 M7 0.15
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
MACRO_GDS = build/ec_tile/10_final.gds
export MIN_ROUTING_LAYER = M2
export MIN_CLOCK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# sign-off
export EARLY_INPUT = 1_synth.v
