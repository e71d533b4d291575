PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT_DIR)/flow/tmem
COMMON_FLOW := $(PROJECT_DIR)/flow/common

export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7
export DESIGN_NAME = tmem
export DESIGN_NICKNAME = tmem
export ASAP7_USE_VT = LVT RVT

# BANK ABSTRACT
# BANK_ABSTRACT = placeholder takes the planned outline and budget arcs until the bank's own views exist.
BANK_ABSTRACT ?= views
ifeq ($(BANK_ABSTRACT),placeholder)
  BANK_VIEW_DIR ?= $(PROJECT_DIR)/build/tmem/placeholder
  BANK_SLOW_LIB = $(BANK_VIEW_DIR)/tmem_bank.lib
  BANK_FAST_LIB = $(BANK_VIEW_DIR)/tmem_bank.lib
else
  BANK_VIEW_DIR ?= $(PROJECT_DIR)/build/tmem/bank_views
  BANK_SLOW_LIB = $(BANK_VIEW_DIR)/tmem_bank_slow.lib
  BANK_FAST_LIB = $(BANK_VIEW_DIR)/tmem_bank_fast.lib
endif
export TMEM_BANK_LEF = $(BANK_VIEW_DIR)/tmem_bank.lef
export ADDITIONAL_LEFS = $(TMEM_BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_SLOW_LIB)

# SYNTHESIS
# The bank is a hardened block: its RTL stays out and its Liberty view stands for it.
TOP_RTL ?= $(addprefix $(PROJECT_DIR)/rtl/, \
  tmem_pkg.sv \
  tmem_clock_gate.sv \
  tmem_reset_pipe.sv \
  tmem_cfg.sv \
  tmem_req_xbar.sv \
  tmem_ret_xbar.sv \
  $(notdir $(wildcard $(PROJECT_DIR)/rtl/tmem_order_*.sv)) \
  tmem.sv)
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/tmem.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH
export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_*

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB)

# FLOORPLAN
# Die and core follow from the bank outline in the LEF, see outline.tcl.
TOP_OUTLINE := $(shell tclsh $(TOP_FLOW)/outline.tcl $(TMEM_BANK_LEF) 2>/dev/null)
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))
export TMEM_FLOW = $(TOP_FLOW)
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/banks.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
# Routability mode measures the congestion over the banks, which no cell can move: in run t9 its 19
# rounds left 38% of the tiles overflowed, took 25 of the 30 minutes of global placement and
# inflated the request fence to 0.77. Global route of that placement had no overflow.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/fence_release.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_CHAIN_LIMIT = 1000
# Chains run through one clock gate's group and one tile of the clustering diameter at a time
export SCAN_ORDER_BY_CLOCK = 1
export SCAN_CLOCK_TILE_UM = 40
# Clock gates whose registers span more than the clustering diameter are split, each part with a
# gate of its own at its centre (clock_gate_split.tcl)
export CLOCK_GATE_SPAN_UM = 40
export CLOCK_GATE_MIN_SINKS = 24
export COMMON_FLOW_DIR = $(COMMON_FLOW)

# CLOCK TREE
# The tree is estimated on M5, as in the bank, and routed from M5 up, so that the routed
# clock agrees with the estimate (run t9 routed it from M4 by the platform's default). The builder's branches are
# balanced afterwards by clock_balance.tcl, the banks' registers counted at
# their pin arrival plus the insertion delay of the bank's slow view (rise).
# Port budgets count from the tree's mean arrival, so timing is repaired in
# POST_CTS_TCL after the SDC is read again.
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl
export MIN_CLK_ROUTING_LAYER = M5
# -no_insertion_delay: the builder put the banks on a tree of their own and delayed the register tree
# by 13 buffers (330 ps at SS) to match their insertion delay (run t10). Without that delay the
# branch balance brings the banks and the rest to one target, 240 ps lower on the t10 placement.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -no_insertion_delay \
  -distance_between_buffers 60 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
# The trunk runs from the west-edge port along the channel between the rows to eight taps
# (clock_trunk.tcl), and the banks' clock pins hang on a trunk net about one bank insertion delay
# ahead of the registers (bank_clock_tap.tcl). Replayed on run t11's placement: balance target
# 726.6 ps with 790 buffers (t11: 764.0 ps, 1,568), spread 36.2 ps at the placement estimate and
# 62.8 ps with the global router's parasitics (t11: 46.7 and 65.2 ps).
export CLOCK_TRUNK = 1
export BANK_CLOCK_TAPS = 1
export CLOCK_LEAF_REACH_UM = 25
export CLOCK_MAX_WIRE_UM = 80
export CLOCK_BALANCE_CELL = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_DRIVER_CELL = BUFx12_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE_PS = 15
BANK_INSERTION_PS := $(shell awk '/max_clock_tree_path/ {found = 1} found && /values/ {gsub(/[^0-9.]/, ""); print; exit}' $(BANK_SLOW_LIB) 2>/dev/null)
export CLOCK_BALANCE_BLOCK_DELAYS = tmem_bank $(BANK_INSERTION_PS)

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 10
# Setup is repaired with a margin: in run t10 the worst path (read slot to bank request data) lost
# 36 ps from global route (-3.4 ps) to sign-off's extraction (-39.5 ps), mostly on long wires of
# the request crossbar's select nets.
export SETUP_SLACK_MARGIN = 20
# Slew and load are repaired with a margin, so that long wires in the strips stay under the limit
# after extraction (run t9: 420 pins over 0.32 ns at SS with no margin; run t10: 111 pins, worst
# 0.437 ns, with 20%, all on the request crossbar's high-fanout select nets and the return
# crossbar's inputs).
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# GLOBAL ROUTE
# Less capacity on M2 and M3 for global routing only (fastroute.tcl). The floorplan keeps the
# platform's uniform adjustment, so that placement sees the same capacities as in run t8.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
# The repair after global route is the top's own step (global_route_repair.tcl), which holds the
# hold buffers it may add to a share of the instances.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_repair.tcl
# The router logs the time of each of its workers, for the time per region (scripts/route_worker_times.py)
export PRE_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/route_worker_times.tcl
export GRT_HOLD_BUFFER_PERCENT = 1.5

# FINISH
# The bank's GDS comes from its own routed run, and its macros are empty cells there.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/tmem_bank/results/asap7/tmem_bank/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
export FILL_CELLS = $(foreach flavour,L R,$(addsuffix $(flavour),$(FILL_CELLS_T)))
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW)/final_timing.tcl

# POWER ABOVE M6
# The platform gives M8 and M9 no resistance, which stops the flow's drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
