# DESIGN
export DESIGN_NAME = sablefish
export SORT_DEPTH ?= 64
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
export CORE_UTILIZATION = 53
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
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export SCAN_CHAINS_CLK = 15
export SCAN_EN_FANOUT = 24
export SCAN_EN_BUFFER = BUFx4_ASAP7_75t_L
