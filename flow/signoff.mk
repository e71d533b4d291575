# SIGN-OFF
# Every level from a clean build to GDS, then the sign-off command and the project's own checks. A
# failing step does not stop the run, so every check gives its verdict, and the summary lists each
# one with a figure and its wall time. Each group of steps can also be run alone. The builds are
# called by variable, so 'make -n signoff' lists every step without running any.
SIGNOFF_DIR ?= build/signoff
SIGNOFF_LOGS := $(SIGNOFF_DIR)/logs
SIGNOFF_STAMPS := $(SIGNOFF_DIR)/steps
SIGNOFF_SUMMARY := $(SIGNOFF_DIR)/summary.txt

# Steps run side by side under make's job server, which a step's own make would otherwise join.
# -j1 keeps the flow's stages in order within each step.
SIGNOFF_MAKE = $(MAKE) --no-print-directory -j1

BANK_FINAL := $(call orfs_results,tmem_bank)
# The top's levels check reads the bank's run here (report of the bank's [[macro]] entry).
BANK_SIGNOFF_DIR ?= build/signoff_bank
TOP_FINAL := $(call orfs_results,tmem)
LIB_NLDM := $(PLATFORM_DIR)/lib/NLDM

# THREADS
# Steps that run together stay within the machine's 15 cores: the top to global route beside the
# bank's sign-off run (10 + 4), the top's detailed route alone (14, peak 32 GB in top run t9), and
# the top's sign-off run beside the checks and the flat timing (8 + 2 + 2). The bank is built on 4
# threads only, because its layout changes with the thread count.
BANK_CORES := 4
TOP_CORES ?= 10
TOP_ROUTE_CORES ?= 14
BANK_SIGNOFF_CORES ?= 4
TOP_SIGNOFF_CORES ?= 8
CHECK_THREADS ?= 2

# Only a release run writes its figures to runs/signoff.csv
SIGNOFF_RECORD ?= 0
signoff_record = $(if $(filter 1,$(SIGNOFF_RECORD)),--record)

# Standard-cell Liberty of one corner (SS or FF), LVT and RVT, as the flow reads it
corner_libs = $(foreach flavour,LVT RVT,$(addprefix $(LIB_NLDM)/asap7sc7p5t_, \
  AO_$(flavour)_$(1)_nldm_211120.lib.gz INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  OA_$(flavour)_$(1)_nldm_211120.lib.gz SEQ_$(flavour)_$(1)_nldm_220123.lib \
  SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz))

# The bank's insertion delay from its view of one corner (rise), as the top's clock balance counts it
bank_insertion = $$(awk '/max_clock_tree_path/ {found = 1} found && /values/ {gsub(/[^0-9.]/, ""); print; exit}' \
  $(BANK_VIEW_DIR)/tmem_bank_$(1).lib)

# The spread of register arrivals is held to the window that sign-off gives port registers on ASAP7,
# 5% of the functional period.
CLOCK_SKEW_LIMIT_PS ?= 55.6

# $(call signoff_step,NAME,COMMAND,FIGURE) runs COMMAND with its output in the step's log, and adds
# a line to the summary: the name, PASS or FAIL by the exit status (OPEN for a sign-off run that
# ends SIGNOFF OPEN), the lines that the extended regular expression FIGURE finds in the log, and
# the step's start, end and seconds.
signoff_step = @mkdir -p $(SIGNOFF_LOGS); started=$$(date +%s); echo "$$(date '+%F %T') $(1) started"; \
  ( $(2) ) >$(SIGNOFF_LOGS)/$(1).log 2>&1; status=$$?; ended=$$(date +%s); \
  verdict=$$( [ $$status -ne 0 ] && echo FAIL || { grep -q '^SIGNOFF OPEN' $(SIGNOFF_LOGS)/$(1).log && echo OPEN || echo PASS; } ); \
  figure=$$(grep -E -- '$(3)' $(SIGNOFF_LOGS)/$(1).log | tr -s ' ' | awk '{printf "%s%s", (NR > 1 ? "; " : ""), $$0}'); \
  line=$$(printf '%-22s %-5s %s [%s to %s, %d s]' $(1) $$verdict "$${figure:--}" "$$(date -d @$$started +%T)" \
    "$$(date -d @$$ended +%T)" $$((ended - started))); echo "$$line" >>$(SIGNOFF_SUMMARY); echo "$$line"

.PHONY: signoff signoff-start signoff-clean signoff-build signoff-checks signoff-flat signoff-run signoff-steps \
        signoff-summary
.NOTPARALLEL: signoff

signoff: signoff-start signoff-clean signoff-steps signoff-summary

signoff-start:
	@rm -rf $(SIGNOFF_LOGS) $(SIGNOFF_STAMPS)
	@mkdir -p $(SIGNOFF_STAMPS)
	@date +%s >$(SIGNOFF_STAMPS)/start
	@echo "make signoff started $$(date '+%F %T')" >$(SIGNOFF_SUMMARY)

# CLEAN BUILD
signoff-clean:
	$(SIGNOFF_MAKE) clean-bank clean-top
	rm -rf $(BANK_VIEW_DIR) $(BANK_SIGNOFF_DIR) $(SIGNOFF_DIR)/top build/flat_timing build/scan_shift build/reset_x

# LEVELS TO GDS
# The top's finish merges the bank's GDS, so the bank and its views come first. The top runs in two
# steps so that its detailed route gets the threads that the bank's sign-off run has given back.
# The bank's timing ECO runs between its GDS and its views only with BANK_ECO=1
BANK_ECO ?= 0

recipe_platform = $(call signoff_step,platform,$(SIGNOFF_MAKE) platform,^make_platform:)
recipe_bank-gds = $(call signoff_step,bank-gds,$(SIGNOFF_MAKE) bank-finish NUM_CORES=$(BANK_CORES) \
  && test -s $(BANK_FINAL)/6_final.gds,final timing: worst|Error)
recipe_bank-eco = $(if $(filter 1,$(BANK_ECO)),$(call signoff_step,bank-eco,$(SIGNOFF_MAKE) bank-eco NUM_CORES=$(BANK_CORES) \
  && test -s $(BANK_FINAL)/6_final.gds,FLW-097[67]|final timing: worst|Error),@mkdir -p $(SIGNOFF_DIR); \
  printf '%-22s %-5s %s\n' bank-eco SKIP 'not run (BANK_ECO=0)' | tee -a $(SIGNOFF_SUMMARY))
recipe_bank-views = $(call signoff_step,bank-views,$(SIGNOFF_MAKE) bank-views NUM_CORES=$(BANK_CORES),Error)
recipe_top-grt = $(call signoff_step,top-grt,$(SIGNOFF_MAKE) top-grt NUM_CORES=$(TOP_CORES) \
  && test -s $(TOP_FINAL)/5_1_grt.odb,FLW-0009|FLW-0979|Error)
recipe_top-gds = $(call signoff_step,top-gds,$(SIGNOFF_MAKE) top-finish NUM_CORES=$(TOP_ROUTE_CORES) \
  && test -s $(TOP_FINAL)/6_final.gds,final timing: worst|Error)
# The top's timing ECO on its routed database (make top-eco, only the changed nets routed again),
# then its final report and GDS again. TOP_ECO=0 leaves it out.
# Two rounds: the first round's new nets have no parasitics until the next extraction (design review
# T16), and in t14 a slew buffer it put on rst_n drove 28.5 fF and cost 72 ps of setup. The second
# round repairs on the extraction of the first.
TOP_ECO ?= 1
TOP_ECO_ROUNDS ?= 2
recipe_top-eco = $(if $(filter 1,$(TOP_ECO)),$(call signoff_step,top-eco,for round in $$(seq $(TOP_ECO_ROUNDS)); do \
  $(SIGNOFF_MAKE) top-eco NUM_CORES=$(TOP_ROUTE_CORES) || exit 1; done \
  && test -s $(TOP_FINAL)/6_final.gds,FLW-09(68|7[0167])|worst slack|final timing: worst|Error),@mkdir -p $(SIGNOFF_DIR); \
  printf '%-22s %-5s %s\n' top-eco SKIP 'not run (TOP_ECO=0)' | tee -a $(SIGNOFF_SUMMARY))

signoff-build:
	$(recipe_platform)
	$(recipe_bank-gds)
	$(recipe_bank-eco)
	$(recipe_bank-views)
	$(recipe_top-grt)
	$(recipe_top-gds)
	$(recipe_top-eco)

# OWN CHECKS
define recipe_signoff-checks
$(call signoff_step,vt-count,$(SIGNOFF_MAKE) vt-count VT_LEVELS="tmem_bank tmem",netlist +all|FAIL)
$(call signoff_step,floorplan-check,$(SIGNOFF_MAKE) floorplan-check,utilization|check_floorplan: FAIL)
$(call signoff_step,scan-shift-bank,scripts/scan_shift.sh tmem_bank 4 $(BANK_FINAL)/6_final.v,scan flops in the netlist|SCAN-SHIFT FAIL)
$(call signoff_step,scan-shift-top,scripts/scan_shift.sh tmem 40 $(TOP_FINAL)/6_final.v $(BANK_FINAL)/6_final.v,scan flops in the netlist|SCAN-SHIFT FAIL)
$(call signoff_step,reset-x,scripts/reset_x.sh,RESET-X)
$(call signoff_step,reset-x-netlist,OUT=build/reset_x/netlist scripts/reset_x.sh build/cell_models/cells.v \
  tests/scan_shift/physical_cells.v rtl/fakeregfile_128x64.sv $(TOP_FINAL)/6_final.v $(BANK_FINAL)/6_final.v,RESET-X)
$(foreach corner,slow fast,\
  $(call signoff_step,clock-bank-$(corner),DATABASE=$(BANK_FINAL)/6_final.odb SDC=constraints/tmem_bank.sdc \
    SIGNOFF_MODE=func LIBS="$(call corner_libs,$(if $(filter slow,$(corner)),SS,FF)) $(LIB_NLDM)/fakeregfile_128x64.lib" \
    SPEF=$(BANK_FINAL)/6_final.spef MAX_SKEW_PS=$(CLOCK_SKEW_LIMIT_PS) REPORT=$(SIGNOFF_DIR)/clock_bank_$(corner).rpt \
    $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/clock_report.tcl,spread|CLOCK REPORT FAIL)$(newline))
$(foreach corner,slow fast,\
  $(call signoff_step,clock-top-$(corner),DATABASE=$(TOP_FINAL)/6_final.odb SDC=constraints/tmem.sdc \
    SIGNOFF_MODE=func LIBS="$(call corner_libs,$(if $(filter slow,$(corner)),SS,FF)) $(BANK_VIEW_DIR)/tmem_bank_$(corner).lib" \
    SPEF=$(TOP_FINAL)/6_final.spef BLOCK_DELAYS="tmem_bank $(call bank_insertion,$(corner))" \
    MAX_SKEW_PS=$(CLOCK_SKEW_LIMIT_PS) REPORT=$(SIGNOFF_DIR)/clock_top_$(corner).rpt \
    $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/clock_report.tcl,spread|CLOCK REPORT FAIL)$(newline))
$(call signoff_step,shift-clocks-bank,DATABASE=$(BANK_FINAL)/6_final.odb SDC=constraints/tmem_bank.sdc \
  LIBS="$(call corner_libs,SS) $(LIB_NLDM)/fakeregfile_128x64.lib" MACROS=fakeregfile_128x64 \
  REPORT=$(SIGNOFF_DIR)/shift_clocks_bank.rpt $(OPENROAD) -no_init -exit scripts/shift_clocks.tcl,^shift-clocks: (PASS|FAIL))
$(call signoff_step,shift-clocks-top,DATABASE=$(TOP_FINAL)/6_final.odb SDC=constraints/tmem.sdc \
  LIBS="$(call corner_libs,SS) $(BANK_VIEW_DIR)/tmem_bank_slow.lib" MACROS=tmem_bank \
  REPORT=$(SIGNOFF_DIR)/shift_clocks_top.rpt $(OPENROAD) -no_init -exit scripts/shift_clocks.tcl,^shift-clocks: (PASS|FAIL))
$(call signoff_step,outline,$(OPENROAD) -python -no_init -exit scripts/check_outline.py --database $(TOP_FINAL)/6_final.odb \
  --bank-database $(BANK_FINAL)/3_place.odb --config flow/tmem/config.mk,check_outline:)
endef

signoff-checks:
	$(recipe_signoff-checks)

# FLAT TIMING
# One corner and mode a session, each with the bank alone beside it for the comparison.
define recipe_signoff-flat
$(foreach corner,slow fast,$(foreach mode,func shift,\
  $(call signoff_step,flat-$(mode)-$(corner),THREADS=$(CHECK_THREADS) scripts/flat_timing.sh $(corner) $(mode),^(top|inside a bank):)$(newline)))
endef

signoff-flat:
	$(recipe_signoff-flat)

# SIGN-OFF COMMAND
recipe_signoff-bank = $(call signoff_step,signoff-bank,signoff run signoff/tmem_bank.toml --out $(BANK_SIGNOFF_DIR) \
  -j $(BANK_SIGNOFF_CORES) $(signoff_record),^SIGNOFF)
recipe_signoff-top = $(call signoff_step,signoff-top,signoff run signoff/tmem.toml --out $(SIGNOFF_DIR)/top \
  -j $(TOP_SIGNOFF_CORES) $(signoff_record),^SIGNOFF)

signoff-run:
	$(recipe_signoff-bank)
	$(recipe_signoff-top)

# ORDER OF THE STEPS
# Every step ends with its stamp whatever its verdict, so the steps after it still run and give their
# own. The top's detailed route waits for the bank's sign-off run to keep within the threads, and
# the top's sign-off run reads the bank's report. The graph is never more than three steps wide.
SIGNOFF_STEPS := platform bank-gds bank-eco bank-views signoff-bank top-grt top-gds top-eco signoff-checks signoff-flat \
  signoff-top
step = $(addprefix step-,$(1))

.PHONY: $(call step,$(SIGNOFF_STEPS))

$(call step,bank-gds): $(call step,platform)
$(call step,bank-eco): $(call step,bank-gds)
$(call step,bank-views signoff-bank): $(call step,bank-eco)
$(call step,top-grt): $(call step,bank-views)
$(call step,top-gds): $(call step,top-grt signoff-bank)
$(call step,top-eco): $(call step,top-gds)
$(call step,signoff-checks signoff-flat): $(call step,top-eco)
$(call step,signoff-top): $(call step,top-eco signoff-bank)

$(call step,$(SIGNOFF_STEPS)): step-%:
	$(recipe_$*)
	@touch $(SIGNOFF_STAMPS)/$*

signoff-steps:
	-$(MAKE) --no-print-directory --keep-going -j3 $(call step,$(SIGNOFF_STEPS))

# SUMMARY
# A step without its stamp was stopped before it gave its verdict.
signoff-summary:
	@for name in $(SIGNOFF_STEPS); do [ -f $(SIGNOFF_STAMPS)/$$name ] \
	  || printf '%-22s %-5s %s\n' $$name FAIL 'stopped before its verdict' >>$(SIGNOFF_SUMMARY); done
	@started=$$(cat $(SIGNOFF_STAMPS)/start); ended=$$(date +%s); seconds=$$((ended - started)); \
	  echo "make signoff ended $$(date -d @$$ended '+%F %T'), wall time $$((seconds / 3600)) h $$((seconds % 3600 / 60)) min ($$seconds s)" \
	  >>$(SIGNOFF_SUMMARY)
	@cat $(SIGNOFF_SUMMARY)
	@! grep -qE '^[a-z0-9-]+ +(FAIL|OPEN) ' $(SIGNOFF_SUMMARY)

define newline


endef
