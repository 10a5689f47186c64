# kit update of the ECO, written outside the installed kit
PRD_ROOT ?= $(CURDIR)
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_UPDATE := $(PRD_ROOT)/build/kit_update
KIT_SELFTEST := $(KIT_UPDATE)/selftest

.PHONY: kit-update kit-update-selftest

kit-update: $(KIT_UPDATE)/manifest.json

$(KIT_UPDATE)/manifest.json: scripts/kit_update.py flow/layer_rc.tcl
	@mkdir -p $(KIT_UPDATE)
	$(PYTHON) scripts/kit_update.py --out $(KIT_UPDATE) --flow-home $(FLOW_HOME) --pdk-root $(PDK_ROOT) \
	  --klayout-python $(KLAYOUT_PYTHON)

# The bad kit lacks sg13g2_mux2_1 in one Liberty file, sg13g2_dlygate4sd3_1 in
# one layout, its SPICE view and the TopMetal2 tables of one rule file, and has
# a rule row with a word in it and a layer capacitance given by a variable.
kit-update-selftest:
	@rm -rf $(KIT_SELFTEST)
	@mkdir -p $(KIT_SELFTEST)
	@cp -R tests/cases/kit_update_bad $(KIT_SELFTEST)/kit
	$(KLAYOUT_PYTHON) tests/cases/kit_update_bad/make_kit.py $(KIT_SELFTEST)/kit
	@if $(PYTHON) scripts/kit_update.py --out $(KIT_SELFTEST)/out --flow-home $(KIT_SELFTEST)/kit/flow \
	  --pdk-root $(KIT_SELFTEST)/kit/pdk --layer-rc $(KIT_SELFTEST)/kit/layer_rc.tcl --klayout-python $(KLAYOUT_PYTHON) \
	  > $(KIT_SELFTEST)/kit_update.log 2>&1; then \
	  echo "kit_update passed the bad kit"; exit 1; \
	fi
	@for fault in "liberty .*/lib/sg13g2_stdcell_slow_1p08V_125C.lib: withdrawn cell sg13g2_mux2_1 not found" \
	  "gds .*/libs.ref/.*: withdrawn cell sg13g2_dlygate4sd3_1 not found" "spice .*: missing view" \
	  "rules .*/platforms/.*: line [0-9]* can't be parsed" "rules .*/openrcx/.*: layer TopMetal2 (Metal 7) missing" \
	  "layer_rc .*: line [0-9]*: -capacitance can't be parsed"; do \
	  grep "^FAIL $$fault" $(KIT_SELFTEST)/kit_update.log || { echo "no failure for $$fault"; exit 1; }; \
	done
	@test $$(grep -c "^FAIL" $(KIT_SELFTEST)/kit_update.log) -eq 6 || { echo "failures beyond the planted faults"; exit 1; }
	@test $$(grep -c "^[a-z_]* .*: removed .* (6 -> 2 \|^[a-z_]* .*: capacitance scaled" $(KIT_SELFTEST)/kit_update.log) -eq 15 \
	  || { echo "a sound view of the bad kit was not updated"; exit 1; }
	@test ! -e $(KIT_SELFTEST)/out/manifest.json || { echo "kit_update wrote a manifest for the bad kit"; exit 1; }
	@echo "kit_update failed the bad kit on every planted fault"
