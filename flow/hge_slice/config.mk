# hge_slice layout settings

DESIGN_NAME = hge_slice
PLATFORM = asap7
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_USE_VT = LVT RVT SLVT

# libraries, slow corner unless a step names another
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
corner_libs = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
LIB_FILES = $(call corner_libs,SS)
FAST_LIB_FILES = $(call corner_libs,FF)
ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# synthesis
SDC_FILE = constraints/hge_slice/func.sdc
# The router's timer reads a third of sign-off's slew where a small driver feeds these large inverters, so
# repair could build such trees unseen.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFL* DHL* DLL* DFFASR* SDFL* \
  INVx11_* INVx13_* CKINVDC*
# Scan flops are swapped in after the floorplan, so synthesis maps to DFFHQN only.
SYNTH_DONT_USE = $(DONT_USE_CELLS) SDFH*

# floorplan
CORE_UTILIZATION = 54
CORE_ASPECT_RATIO = 2
# Core of the outline frozen with the RTL, 87.48 x 173.07 um die, which the top's outline and pins follow
CORE_SIZE = 85.428 170.91
CORE_MARGIN = 1
PLACE_SITE = asap7sc7p5t
BANK_MACRO = fakeram_256x64
BANK_STRIP = 20
PIN_EDGE = left
IO_PLACER_H = M6
IO_PLACER_V = M5
MACRO_ROWS_HALO_X = 2
MACRO_ROWS_HALO_Y = 2
TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25

# power grid
PDN_M5_WIDTH = 0.12
PDN_M5_PITCH = 5.4
PDN_M5_OFFSET = 0.3
PDN_M6_WIDTH = 0.288
PDN_M6_PITCH = 5.4
PDN_CHANNEL_STRAPS = 1
PDN_BANK_STRAPS = 0
PDN_HALO_STRAPS = 0
PDN_NORTH_VDD = 0

# placement
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
MIN_CLK_ROUTING_LAYER = M4
PLACE_DENSITY = 0.65
PORT_STRIP = 10
PORT_REACH = 15
CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
# Repair setup to 20 ps, since the bank reads must keep +20 ps at SS and vary by about 10 ps between placements
SETUP_SLACK_MARGIN = 20

# scan
SCAN_CHAINS = 16
SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# timing after placement, mbist timed by func, whose case values it shares
SDC_DIR = constraints/hge_slice
TIMING_MODES = func capture shift
HOLD_SLACK_MARGIN = 10

# clock tree
CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L
CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_MAX_SKEW = 30
CTS_MAX_SLEW = 45
# Clock arrival at each bank's macro against the mean of the register clock pins in release 2.0 at SS, in ps, bank
# by bank, and how much later a gated macro may come
BANK_CLOCK_TARGETS = 0 -9.9 1 -9.5 2 -6.5 3 -15.8 4 -1.0 5 -15.6 6 1.9 7 1.7
BANK_CLOCK_LATE = 10

# routing
ROUTING_LAYER_ADJUSTMENT = 0.25
FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeram.*
