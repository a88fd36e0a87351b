# ------------------------------------------------------------------------------
# settings.mk : flow settings for prattle_sbd, by stage
# ------------------------------------------------------------------------------

# Design
export DESIGN           := prattle_sbd
export RTL_FILES        ?= $(sort $(wildcard rtl/*.sv))
export FLOW_DIR         ?= build/flow
export THREADS          ?= 8

# Platform
export PLATFORM_DIR     := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS      := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Synthesis
export ABC_PERIOD_PS    := 8000
export ABC_SCRIPT       ?=
export ABC_LANE_SCRIPT  ?=
# Mapping and sizing avoid these. The regional gates are sg13g2_slgcp_1 instances
# written in the RTL, which dont-use leaves in place.
export DONT_USE_CELLS   := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Floorplan: die from the first synthesis at the target utilization
export DIE_WIDTH        ?= 2697
export DIE_HEIGHT       ?= 1798
export CORE_MARGIN      := 10
export KEEPOUT_SIZE     := 300
export TARGET_UTIL      := 52
export UTIL_TOLERANCE   := 3
export MACRO_HALO       := 10

# Routing
export MIN_ROUTING_LAYER := Metal1
export MAX_ROUTING_LAYER := Metal5

# Scan: the clock of each chain, scan_in[0] first. The mode SDC files name
# the same split.
export SCAN_CHAIN_CLOCKS := clk_core clk_core clk_core clk_core clk_core clk_core clk_host clk_ring

# Constraints
export SDC_FUNC         := sdc/prattle_sbd_func.sdc
export SDC_SHIFT        := sdc/prattle_sbd_shift.sdc

# Wire estimates up to detailed routing: "nominal" (the platform's figures
# at both corners) or "corners" (the sign-off's RC corners, as the final
# stages always read the SPEF). route-07 was placed, clock-tree built and
# routed with nominal estimates and read -1.99 ns after the tree when timed
# at the corners; route-08, built at the corners throughout, read -2.80 ns
# there (runs/route-08.rst). The signed layout route-09 is route-07's.
# "calibrated" is the corners mode with wire figures fitted to route-20's
# extraction (flow/setup.tcl, runs/calibrate-01.rst): route-20 read -0.42 ns
# after the tree with nominal estimates and -3.27 ns at global route.
export RC_EARLY         ?= calibrated

# Placement
export PLACE_DENSITY    := 0.60
# Global-placement regions, one a lane (flow/lane_regions.tcl says why),
# in microns: 'LANE: x0 y0 x1 y1 ...' entries separated by ';'. Each lane
# takes a quarter of the band between the buffer SRAM rows and the strip on
# the far side of its own SRAM; the east column, the south edge row and the
# corners outside them stay for the scheduler, selector, results and
# configuration units.
export LANE_PLACEMENT   ?= none
export LANE_REGIONS     ?= 0: 10 490 996 960 10 60 716 250; 3: 996 490 1982 960 790 60 1496 250; 1: 10 960 996 1548 716 1548 790 1788; 2: 996 960 1982 1548 1496 1548 1982 1788
export GPL_TIMING_DRIVEN ?= 1
# Partial blockages held during global placement only, in microns and
# percent: 'x0 y0 x1 y1 max_density' entries separated by ';'
export PLACE_BLOCKAGES  ?=
# Further global_placement options (none by default)
export GPL_EXTRA_ARGS   ?=

# Setup repair at placement, after repair_design and ahead of legalization,
# bounded in passes (flow/place.tcl)
export PLACE_REPAIR_SETUP  ?= 1
export PLACE_REPAIR_PASSES ?= 3000
# and a second, shorter one on the legalized placement
export PLACE_REPAIR_FINAL_PASSES ?= 300

# Setup repair after the clock tree, bounded in passes. On the placed
# block of route-05, 3,000 passes took 11 minutes and brought the worst
# slack from -4.92 to -3.32 ns. Repair at global route rebuilds routes for
# every move and is bounded more tightly; on route-20 global route read
# -3.27 ns and the first extraction after detailed routing -3.09 ns, so
# the global routes are the first estimate worth repairing against.
export REPAIR_SETUP        ?= 1
export REPAIR_SETUP_PASSES ?= 3000
# Off since route-30: on route-29 it took about 60 of the stage's 110 minutes
# on one thread, and its gain did not last to the extraction (route-29
# -2.326 to -1.423 ns on the global routes, then -2.664 ns extracted, which
# the first ECO round took to -0.643 ns).
export REPAIR_SETUP_GROUTE ?= 0
export REPAIR_SETUP_GROUTE_PASSES ?= 500

# Global-route capacity reductions per layer. Metal2 is crowded by cell
# pins; the larger reductions on Metal2 and Metal3 took detailed routing
# to under half the time of a flat 0.2.
export GRT_ADJUST ?= Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15

# Antenna repair rounds on the global routes (0: none). One round on the
# 2,697 x 1,798 um layout inserted 418 diodes, and its incremental global
# route had not ended 40 minutes later.
export ANTENNA_ITERATIONS ?= 0

# ------------------------------------------------------------------------------
# Final stage on the routed database (scripts/final_rounds.sh)
# ------------------------------------------------------------------------------
# Rounds in order. Each ECO round (flow/eco.tcl) is judged on the previous
# round's extraction and ends in an incremental detailed route; an antenna
# round (flow/antenna.tcl) puts diodes against the routed wires and writes
# the final views.
#   finish        fillers, checks and the first extraction
#   eco_N         resizer setup repair (ECO_REPAIR_SEQUENCE), sizing against
#                 the extraction (flow/size_eco.tcl), hold repair
#   eco_close     the same with the slow corner's capacitance read 5% high
#                 (ECO_CLOSE_DRV_MARGIN)
#   eco_repeat    a buffer halfway along each wire of a failing setup path
#                 slower than ECO_REPEAT_NS (flow/repeat.tcl), then sizing
#                 with the closing margin
#   eco_clock     a buffer halfway along each clock wire whose slow-corner
#                 slew exceeds ECO_CLOCK_SLEW_NS (flow/clock_slew.tcl)
#   eco_last      as eco_close, after an antenna round
#   eco_shortcut  failing loads at the end of wandering buffer chains moved
#                 to a new buffer beside the chain's driver (flow/shortcut.tcl)
#   eco_size      sizing alone on the shortcut's extraction
#   eco_skew      a delay cell ahead of the clock pin of failing endpoint
#                 registers with room on their launched paths (flow/skew.tcl)
# route-24's full set (two ECO rounds, closing, repeat, clock, last, shortcut,
# size and skew rounds with six antenna rounds) took about six hours, and
# route-29's first ECO round alone 26 minutes, so the flow and the whole
# sign-off no longer fit in a working day. The antenna rounds between ECO
# rounds are dropped and one antenna round comes last. On route-29 the
# first ECO round took the extraction from -2.664 to -0.643 ns, on route-28
# the second from -0.952 to -0.490 ns, and on route-24 the repeat round
# gave the largest gain after them (-1.707 to -0.553 ns).
# A second antenna round takes the nets that the first leaves: on route-30
# the first left 4 nets at cumulative ratios up to 212 against 200.
# The antenna rounds reroute without a hold or slew repair. On route-31 they
# left two lane 3 SRAM data pins at -0.195 ns of hold (slow corner) and one
# at 0.615 ns of slew against 0.595 ns, after the repeat round had read +0.031
# ns of hold, so a last ECO round follows them, and an antenna round after it
# that only routes if that round leaves an antenna net.
export FINAL_ROUNDS ?= finish eco_1 eco_2 eco_repeat antenna antenna_2 eco_last antenna_last

# Sizing against the extracted parasitics is bounded in passes and minutes;
# on route-07's layout the gain per pass fell below 0.01 ns of worst slack
# after the fifth pass.
export ECO_SIZE_PASSES  ?= 8
export ECO_SIZE_MINUTES ?= 15
# The resizer's setup repair ahead of that sizing: its move sequence (empty
# for none) and passes
export ECO_REPAIR_SEQUENCE ?= sizeup,swap,clone
export ECO_REPAIR_PASSES   ?= 2000
# On route-10 the sign-off's own extraction put one buffer at 307.8 fF
# against 300 fF that the flow read under the limit.
export ECO_CLOSE_DRV_MARGIN ?= 1.05
# On route-18 the worst paths after the closing round each crossed one wire
# of about 1.3 ns.
export ECO_REPEAT_NS    ?= 0.4
# On route-18 one register 490 um from its leaf net's other loads saw 0.229
# ns of clock slew at the slow corner, 176 ps at the typical corner against
# the specification's 150 ps.
export ECO_CLOCK_SLEW_NS ?= 0.15
# Off: on route-24 its 24 cells, all on the regional gates' nets, slowed
# lane 2's gate from 0.22 to 0.40 ns and took the latest clk_core pin from
# 3.05 to 3.20 ns.
export ECO_CLOCK_SPREAD_NS ?= 0
# The SRAM line round (flow/sram_lines.tcl) is off: on route-23e it gained
# 0.038 ns of setup and took clk_core's skew from 0.62 to 0.89 ns.
export ECO_SRAM         ?= 0
export ECO_SHORTCUT_UM    ?= 300
export ECO_SHORTCUT_LOADS ?= 4
export ECO_SKEW_GAIN_NS       ?= 0.02
export ECO_SKEW_OUT_MARGIN_NS ?= 0.05

# Clock: tap T of the clk_core trunk, where the six regional gates stand
export TAP_X            ?= 1348
export TAP_Y            ?= 899
# Branch balance on global routes (1) or on placement estimates (0)
export CTS_ROUTE_BALANCE ?= 1
