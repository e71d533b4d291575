# TOP LEVEL
# BANK_ABSTRACT = placeholder runs the top on a stand-in bank abstract at the planned outline.
# TOP_VARIANT names the flow variant, a results folder of its own beside base (an ECO on a copy).
TOP_VARIANT ?= base
TOP_RESULTS := $(CURDIR)/build/tmem/results/asap7/tmem/$(TOP_VARIANT)
TOP_STAGE ?= place
BANK_ABSTRACT ?= views
BANK_VIEW_DIR ?= $(CURDIR)/build/tmem/bank_views
BANK_PLACEHOLDER_DIR := $(CURDIR)/build/tmem/placeholder
top_orfs = $(call orfs,tmem,FLOW_VARIANT=$(TOP_VARIANT) BANK_ABSTRACT=$(BANK_ABSTRACT) \
  BANK_VIEW_DIR=$(if $(filter placeholder,$(BANK_ABSTRACT)),$(BANK_PLACEHOLDER_DIR),$(BANK_VIEW_DIR)) $(1))
top_abstract = $(if $(filter placeholder,$(BANK_ABSTRACT)),$(BANK_PLACEHOLDER_DIR)/tmem_bank.lef,$(BANK_VIEW_DIR)/tmem_bank.lef)

VT_LEVELS += tmem

.PHONY: top-eco top-variant top synth-top top-floorplan top-place top-place-repair top-grt top-cts top-route top-finish \
        top-route-check top-timing bank-views bank-placeholder top-image top-plan-image signoff-early-top clean-top

top: $(PLATFORM_STAMP) $(top_abstract)
	$(call top_orfs,$(TOP_STAGE))

synth-top: $(PLATFORM_STAMP) $(top_abstract)
	$(call top_orfs,synth)

top-floorplan top-place top-grt top-cts top-route top-finish: top-%: $(PLATFORM_STAMP) $(top_abstract)
	$(call top_orfs,$*)

# Setup repair on the placement, which the flow leaves to the tree: an estimate of what placement allows
top-place-repair: $(PLATFORM_STAMP) $(top_abstract)
	$(call top_orfs,place_repair_timing)

# Global route of the placement, for congestion in the strips before the outline is frozen
top-route-check:
	@mkdir -p build/tmem/checks
	CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_REPORT=build/tmem/checks/congestion.rpt \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/tmem/route_check.tcl | tee build/tmem/checks/route_check.log

clean-top:
	rm -rf build/tmem/results build/tmem/logs build/tmem/objects build/tmem/reports

# BANK VIEWS
# Written as the hand-off views are (scripts/handoff_views.tcl): one openroad session per corner, so
# every view keeps its own corner's clock-to-output, no port driving cell in the arcs, and the input
# checks measured again with the derates on, which write_timing_model leaves out (8 to 12 ps of
# setup and 22 ps of hold at the bank inputs on run r11). All sessions read one copy of the bank's
# database, taken first, so a bank run in progress can't mix them.
BANK_VIEW_DB ?= $(call orfs_results,tmem_bank)/6_final.odb
BANK_VIEW_SPEF ?= $(call orfs_results,tmem_bank)/6_final.spef
BANK_VIEW_CORNERS ?= slow typical fast
bank_view_session = HANDOFF_LEVEL=tmem_bank HANDOFF_OUT=$(BANK_VIEW_DIR) HANDOFF_DB=$(BANK_VIEW_DIR)/tmem_bank_source.odb \
  HANDOFF_SPEF=$(BANK_VIEW_DIR)/tmem_bank_source.spef HANDOFF_SDC=constraints/tmem_bank.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/handoff_views.tcl

$(BANK_VIEW_DIR)/tmem_bank.lef: $(wildcard $(BANK_VIEW_DB)) scripts/handoff_views.tcl constraints/tmem_bank.sdc
	@mkdir -p $(BANK_VIEW_DIR)
	cp $(BANK_VIEW_DB) $(BANK_VIEW_DIR)/tmem_bank_source.odb
	cp $(BANK_VIEW_SPEF) $(BANK_VIEW_DIR)/tmem_bank_source.spef
	$(foreach corner,$(BANK_VIEW_CORNERS),HANDOFF_TASK=liberty HANDOFF_CORNER=$(corner) $(bank_view_session) && ) true
	HANDOFF_TASK=physical $(bank_view_session)

bank-views: $(BANK_VIEW_DIR)/tmem_bank.lef

$(BANK_PLACEHOLDER_DIR)/tmem_bank.lef: flow/tmem/bank_placeholder.tcl
	tclsh flow/tmem/bank_placeholder.tcl $(BANK_PLACEHOLDER_DIR)

bank-placeholder: $(BANK_PLACEHOLDER_DIR)/tmem_bank.lef

# TIMING OF A STAGE
# One corner a session, in the named sign-off mode, with the crossings into and out of the banks
TOP_TIMING_DB ?= $(TOP_RESULTS)/3_place.odb
TOP_TIMING_CORNER ?= slow
TOP_TIMING_MODE ?= func

top-timing: $(PLATFORM_STAMP)
	SIGNOFF_MODE=$(TOP_TIMING_MODE) CORNER_NAME=$(TOP_TIMING_CORNER) DATABASE=$(TOP_TIMING_DB) \
	  SDC=constraints/tmem.sdc EXTRA_LIBS=$(BANK_VIEW_DIR)/tmem_bank_$(TOP_TIMING_CORNER).lib \
	  PARASITICS=placement PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/tmem/crossings.tcl

# LAYOUT PICTURE
TOP_IMAGE_DB ?= $(TOP_RESULTS)/3_place.odb

top-image: $(PLATFORM_STAMP)
	IMAGE_DB=$(TOP_IMAGE_DB) IMAGE_PNG=runs/tmem_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/tmem/image.tcl

# FLOORPLAN PICTURE
# Banks, fences, regions and pin groups of a top database, drawn without cells or wires. Labels need
# a GUI session.
TOP_PLAN_DB ?= $(TOP_RESULTS)/6_final.odb
TOP_PLAN_PNG ?= runs/tmem_plan.png

top-plan-image: $(PLATFORM_STAMP)
	IMAGE_DB=$(TOP_PLAN_DB) IMAGE_PNG=$(TOP_PLAN_PNG) TMEM_BANK_LEF=$(BANK_VIEW_DIR)/tmem_bank.lef QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -exit -threads 2 flow/tmem/plan_image.tcl

# EARLY SIGN-OFF
TOP_EARLY_INPUT ?= $(TOP_RESULTS)/3_place.odb

signoff-early-top:
	signoff run signoff/tmem.toml --early $(TOP_EARLY_INPUT) --out build/tmem/signoff_early

# TIMING ECO
# The last misses after extraction, repaired on the filled database (flow/common/eco.tcl), then the
# flow's report and GDS steps again from the new 6_1_fill.odb. Clock leaves over the slew limit at
# the typical corner, where sign-off holds clock slew, are split: their far registers move to a
# second buffer of the leaf's kind, driven from the leaf buffer's own input net, so that they keep
# the tree's depth (ECO_CLOCK_SPLIT; the bank's ECO buffers the far registers from the leaf net
# instead, which put one more buffer on their path and broke port skew at the top in run t11f).
# Only the nets the ECO changes are routed again (TOP_ECO_REROUTE = touched).
# The hold margin is 10 ps: t11e's hold came out 13 ps under its 5 ps margin at FF, since the
# repair's new nets have no parasitics until the final extraction (EST-0027).
# The setup margin is 10 ps: t13e, repaired with 5 ps, read -2.4 ps at sign-off on an input into a
# clock gate's enable.
# Late registers are brought within the spread that clock_report.tcl holds (CLOCK_SKEW_LIMIT_PS) by
# taking out clock balance buffers ahead of them (eco.tcl, CLOCK SPREAD).
TOP_ECO_HOLD_MARGIN ?= 10
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_SLEW_MARGIN ?= 20
TOP_ECO_REROUTE ?= touched

top-eco: $(PLATFORM_STAMP)
	$(call eco_clock_pins,tmem,constraints/tmem.sdc,$(BANK_VIEW_DIR)/tmem_bank_typical.lib,$(TOP_RESULTS))
	$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
	  ECO_REROUTE=$(TOP_ECO_REROUTE) ECO_CLOCK_PINS=$(CURDIR)/build/tmem/eco/clock_pins.txt ECO_CLOCK_SPLIT=1 \
	  ECO_CLOCK_SPREAD_PS=$(CLOCK_SKEW_LIMIT_PS) ECO_BLOCK_INSERTION_PS=$(call bank_insertion,slow) \
	  ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER))
	$(call eco_check,tmem,$(TOP_VARIANT))
	$(call eco_route,tmem,$(TOP_VARIANT),$(call top_orfs,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_route ECO_REROUTE=$(TOP_ECO_REROUTE)))
	$(call top_orfs,do-6_final.sdc do-6_report do-gds)

# A copy of a run's final results (TOP_VARIANT_FROM, default base) as the variant TOP_VARIANT, for an
# ECO that leaves that run as it is: the filled and final databases, the final SPEF and every file but
# a database.
TOP_VARIANT_FROM ?= base
top-variant:
	test "$(TOP_VARIANT)" != base
	mkdir -p $(TOP_RESULTS)
	cd build/tmem/results/asap7/tmem/$(TOP_VARIANT_FROM) && cp $$(ls | grep -v '\.odb$$\|\.gds$$\|\.def$$') 6_1_fill.odb 6_final.odb $(TOP_RESULTS)/
