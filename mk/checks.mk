#==========================================================
# checks.mk : project checks beyond sign-off
#==========================================================

CHECK_DIR     := build/checks
CHECK_ODB     ?= build/flow/6_final.odb
CHECK_GDS     ?= build/flow/6_final.gds
CHECK_NETLIST ?= build/flow/6_final.v
CHECK_REPORT  ?= build/flow/scan_chains.txt
PYTHON_EXE    ?= python3
OPENROAD      ?= openroad -no_init -exit

CHECK_ENV     := CHECK_DESIGN=$(CHECK_ODB) SCAN_NETLIST=$(CHECK_NETLIST) SCAN_REPORT=$(CHECK_REPORT) \
                 PYTHON_EXE=$(PYTHON_EXE)
LAYOUT_CHECKS := check-scan check-vt check-straps check-gds
CHECK_CASES    = $(sort $(wildcard $(foreach check,latency xprop scan vt straps gds,tests/cases/$(check)_*.sh)))

.PHONY: check-latency check-xprop $(LAYOUT_CHECKS) own-checks check-selftest

#----------------------------------------------------------
# RTL
#----------------------------------------------------------

check-latency:
	sh scripts/check_latency.sh

check-xprop:
	sh scripts/check_xprop.sh

#----------------------------------------------------------
# finished layout
#----------------------------------------------------------

check-scan:
	$(PYTHON_EXE) scripts/check_scan.py --netlist $(CHECK_NETLIST) --report $(CHECK_REPORT) --out $(CHECK_DIR)/scan

check-vt:
	CHECK_DESIGN=$(CHECK_ODB) $(OPENROAD) scripts/check_vt_mix.tcl

check-straps:
	CHECK_DESIGN=$(CHECK_ODB) $(OPENROAD) scripts/check_straps.tcl

check-gds:
	$(PYTHON_EXE) scripts/check_gds_layers.py $(CHECK_GDS)

# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=""; \
	for check in $(LAYOUT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks failed:$$failed"; exit 1; fi

#----------------------------------------------------------
# bad inputs
#----------------------------------------------------------

# A case passes only when its check fails (exit 1) with the FAIL line that
# the case expects, never when the check could not run.
check-selftest:
	@mkdir -p $(CHECK_DIR)/cases
	@failed=0; \
	for case in $(CHECK_CASES); do \
	    log=$(CHECK_DIR)/cases/$$(basename $$case .sh).log; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    $(CHECK_ENV) sh $$case > $$log 2>&1; status=$$?; \
	    line=$$(grep "^check_[a-z0-9_]* FAIL:" $$log | tail -1); \
	    if [ $$status -eq 1 ] && [ -n "$$expect" ] && echo "$$line" | grep -Eq "$$expect"; then \
	        echo "PASS $$case: $$line"; \
	    elif [ $$status -eq 0 ]; then \
	        echo "FAIL $$case: the check passed a bad input"; failed=1; \
	    else \
	        echo "FAIL $$case: not the expected failure, see $$log"; failed=1; \
	    fi; \
	done; \
	exit $$failed
