# checks of every landing, run by .ci/run
.PHONY: ci ci-function ci-model ci-selftests scan-shift-selftest fourstate-selftest fourstate

SIGNOFF_JOBS ?= 5

ci-model:
	$(PYTHON) -m pytest -q model

# lock, design, bench, coverage and mutants need only the sources
ci-function:
	signoff run signoff/prd.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

fourstate:
	scripts/fourstate.sh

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

ci-selftests: ci-flow-selftest scan-shift-selftest fourstate-selftest kit-update-selftest

# the flow to global placement with its checks, then the early sign-off check
# of the placed database in both modes and the floorplan check
ci: ci-model fourstate ci-selftests
	$(MAKE) ci-function > build/ci-function.log 2>&1 & echo $$! > build/ci-function.pid; \
	$(MAKE) ci-flow && $(MAKE) early && $(MAKE) check-floorplan && $(MAKE) check-floorplan-selftest; flow=$$?; \
	wait $$(cat build/ci-function.pid); function=$$?; \
	cat build/ci-function.log; \
	echo "ci: flow and floorplan checks exit $$flow, function checks exit $$function"; \
	test $$flow -eq 0 -a $$function -eq 0
