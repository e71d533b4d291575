export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
NUM_CORES ?= 4
PYTHON ?= python3
OPENROAD ?= openroad

PLATFORM_DIR := $(CURDIR)/build/platform/asap7
PLATFORM_STAMP := $(PLATFORM_DIR)/platform.digest

.DEFAULT_GOAL := bank
.PHONY: platform bank synth-bank bank-floorplan bank-place bank-cts bank-grt bank-route bank-finish \
        bank-from-cts vt-count floorplan-check bank-image signoff-early-bank clean-bank ci-bank FORCE

# PLATFORM
# The script rebuilds only when the kit or the script changed, and leaves the
# digest untouched otherwise, so stages that depend on it do not rerun.
$(PLATFORM_STAMP): FORCE
	$(PYTHON) scripts/make_platform.py --out $(PLATFORM_DIR)

platform: $(PLATFORM_STAMP)

# The platform check on the built platform and on scratch copies under
# build/platform_selftest, with an SLVT cell, an SLVT file and a config.mk
# without the SLVT refusal. The built platform is only read.
.PHONY: platform-selftest
platform-selftest: $(PLATFORM_STAMP)
	scripts/platform_selftest.sh $(PLATFORM_DIR)

# ORFS STAGES
# $(call orfs,DESIGN,TARGETS) runs the flow of flow/DESIGN/config.mk with its
# results under build/DESIGN.
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$(NUM_CORES) $(2)
orfs_results = $(CURDIR)/build/$(1)/results/asap7/$(1)/base

BANK_RESULTS := $(call orfs_results,tmem_bank)
BANK_STAGE ?= place

bank: $(PLATFORM_STAMP)
	$(call orfs,tmem_bank,$(BANK_STAGE))

synth-bank: $(PLATFORM_STAMP)
	$(call orfs,tmem_bank,synth)

bank-floorplan bank-place bank-cts bank-grt bank-route bank-finish: bank-%: $(PLATFORM_STAMP)
	$(call orfs,tmem_bank,$*)

# Every stage from the clock tree on, on the kept placement. The ORFS targets
# would judge the earlier stages by their dependencies and may run them again.
bank-from-cts: $(PLATFORM_STAMP)
	$(call orfs,tmem_bank,do-cts do-route do-finish do-gds)

# TIMING ECO
# $(call eco_clock_pins,LEVEL,SDC,EXTRA_LIBS[,RESULTS]) lists the clock pins of LEVEL's final database whose
# slew at the typical corner exceeds ECO_CLOCK_SLEW_PS (sign-off's 60 ps less a margin), for the
# clock step of flow/common/eco.tcl. $(call eco_check,LEVEL) fails when the ECO's log lacks its
# closing line, since the flow's run target does not pass on the session's exit status.
# $(call eco_route,LEVEL,VARIANT,ORFS_CALL) runs the ECO's detailed route (flow/common/eco_route.tcl)
# by ORFS_CALL, a new session for each attempt, while an attempt ends with FLW-0984 (DRT-1231, its
# nets' wires removed), at most ECO_ROUTE_ATTEMPTS times; each attempt's log is kept with its number.
# It fails unless an attempt ends with the route's closing line (FLW-0978).
# ECO_REROUTE = all routes the whole level again. With touched only the nets the ECO changed are
# routed and every other wire is kept (see eco.tcl for its limit).
ECO_CLOCK_SLEW_PS ?= 55
ECO_CLOCK_BUFFER ?= BUFx4_ASAP7_75t_L
ECO_REROUTE ?= all
BANK_ECO_HOLD_MARGIN ?= 20
typical_libs = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LR]VT_TT_nldm_*.lib*)

eco_clock_pins = @mkdir -p build/$(1)/eco; \
  DATABASE=$(or $(4),$(call orfs_results,$(1)))/6_final.odb SPEF=$(or $(4),$(call orfs_results,$(1)))/6_final.spef SDC=$(2) \
  LIBS="$(typical_libs) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(3)" SLEW_LIMIT_PS=$(ECO_CLOCK_SLEW_PS) \
  PINS=build/$(1)/eco/clock_pins.txt $(OPENROAD) -no_init -exit flow/common/clock_slew_pins.tcl \
  | tee build/$(1)/eco/clock_pins.log; grep -q 'FLW-0975' build/$(1)/eco/clock_pins.log
eco_check = grep -q 'FLW-0983' build/$(1)/logs/asap7/$(1)/$(or $(2),base)/6_0_eco.log
ECO_ROUTE_ATTEMPTS ?= 4
eco_route_log = build/$(1)/logs/asap7/$(1)/$(or $(2),base)/6_0_eco_route
eco_route = for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do rm -f $(call eco_route_log,$(1),$(2)).log; \
  $(3); cp $(call eco_route_log,$(1),$(2)).log $(call eco_route_log,$(1),$(2))_$$attempt.log; \
  if grep -q 'FLW-0978' $(call eco_route_log,$(1),$(2)).log; then break; fi; \
  grep -q 'FLW-0984' $(call eco_route_log,$(1),$(2)).log && [ $$attempt -lt $(ECO_ROUTE_ATTEMPTS) ] || exit 1; done

.PHONY: bank-eco
bank-eco: $(PLATFORM_STAMP)
	$(call eco_clock_pins,tmem_bank,constraints/tmem_bank.sdc,)
	$(call orfs,tmem_bank,run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_HOLD_MARGIN=$(BANK_ECO_HOLD_MARGIN) ECO_REROUTE=$(ECO_REROUTE) ECO_CLOCK_PINS=$(CURDIR)/build/tmem_bank/eco/clock_pins.txt \
	  ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER))
	$(call eco_check,tmem_bank)
	$(call eco_route,tmem_bank,,$(call orfs,tmem_bank,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_route ECO_REROUTE=$(ECO_REROUTE)))
	$(call orfs,tmem_bank,do-6_final.sdc do-6_report do-gds)

clean-bank:
	rm -rf build/tmem_bank

# VT COUNT
# Each level's netlist and GDS of VT_STAGE (final by default); a level whose
# files are missing fails the count. flow/top.mk adds the top level.
VT_LEVELS ?= tmem_bank
VT_STAGE ?= final

vt_netlist = $(if $(filter final,$(VT_STAGE)),$(call orfs_results,$(1))/6_final.v,build/vt/$(1)_$(VT_STAGE).v)
vt_gds = $(if $(filter final,$(VT_STAGE)),$(call orfs_results,$(1))/6_final.gds)

build/vt/%_$(VT_STAGE).v: FORCE
	@mkdir -p build/vt
	DATABASE=$(call orfs_results,$*)/$(VT_STAGE).odb NETLIST=$@ $(OPENROAD) -no_init -exit scripts/write_netlist.tcl

vt-count: $(foreach level,$(VT_LEVELS),$(call vt_netlist,$(level)))
	$(PYTHON) scripts/vt_count.py $(foreach level,$(VT_LEVELS),$(level)=$(call vt_netlist,$(level)) \
	  $(if $(call vt_gds,$(level)),$(level)=$(call vt_gds,$(level))))

# FLOORPLAN AND SCAN CHECK
FLOORPLAN_CHECK_DB ?= $(BANK_RESULTS)/3_place.odb

floorplan-check: $(PLATFORM_STAMP)
	$(OPENROAD) -python -no_init -exit scripts/check_floorplan.py \
	  --database $(FLOORPLAN_CHECK_DB) --config flow/tmem_bank/config.mk

# LAYOUT PICTURE
BANK_IMAGE_DB ?= $(BANK_RESULTS)/3_place.odb

bank-image:
	IMAGE_DB=$(BANK_IMAGE_DB) IMAGE_PNG=runs/tmem_bank_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/tmem_bank/image.tcl

# EARLY SIGN-OFF
signoff-early-bank:
	signoff run signoff/tmem_bank.toml --early $(BANK_RESULTS)/3_place.odb --out build/signoff_early_bank

# CONTINUOUS INTEGRATION
# The bank from a clean build through global placement, then the floorplan
# check and early sign-off on that database. The flow checks stop it on an
# untimed endpoint, an open supply or an illegal macro. It builds under
# build/ci so that the main run's databases stay.
CI_BANK_WORK := $(CURDIR)/build/ci/tmem_bank
CI_BANK_DB := $(CI_BANK_WORK)/results/asap7/tmem_bank/base/3_3_place_gp.odb

ci-bank: $(PLATFORM_STAMP)
	rm -rf $(CI_BANK_WORK) build/ci/bank_early
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tmem_bank/config.mk \
	  WORK_HOME=$(CI_BANK_WORK) NUM_CORES=$(NUM_CORES) 3_3_place_gp
	$(OPENROAD) -python -no_init -exit scripts/check_floorplan.py \
	  --database $(CI_BANK_DB) --config flow/tmem_bank/config.mk
	signoff run signoff/tmem_bank.toml --early $(CI_BANK_DB) --out build/ci/bank_early
	DATABASE=$(CI_BANK_DB) SDC=constraints/tmem_bank.sdc MACROS=fakeregfile_128x64 \
	  LIBS="$(call corner_libs,SS) $(LIB_NLDM)/fakeregfile_128x64.lib" \
	  $(OPENROAD) -no_init -exit scripts/shift_clocks.tcl

FORCE:

ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif

ifneq ($(wildcard flow/top.mk),)
include flow/top.mk
endif
include flow/signoff.mk
include ci.mk
include flow/handoff.mk
include formal/formal.mk
