# DESIGN
export DESIGN_NAME = sablefish
export SORT_DEPTH ?= 96
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export VERILOG_FILES ?= $(abspath $(sort $(wildcard rtl/*.sv)))
export SDC_FILE = $(abspath constraints/func.sdc)
export NUM_CORES = 8

# LIBRARIES
# SS at 0.63 V and 100 C, LVT first. The RVT buffers only give the port driver of the SDC.
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
STDCELL_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
export LIB_FILES = $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(STDCELL_GROUPS)))) \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/fakeram_256x128.lib
# FF at 0.77 V and 0 C for hold, with the same cells. The SRAM's single view goes into both corners.
export FAST_LIB_FILES = $(subst _SS_,_FF_,$(LIB_FILES))
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Small xp cells are barred as in the platform, and scan flops come in after the floorplan.
# DFFHQx4 and DFFASRHQN have no scan twin, falling-edge flops would need lockup latches on the
# chains, and latches are not wanted. SLVT flops and clock gates are barred to keep every
# sequential cell LVT.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
                        ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_SL \
                        DFF*_ASAP7_75t_SL *_ASAP7_75t_R

# FLOORPLAN
# Frozen with the RTL, from 53% starting utilization at SORT_DEPTH 96 (doc/plan.rst, Outline figures).
export DIE_AREA = 0 0 372.06 90.72
export CORE_AREA = 1.08 1.08 370.98 89.64
export MACRO_MASTER = fakeram_256x128
export MACROS_WEST = *extra_sram0* *factor_sram2* *factor_sram0*
export MACROS_EAST = *factor_sram1* *factor_sram3* *extra_sram1*
export MACRO_MARGIN = 2.16
export MACRO_CHANNEL = 4.32
export MACRO_HALO = 4.32
export CORE_MARGIN = 1.08
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25
export IO_PLACER_H = M6
export IO_PLACER_V = M5
# M1 carries pin access only. A signal jog on M1 next to a pin broke V0.M1.AUX.3 in the deck.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export SCAN_CHAINS_CLK = 15
export SCAN_EN_FANOUT = 24
export SCAN_EN_BUFFER = BUFx4_ASAP7_75t_L

# CLOCK TREE
export MIN_CLOCK_LAYER = M5
export CTS_WIRE_LAYER = M5
export CTS_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export CTS_TRUNK_STAGES = 3
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
# Each SRAM clock is fed CTS_MACRO_LEVELS buffers above the nearest leaf of the register tree.
export CTS_MACRO_BUFFER = BUFx6f_ASAP7_75t_L
export CTS_MACRO_LEVELS = 2
# Least lead in ps of each macro's clock over the registers that launch into it, at FF.
export CTS_MACRO_LEAD = 10

# TIMING REPAIR
# Margins in ps for the repairs after the tree and after global route. The block is timed flat in
# the chip, where hold inside a block has read 4 to 6 ps worse than alone, so hold keeps 7 ps here
# and the ECO mends every endpoint under ECO_HOLD_MARGIN on the extracted wires.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 7
# The delay cells are barred with the other small cells and freed for hold repair alone.
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# One repair has added at most about 5% of the cells since the chains follow the tree. A larger
# need is a fault of the tree or the chains, so the repair stops there and the stage fails.
export HOLD_BUFFER_PERCENT = 8

# ROUTING
# Pairs of layer and share of capacity held back from global routing. The band's wiring runs mostly
# east-west, and with 0.25 everywhere a few gcells in its centre overflowed on M6, the horizontal
# layer that also carries the M6 straps. M4 and M6 therefore keep more of their tracks.
export ROUTING_LAYER_ADJUSTMENTS = M1 0.25 M2 0.25 M3 0.25 M4 0.10 M5 0.25 M6 0.05 M7 0.25
export FILL_CELLS = $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# ECO
# Delay cells for hold on the routed wires, each with its least delay at FF in ps, and the slack
# that they aim at. The sign-off has read hold about 1 ps below the flow's final report, so the ECO
# aims at 8 ps for at least 6 ps there. ECO_HOLD_PINS names pins, as INSTANCE/PIN, that get a
# buffer of their own.
export ECO_ROUNDS = 3
export ECO_HOLD_MARGIN = 8
export ECO_HOLD_CELLS = HB1xp67_ASAP7_75t_L 10 HB2xp67_ASAP7_75t_L 16 HB3xp67_ASAP7_75t_L 22 HB4xp67_ASAP7_75t_L 30
export ECO_HOLD_PINS =
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_L

# FINISH
# Resistance of the grid's layers in kohm/um, from the extraction rules.
export M8_RESISTANCE = 8.4e-3
export M9_RESISTANCE = 8.9e-3
