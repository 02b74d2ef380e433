export PSEQ_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = pseq
export DESIGN_NICKNAME = pseq
export VERILOG_FILES ?= $(sort $(wildcard $(PSEQ_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PSEQ_ROOT)/constraints/pseq_flow.sdc

export PSEQ_MACROS = fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(PSEQ_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PSEQ_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# CORNERS
# Synthesis maps at SS. Placement repairs against SS and FF at once.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The Vt trim reads the clock slew at the typical corner, where sign-off does.
export PSEQ_TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# RVT comes first, so flops, tie cells and clock cells are RVT. Synthesis maps
# to RVT only, and repair may use LVT and SLVT. DONT_USE_CELLS is set on make's
# command line in flow/flow.mk, because the platform overwrites it here.
# The ABC target is the clk_dfi period less its setup uncertainty.
export ASAP7_USE_VT = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1141

# Hierarchical synthesis keeps the modules of each pseudo-channel apart. Flat
# synthesis merged 265 equal registers across them, so single flops drove
# loads on both halves of the strip and the AXI read path.
export SYNTH_HIERARCHICAL = 1

# The stock adder map builds counters as ripple chains of HAxp5 and FAx1, which
# set the worst placed paths (32-bit counters, write-strobe counts). Without it
# ABC and the Kogge-Stone map build the carries.
export ADDER_MAP_FILE =

# FLOORPLAN
export PSEQ_CORE_UTILIZATION = 54
export PSEQ_ASPECT_RATIO = 4.5

# The core that 54% gives for the RTL after the tile read change (LC-1), fixed
# at RTL freeze: die 495.234 x 110.160 um. Runs R1 to R3 used the core of
# commit d079742, 495.612 x 106.920 um, which the smaller netlist filled to
# 52.5% only.
export PSEQ_CORE_SIZE = 490.914 105.840
export PRE_FLOORPLAN_TCL = $(PSEQ_ROOT)/flow/core_size.tcl
export FOOTPRINT_TCL = $(PSEQ_ROOT)/flow/place_pins.tcl
export POST_FLOORPLAN_TCL = $(PSEQ_ROOT)/flow/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(PSEQ_ROOT)/flow/macro_place.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PSEQ_ROOT)/flow/pdn.tcl

# SCAN
export PSEQ_SCAN_ENABLE = scan_en
export PSEQ_SCAN_IN = scan_in
export PSEQ_SCAN_OUT = scan_out
export PSEQ_SCAN_CHAINS = 20

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(PSEQ_ROOT)/flow/register_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PSEQ_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PSEQ_ROOT)/flow/place_repair.tcl

# REPORTS
# The final report also applies the clk_dfi Vt trim of the routed database.
export PRE_FINAL_REPORT_TCL = $(PSEQ_ROOT)/flow/final_prepare.tcl
export PSEQ_VT_TRIM ?= 1

# CLOCK TREE
# The clk_dfi tree is placed by flow/clock_trunk.tcl and trimmed by
# flow/clock_trim.tcl, and the tree builder skips it. The tree builder's list
# serves clk_noc and pclk. The repair after the tree runs in POST_CTS_TCL,
# once the SDC has been read again with propagated clocks.
export PRE_CTS_TCL = $(PSEQ_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PSEQ_ROOT)/flow/cts_finish.tcl
export PSEQ_FLOW_SDC = $(PSEQ_ROOT)/constraints/pseq_flow.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1

# TIMING REPAIR
# The memories' inputs need about 50 ps of hold at every corner, and the flow's
# estimate runs a little ahead of extracted parasitics.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 5
# Slew on extracted parasitics came out up to 20% (run R7) and 28% (run R9,
# 0.368 ns against 0.32) above the global-route estimate, on long scan links,
# placement buffers and one gate enable, so the design repair keeps 30% in hand.
export SLEW_MARGIN = 30

# ROUTING
# The layer adjustments are read at floorplan and kept in the database. They
# are set again before global routing, so a change reaches a run restarted there.
export FASTROUTE_TCL = $(PSEQ_ROOT)/flow/fastroute.tcl
# Clock nets above the leaves, the clk_dfi trunk among them, run on M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(PSEQ_ROOT)/flow/grt_prepare.tcl

# Global routing runs with the flow's own rounds and no congestion allowed,
# and the repair after it runs on global-route parasitics. Runs R1 to R5 had
# overflow over the pseudo-channel 0 columns, which stopped the incremental
# routes after that repair, so it was skipped there.

# The antenna repair after global routing found no violation in run R3 and
# dropped the routes that the stage's parasitic estimate needs (EST-0005).
# Antennas are repaired after detailed routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# ECO
# The ECO on the routed database (clk_dfi trim on the extracted clock nets,
# port buffers, slew and timing repair, routing again) runs ahead of fill
# with PSEQ_ECO = 1. It is off by default: in run R8 its detailed route
# reported zero violations, but sign-off read 22,631 M2 minimum-area and
# 21,573 V1 enclosure markers on its database.
PSEQ_ECO ?= 0
ifeq ($(PSEQ_ECO),1)
export PRE_FILLCELL_TCL = $(PSEQ_ROOT)/flow/eco.tcl
endif
export PSEQ_ECO_TRIM ?= 1

# FINISHING
# The memories have no layout in the platform, so the merge leaves them empty.
export GDS_ALLOW_EMPTY = fake.*
