# power estimate of one stage
POWER_STAGE ?= 4_cts
POWER_RESULTS ?= $(FLOW_RESULTS)
POWER_OUT ?= $(PRD_ROOT)/build/power/$(POWER_STAGE)
POWER_THREADS ?= 4

.PHONY: power-estimate power-estimate-selftest

# The target never rebuilds a stage and reads the database as it stands, so it
# can run on a flow that is still going or on another build's results.
power-estimate:
	$(PYTHON) scripts/power_estimate.py --stage $(POWER_STAGE) --results $(POWER_RESULTS) --out $(POWER_OUT) \
	  --threads $(POWER_THREADS)

# Run on the folder of an earlier estimate. A SAIF whose scope matches nothing
# must fail the annotation check, and a bench run that does not pass must fail
# the estimate.
POWER_SELFTEST = $(POWER_OUT)/selftest
power-estimate-selftest:
	@mkdir -p $(POWER_SELFTEST)
	@printf '(SAIFILE\n(SAIFVERSION "2.0")\n(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION 8333000)\n (INSTANCE other\n  (NET\n   (core_clk (T0 4166000) (T1 4167000) (TZ 0) (TX 0) (TB 0) (TC 2000))\n  )\n )\n)\n' \
	  > $(POWER_SELFTEST)/nothing.saif
	@if $(PYTHON) scripts/power_estimate.py --stage $(POWER_STAGE) --results $(POWER_RESULTS) --out $(POWER_SELFTEST)/saif \
	  --threads $(POWER_THREADS) --saif $(POWER_SELFTEST)/nothing.saif > $(POWER_SELFTEST)/saif.log 2>&1; then \
	  echo "power-estimate passed a SAIF that annotates nothing"; exit 1; \
	fi
	@grep "^FAIL annotation:" $(POWER_SELFTEST)/saif.log || { echo "no annotation failure"; tail -5 $(POWER_SELFTEST)/saif.log; exit 1; }
	@if $(PYTHON) scripts/power_estimate.py --stage $(POWER_STAGE) --results $(POWER_RESULTS) --out $(POWER_OUT) \
	  --threads $(POWER_THREADS) --test none > $(POWER_SELFTEST)/bench.log 2>&1; then \
	  echo "power-estimate passed a bench run that fails"; exit 1; \
	fi
	@grep "^FAIL bench:" $(POWER_SELFTEST)/bench.log || { echo "no bench failure"; tail -5 $(POWER_SELFTEST)/bench.log; exit 1; }
	@echo "power-estimate failed the empty SAIF and the failing bench run"
