# HAND-OFF VIEWS
# Each level's final database gives GDS, LEF, Liberty at three corners, two netlists, SPEF and the
# SDC of each mode at each corner, under HANDOFF_DIR/LEVEL, and a manifest of them all. Each corner
# has a second Liberty view, LEVEL_CORNER_min.lib, for read_liberty -min (hold on the outputs). The
# database, its SPEF and GDS are copied first, so a flow run in progress can't mix two runs.
HANDOFF_DIR ?= build/handoff
HANDOFF_BANK_DIR ?= $(BANK_RESULTS)
HANDOFF_TOP_DIR ?= $(TOP_RESULTS)
# The top's Liberty view is written with the bank views that the top run was timed with.
HANDOFF_BANK_VIEWS ?= $(BANK_VIEW_DIR)
HANDOFF_RUN ?= unnamed
HANDOFF_BANK_RUN ?= $(HANDOFF_RUN)
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := tmem_bank tmem

handoff_source = $(if $(filter tmem,$(1)),$(HANDOFF_TOP_DIR),$(HANDOFF_BANK_DIR))
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .spef .lef .v _physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_min.lib $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc)))
handoff_session = HANDOFF_LEVEL=$(1) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_DB=$(HANDOFF_DIR)/$(1)/source/6_final.odb \
  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef HANDOFF_SDC=constraints/$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
  HANDOFF_BANK_LIB=$(HANDOFF_BANK_VIEWS)/tmem_bank_$(2).lib \
  $(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS) scripts/handoff_views.tcl

.PHONY: handoff handoff-selftest handoff-boundary handoff-boundary-selftest

handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_DIR) --run tmem=$(HANDOFF_RUN) --run tmem_bank=$(HANDOFF_BANK_RUN) \
	  $(foreach level,$(HANDOFF_LEVELS),--source $(level)=$(call handoff_source,$(level))) \
	  $(foreach view,$^,--view $(view))
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_shift_clocks,$(level),$(corner))$(newline)))

# The written shift SDCs keep every register behind a clock gate clocked and checked
handoff_corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_macro_libs = $(if $(filter tmem,$(1)),$(HANDOFF_BANK_VIEWS)/tmem_bank_$(2).lib,$(LIB_NLDM)/fakeregfile_128x64.lib)
define handoff_shift_clocks
	DATABASE=$(HANDOFF_DIR)/$(1)/source/6_final.odb SDC=$(HANDOFF_DIR)/$(1)/$(1)_shift_$(2).sdc \
	  LIBS="$(call corner_libs,$(call handoff_corner_tag,$(2))) $(call handoff_macro_libs,$(1),$(2))" \
	  MACROS=$(if $(filter tmem,$(1)),tmem_bank,fakeregfile_128x64) REPORT=$(HANDOFF_DIR)/$(1)/shift_clocks_$(2).rpt \
	  $(OPENROAD) -no_init -exit scripts/shift_clocks.tcl >$(HANDOFF_DIR)/$(1)/shift_clocks_$(2).log 2>&1 \
	  || { grep '^shift-clocks:' $(HANDOFF_DIR)/$(1)/shift_clocks_$(2).log; exit 1; }
	grep '^shift-clocks: PASS' $(HANDOFF_DIR)/$(1)/shift_clocks_$(2).log
endef

define handoff_level
# One copy of the level's results, checked before any session reads it
$(HANDOFF_DIR)/$(1)/source/6_final.odb $(HANDOFF_DIR)/$(1)/$(1).spef $(HANDOFF_DIR)/$(1)/$(1).gds &: \
    $(addprefix $(call handoff_source,$(1))/6_final.,odb spef gds)
	@for input in $$^; do test -s $$$$input || { echo "handoff: $(1) input $$$$input is empty"; exit 1; }; done
	@mkdir -p $(HANDOFF_DIR)/$(1)/source
	cp $(call handoff_source,$(1))/6_final.odb $(HANDOFF_DIR)/$(1)/source/6_final.odb
	cp $(call handoff_source,$(1))/6_final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	cp $(call handoff_source,$(1))/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds

$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_physical.v &: \
    $(HANDOFF_DIR)/$(1)/source/6_final.odb scripts/handoff_views.tcl
	HANDOFF_TASK=physical $(call handoff_session,$(1),slow)
endef

# One session for each corner, which writes both Liberty views of that corner. The top's views keep
# the slews that the SDC's drivers give its inputs, the clock among them, and take their input checks
# as measured behind those drivers, both from a session of its own before (scripts/handoff_views.tcl,
# SLEW AT THE INPUTS). The bank's views, which the top's flow reads, are written as before.
handoff_input_slew = $(if $(filter tmem,$(1)),$(HANDOFF_DIR)/$(1)/$(1)_input_slew_$(2).tcl)
handoff_input_checks = $(if $(filter tmem,$(1)),$(HANDOFF_DIR)/$(1)/$(1)_input_checks_$(2).txt)
define handoff_liberty
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(HANDOFF_DIR)/$(1)/$(1)_$(2)_min.lib &: $(HANDOFF_DIR)/$(1)/source/6_final.odb \
    $(HANDOFF_DIR)/$(1)/$(1).spef scripts/handoff_views.tcl constraints/$(1).sdc $(call handoff_input_slew,$(1),$(2))
	HANDOFF_TASK=liberty HANDOFF_MODE=func HANDOFF_CORNER=$(2) HANDOFF_INPUT_SLEW=$(call handoff_input_slew,$(1),$(2)) \
	  HANDOFF_INPUT_CHECKS=$(call handoff_input_checks,$(1),$(2)) $(call handoff_session,$(1),$(2))
endef

define handoff_input_slew_rule
$(HANDOFF_DIR)/tmem/tmem_input_slew_$(1).tcl $(HANDOFF_DIR)/tmem/tmem_input_checks_$(1).txt &: \
    $(HANDOFF_DIR)/tmem/source/6_final.odb $(HANDOFF_DIR)/tmem/tmem.spef scripts/handoff_views.tcl constraints/tmem.sdc
	HANDOFF_TASK=input_slew HANDOFF_MODE=func HANDOFF_CORNER=$(1) HANDOFF_INPUT_SLEW_OUT=$(HANDOFF_DIR)/tmem/tmem_input_slew_$(1).tcl \
	  HANDOFF_INPUT_CHECKS_OUT=$(HANDOFF_DIR)/tmem/tmem_input_checks_$(1).txt $(call handoff_session,tmem,$(1))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_input_slew_rule,$(corner))))

# One session for each mode and corner, because the register that the port budgets count from
# differs by corner
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_DIR)/$(1)/source/6_final.odb $(HANDOFF_DIR)/$(1)/$(1).spef \
    scripts/handoff_views.tcl constraints/$(1).sdc
	HANDOFF_TASK=sdc HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) $(call handoff_session,$(1),$(3))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(level),$(corner)))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# BOUNDARY TIMING OF THE TOP'S VIEW
# The top's Liberty views (-max and -min) in a wrapper against the full layout with the bank views,
# port budgets of func mode, worst slack of each port group at SS and FF (scripts/boundary_check.sh).
BOUNDARY_OUT ?= build/handoff_boundary

handoff-boundary:
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP_DIR=$(HANDOFF_TOP_DIR) HANDOFF_BANK_VIEWS=$(HANDOFF_BANK_VIEWS) \
	  BOUNDARY_OUT=$(BOUNDARY_OUT) BOUNDARY_THREADS=$(HANDOFF_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  scripts/boundary_check.sh

# SELFTESTS
# Each must see its check fail: the hand-off on a missing database and on an empty view, the
# boundary comparison on each wrong pair of slow views in tests/cases/boundary_*.env (against the
# last handoff-boundary), on the port groups that the case names and that the right views pass.
handoff-selftest:
	scripts/handoff_selftest.sh

handoff-boundary-selftest:
	@failed=0; for case in tests/cases/boundary_*.env; do \
	  name=$$(basename $$case .env); \
	  ( set -a; . $$case; set +a; \
	    HANDOFF_DIR=$(HANDOFF_DIR) BOUNDARY_FULL=$(BOUNDARY_OUT) BOUNDARY_OUT=$(BOUNDARY_OUT)_selftest/$$name \
	      BOUNDARY_LIB_slow=$(HANDOFF_DIR)/tmem/$$BOUNDARY_VIEW_SLOW BOUNDARY_MIN_LIB_slow=$(HANDOFF_DIR)/tmem/$$BOUNDARY_MIN_VIEW_SLOW \
	      PLATFORM_DIR=$(PLATFORM_DIR) BOUNDARY_THREADS=$(HANDOFF_THREADS) scripts/boundary_check.sh >/dev/null; status=$$?; \
	    if [ $$status -ne 0 ] && grep -Eq "$$BOUNDARY_EXPECT" $(BOUNDARY_OUT)_selftest/$$name/comparison.txt; then \
	      echo "ok      $$name: $$(grep -E "$$BOUNDARY_EXPECT" $(BOUNDARY_OUT)_selftest/$$name/comparison.txt | head -1)"; \
	    else echo "missed  $$name: the wrong views were not refused on $$BOUNDARY_EXPECT"; exit 1; fi ) || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "HANDOFF BOUNDARY SELFTEST PASS: every wrong pair of views failed where expected"; \
	else echo "HANDOFF BOUNDARY SELFTEST FAIL"; exit 1; fi
