#==========================================================
# integration.mk : integration report of the final layout
#==========================================================

INTEGRATION_REPORT  := $(HANDOFF_DIR)/integration.rpt
INTEGRATION_CORNERS := ss tt ff
INTEGRATION_THREADS := 3
INTEGRATION_ENV     := OUT_DIR=$(BACKEND_DIR) TECH_LEF=$(BACKEND_LEF) THREADS=$(INTEGRATION_THREADS)
INTEGRATION_RUN     := openroad -no_init -no_splash -exit scripts/report_integration.tcl

.PHONY: integration-report integration-cases

# The report reads the final layout as it stands and builds nothing, so it
# is run after make handoff. Each corner is read in a session of its own.
integration-report:
	@mkdir -p $(HANDOFF_DIR)
	@echo "integration: layout"
	@$(INTEGRATION_ENV) REPORT_FILE=$(HANDOFF_DIR)/integration_layout.rpt $(INTEGRATION_RUN) \
	    > $(HANDOFF_DIR)/integration_layout.log 2>&1 || { tail -5 $(HANDOFF_DIR)/integration_layout.log; exit 1; }
	@for corner in $(INTEGRATION_CORNERS); do \
	    echo "integration: clocks at $$corner"; \
	    $(INTEGRATION_ENV) REPORT_CORNER=$$corner REPORT_FILE=$(HANDOFF_DIR)/integration_$$corner.rpt $(INTEGRATION_RUN) \
	        > $(HANDOFF_DIR)/integration_$$corner.log 2>&1 || { tail -5 $(HANDOFF_DIR)/integration_$$corner.log; exit 1; }; \
	done
	@cat $(HANDOFF_DIR)/integration_layout.rpt $(foreach corner,$(INTEGRATION_CORNERS),$(HANDOFF_DIR)/integration_$(corner).rpt) \
	    > $(INTEGRATION_REPORT)
	@echo "integration: $(INTEGRATION_REPORT)"

# Each case gives the report an input that it cannot read. It passes only
# when the report stops (exit 1) with the line that the case expects.
integration-cases:
	@mkdir -p build/checks/cases
	@failed=0; \
	for case in tests/cases/integration_*.sh; do \
	    log=build/checks/cases/$$(basename $$case .sh).log; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    $(INTEGRATION_ENV) sh $$case > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && [ -n "$$expect" ] && grep -Eq "$$expect" $$log; then \
	        echo "PASS $$case: $$(grep -E "$$expect" $$log | head -1)"; \
	    elif [ $$status -eq 0 ]; then \
	        echo "FAIL $$case: the report ran on an input it cannot read"; failed=1; \
	    else \
	        echo "FAIL $$case: not the expected failure, see $$log"; failed=1; \
	    fi; \
	done; \
	exit $$failed
