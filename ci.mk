# checks of every landing, run by .ci/run
.PHONY: ci ci-function ci-model ci-selftests scan-shift-selftest fourstate-selftest fourstate sram-timing-selftest \
	ingress-reset ingress-reset-selftest shift-mode shift-mode-selftest

SIGNOFF_JOBS ?= 5

ci-model:
	$(PYTHON) -m pytest -q model

# lock, design, bench, coverage and mutants need only the sources
ci-function:
	signoff run signoff/prd.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

fourstate:
	scripts/fourstate.sh

# the release of fe_rst_n taken by the front-end reset synchronizer one fe_clk
# edge after the others (tests/ingress_reset_tb.sv)
ingress-reset:
	scripts/ingress_reset.sh

# the same bench on a copy of the ingress whose enable synchronizer samples
# fe_rst_n itself, as a second synchronizer of the port; it must fail
ingress-reset-selftest:
	@mkdir -p build/ingress_reset/ingress_bad
	@sed 's/\.rst_in_n  (fe_reset_n & core_rst_n)/.rst_in_n  (fe_rst_n \& core_rst_n)/' rtl/prd_ingress.sv \
	  > build/ingress_reset/ingress_bad/prd_ingress.sv
	@! cmp -s rtl/prd_ingress.sv build/ingress_reset/ingress_bad/prd_ingress.sv || { echo "the fault was not planted"; exit 1; }
	@if scripts/ingress_reset.sh build/ingress_reset/ingress_bad/prd_ingress.sv > build/ingress_reset/ingress_bad.log 2>&1; then \
	  echo "ingress_reset passed the second synchronizer"; exit 1; \
	fi
	@grep -q "^FAIL s_axis_tready high .* while fe_reset_n holds the write pointer in reset" build/ingress_reset/ingress_bad.log \
	  && grep -q "^FAIL 0 commits" build/ingress_reset/ingress_bad.log && grep -q "^INGRESS RESET PASS" build/ingress_reset/ingress_bad.log \
	  || { echo "no failure for the planted synchronizer"; cat build/ingress_reset/ingress_bad.log; exit 1; }
	@echo "ingress_reset failed the second synchronizer of fe_rst_n, and passed it with both stages together"

scan-shift-selftest:
	@mkdir -p build/scansim
	@if $(PYTHON) scripts/scan_shift.py tests/cases/scan_bad/netlist.v --work build/scansim/scan_bad \
	  > build/scansim/scan_bad.log 2>&1; then \
	  echo "scan_shift passed the bad netlist"; exit 1; \
	fi
	@for fault in "chain 1 broken" "chain 3 synchronizer" "chain 4 shift" "chain 5 shift" "chain 6 order" \
	  "chain 6 shift" "chain 7 domain" "flop without scan" "scan flops on no chain"; do \
	  grep -q "^FAIL .*$$fault" build/scansim/scan_bad.log || { echo "no failure for $$fault"; exit 1; }; \
	done
	@grep -q "^CHAIN 0 .* wrong 0$$" build/scansim/scan_bad.log && grep -q "^CHAIN 2 .* wrong 0$$" build/scansim/scan_bad.log \
	  || { echo "a sound chain failed"; exit 1; }
	@echo "scan_shift failed the bad netlist on every planted fault"

fourstate-selftest:
	@mkdir -p build/fourstate
	@if scripts/fourstate.sh tests/cases/fourstate_bad/files.f > build/fourstate/fourstate_bad.log 2>&1; then \
	  echo "fourstate passed the bad top"; exit 1; \
	fi
	@grep -q "^FAIL m_axis_tvalid is x" build/fourstate/fourstate_bad.log && grep -q "^FAIL m_axis_tlast is z" build/fourstate/fourstate_bad.log \
	  || { echo "no failure for the planted outputs"; exit 1; }
	@echo "fourstate failed the bad top on both planted outputs"

# the bench's SRAM timing checks on a copy of the accumulator wrapper whose
# macro clock is inverted; the same run passes with the frozen RTL in CI's
# bench group
SRAM_CORES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
sram-timing-selftest:
	@mkdir -p build/sram_timing
	verilator --binary --timing -Wno-fatal -j 4 --top-module prd_tb +define+FUNCTIONAL -Mdir build/sram_timing/obj -o prd_tb \
	  $(SRAM_CORES) tests/models/sg13g2_clock_gates.v $$(cat tests/cases/sram_timing_bad/files.f) tb/prd_tb.sv \
	  > build/sram_timing/build.log 2>&1
	@if build/sram_timing/obj/prd_tb +test=detect > build/sram_timing/run.log 2>&1 && ! grep -q "Error" build/sram_timing/run.log; then \
	  echo "the SRAM timing checks passed the inverted macro clock"; exit 1; \
	fi
	@grep -q "u_a_timing.*A_MEN changed .* inside its hold time" build/sram_timing/run.log \
	  || { echo "no hold error on the accumulator's A_MEN"; tail -5 build/sram_timing/run.log; exit 1; }
	@echo "the SRAM timing checks failed the inverted macro clock"

# a scan test between two checked windows, with the RTL assertions on
# (tests/shift_mode_tb.sv)
shift-mode:
	scripts/shift_mode.sh

# the same run with the selector's assertions left on in shift; it must stop
# on one of them
shift-mode-selftest:
	@mkdir -p build/shift_mode/selector_bad
	@sed 's/if (!scan_en) begin/if (1'"'"'b1) begin/' rtl/prd_selector.sv > build/shift_mode/selector_bad/prd_selector.sv
	@! cmp -s rtl/prd_selector.sv build/shift_mode/selector_bad/prd_selector.sv || { echo "the fault was not planted"; exit 1; }
	@sed 's|^rtl/prd_selector.sv$$|build/shift_mode/selector_bad/prd_selector.sv|' rtl/files.f > build/shift_mode/selector_bad/files.f
	@grep -qx "build/shift_mode/selector_bad/prd_selector.sv" build/shift_mode/selector_bad/files.f || { echo "the planted file is not listed"; exit 1; }
	@if scripts/shift_mode.sh build/shift_mode/selector_bad/files.f > build/shift_mode/selector_bad.log 2>&1; then \
	  echo "shift_mode passed the selector's assertions in shift"; exit 1; \
	fi
	@grep -q "^func before the scan test: report checked.* 0 of 25 beats differ" build/shift_mode/selector_bad.log \
	  && grep -q "prd_selector.sv:[0-9]*: Assertion failed" build/shift_mode/selector_bad.log \
	  || { echo "no failed selector assertion in shift"; tail -5 build/shift_mode/selector_bad.log; exit 1; }
	@echo "shift_mode failed the selector's assertions left on in shift"

ci-selftests: ci-flow-selftest scan-shift-selftest fourstate-selftest kit-update-selftest sram-timing-selftest views-selftest \
	ingress-reset-selftest shift-mode-selftest check-antenna-gds-selftest

# the flow to global placement with its checks, then the early sign-off check
# of the placed database in both modes and the floorplan check
ci: ci-model fourstate ingress-reset shift-mode ci-selftests
	$(MAKE) ci-function > build/ci-function.log 2>&1 & echo $$! > build/ci-function.pid; \
	$(MAKE) ci-flow && $(MAKE) early && $(MAKE) check-floorplan && $(MAKE) check-floorplan-selftest; flow=$$?; \
	wait $$(cat build/ci-function.pid); function=$$?; \
	cat build/ci-function.log; \
	echo "ci: flow and floorplan checks exit $$flow, function checks exit $$function"; \
	test $$flow -eq 0 -a $$function -eq 0
