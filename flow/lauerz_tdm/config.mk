export PLATFORM        = asap7
export DESIGN_NAME     = lauerz_tdm
export DESIGN_NICKNAME = lauerz_tdm

BLOCK_DIR = flow/lauerz_tdm

# synthesis
export VERILOG_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/lauerz_tdm_flow.sdc
export SYNTH_SCRIPT = $(BLOCK_DIR)/synth.tcl
export CORNER = WC

# The first Vt named gives the flops and the clock buffers. SLVT is held
# under 35% of the cells by the checks, not by the mapper.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and ABC's own pass inside synth are slow
# at 1 GHz, so both are left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# clock gates
# Groups of fewer than four flops keep their enable in the data path, where
# it costs less area than a gate.
export CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
export SCAN_ENABLE_PORT     = scan_en

# SRAMs
export SRAM_MASTER           = fakeram7_2048x39
export SRAM_PIN_PATTERN      = *_in*
export SRAM_READ_PIN_PATTERN = rd_out*
export SRAM_ACCESS_LAYER     = M5
export SRAM_BANK0_PATTERN    = *u_symbol_store.g_macro*[012]*.u_ram*
export SRAM_BANK1_PATTERN    = *u_symbol_store.g_macro*[345]*.u_ram*
export SRAM_PRIOR_PATTERN    = *u_prior_store.g_macro*
# The SRAMs lie turned, where the kit's abstract leaves no access point on
# its M4 pins. The flow reads a copy with windows in the M4 obstruction
# (flow/lib/turned_macro_lef.py), which the floorplan stage writes.
export ADDITIONAL_LEFS = $(WORK_HOME)/macros/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# corners for timing repair, slow first
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export START_UTILIZATION = 53
export OUTLINE_ASPECT    = 4
export CORE_MARGIN_UM    = 1.08
export MEMORY_CHANNEL_UM = 14
export LOGIC_BAND_MIN_UM = 40
export MACRO_GAP_MIN_UM  = 14
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
OUTLINE_FILE ?= $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/outline.mk
-include $(OUTLINE_FILE)

export IO_CONSTRAINTS      = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(BLOCK_DIR)/scan.tcl
export TAPCELL_TCL         = $(BLOCK_DIR)/tapcell.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
export PIN_PITCH_UM        = 0.96

# placement
# The pin regions are one pitch longer than their pins, so that pins at this
# distance fill them and stay centred.
export PLACE_PINS_ARGS       = -min_distance $(PIN_PITCH_UM)
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export PRE_IO_PLACEMENT_TCL  = $(BLOCK_DIR)/clock_pin.tcl
export SCAN_CHAINS           = 8
export SCAN_EXCLUDE          = *u_reset_sync.*

# Repair aims under the slew and capacitance limits. In run r5 the routed
# nets to the SRAM write-data flops came out 25% slower than estimated
# (400 ps against the 320 ps limit at SS).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# The detailed placer's improvement pass leaves cells a nanometre off the
# site grid and overlapping here (DPL-0006, DPL-0005), which legalization
# alone does not.
export ENABLE_DPO = 0

# routing layers: signals up to M7, M8 and M9 carry the supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets above the leaves route on M5 to M7, so that the trunk and the
# tree's upper levels run east-west on M6. The floorplan stage stores the
# range in the database (the platform's fastroute.tcl reads it there), so
# the setting sits here, among that stage's inputs, and not in backend.mk.
export MIN_CLK_ROUTING_LAYER = M5

# Settings read from the clock tree on. They are kept apart so that a change
# to them reruns only the stages from the clock tree on.
include $(BLOCK_DIR)/backend.mk
