PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_FLOW := $(PROJECT_DIR)/flow/tmem_bank
COMMON_FLOW := $(PROJECT_DIR)/flow/common
export BANK_FLOW_DIR = $(BANK_FLOW)
export COMMON_FLOW_DIR = $(COMMON_FLOW)

export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7
export DESIGN_NAME = tmem_bank
export DESIGN_NICKNAME = tmem_bank
export ASAP7_USE_VT = LVT RVT

# SYNTHESIS
BANK_RTL ?= $(addprefix $(PROJECT_DIR)/rtl/, \
  tmem_pkg.sv \
  tmem_clock_gate.sv \
  tmem_sram.sv \
  tmem_fp16_to_fp32.sv \
  tmem_fp32_to_fp16.sv \
  tmem_fp32_to_unorm8.sv \
  tmem_unorm8_to_fp32.sv \
  tmem_field_conv.sv \
  tmem_atomic_alu.sv \
  tmem_bank.sv)
export VERILOG_FILES = $(BANK_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/tmem_bank.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH
export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_*
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Outline from the top's 2:1 rule at 54% utilization, macros in one row
# along the south edge
export DIE_AREA = 0 0 82.89 61.56
export CORE_AREA = 1.08 2.16 81.81 59.4
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 2 1
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export PDN_TCL = $(BANK_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_FLOW)/scan_and_pins.tcl
export SCAN_CHAINS = 4
export SCAN_CHAIN_LIMIT = 1000
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/flow_checks.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/flow_checks.tcl

# CLOCK TREE
# The macros' clock pins leave the clock for the tree builder, which would
# put them on the clock gates' tree, and join the register tree after it.
# Port delays count from the tree's mean arrival, so timing is repaired in
# POST_CTS_TCL after the SDC is read again. SDC_FILE is unset by then.
export LAYER_PARASITICS_FILE = $(BANK_FLOW)/layer_rc.tcl
export PRE_CTS_TCL = $(COMMON_FLOW)/macro_clock_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
# Leaf buffers further than this from a register they drive are moved to their registers (clock_leaves.tcl)
export CLOCK_LEAF_REACH_UM = 25
export FLOW_SDC = $(SDC_FILE)

# TIMING REPAIR
# Hold in the flat top reads 4 to 6 ps worse than in the bank alone, so hold
# is repaired to 20 ps.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# FINISH
# Filler placement needs fill cells of every flavour in the rows, or it
# stops with DPL-0050 (no fillers for RVTN), so both flavours are listed.
export FILL_CELLS = $(foreach flavour,L R,$(addsuffix $(flavour),$(FILL_CELLS_T)))
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW)/final_timing.tcl
