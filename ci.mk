# CONTINUOUS INTEGRATION
# The test command of the README. Each signoff run has its own output folder.
CI_CORES ?= 8

.PHONY: ci ci-function ci-own ci-top-early

ci: ci-function ci-own ci-bank ci-top-early

ci-function:
	signoff run signoff/tmem.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/ci/tmem_function
	signoff run signoff/tmem_bank.toml --only lock,design,bench -j $(CI_CORES) --out build/ci/bank_function

ci-own: platform-selftest route-times-selftest shift-clocks-selftest
	scripts/reset_x.sh
	scripts/reset_x_selftest.sh

# The router-time summary on a good log, and failing on a line it can't parse and on a log without
# worker lines
.PHONY: route-times-selftest
route-times-selftest:
	python3 scripts/route_worker_times.py tests/cases/route_worker_times/good.log >/dev/null
	! python3 scripts/route_worker_times.py tests/cases/route_worker_times/bad_line.log >/dev/null 2>&1
	! python3 scripts/route_worker_times.py tests/cases/route_worker_times/no_workers.log >/dev/null 2>&1
	@echo "route_worker_times selftest: PASS (good log read, bad line and missing workers fail)"

# The shift-mode clock check fails on a clock gate whose SE is held by case analysis on scan_en, and
# passes once the scan flops' SE pins are held instead
SHIFT_CLOCKS_CASE := NETLIST=tests/cases/shift_clocks/gated.v TOP=gated \
  LIBS=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

.PHONY: shift-clocks-selftest
shift-clocks-selftest: $(PLATFORM_STAMP)
	mkdir -p build/shift_clocks_selftest
	! $(SHIFT_CLOCKS_CASE) SDC=tests/cases/shift_clocks/port.sdc sta -no_init -no_splash -exit scripts/shift_clocks.tcl \
	  >build/shift_clocks_selftest/port.log 2>&1
	grep -q '^shift-clocks: FAIL 2 clock pins without a clock' build/shift_clocks_selftest/port.log
	$(SHIFT_CLOCKS_CASE) SDC=tests/cases/shift_clocks/pins.sdc sta -no_init -no_splash -exit scripts/shift_clocks.tcl \
	  >build/shift_clocks_selftest/pins.log 2>&1
	grep -q '^shift-clocks: PASS' build/shift_clocks_selftest/pins.log
	@echo "shift_clocks selftest: PASS (held scan_en port fails, held scan flop SE pins pass)"

ci-top-early: $(PLATFORM_STAMP) $(BANK_PLACEHOLDER_DIR)/tmem_bank.lef
	rm -rf build/ci/tmem
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tmem/config.mk \
	  WORK_HOME=$(CURDIR)/build/ci/tmem NUM_CORES=$(NUM_CORES) BANK_ABSTRACT=placeholder \
	  BANK_VIEW_DIR=$(BANK_PLACEHOLDER_DIR) synth
	signoff run signoff/tmem.toml --early build/ci/tmem/results/asap7/tmem/base/1_2_yosys.v --out build/ci/tmem_early
