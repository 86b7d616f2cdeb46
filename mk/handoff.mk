#==========================================================
# handoff.mk : views for chip integration
#==========================================================

HANDOFF_DIR     := build/handoff
ROUTED_IMAGE    := doc/images/routed.png
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_INPUTS  := flow/abstract.tcl flow/handoff_sdc.tcl flow/timing_model.tcl flow/settings.tcl \
                   constraints/func.sdc constraints/shift.sdc scripts/setup_tech.tcl $(TECH_LEF) \
                   $(BACKEND_DIR)/6_final.odb $(BACKEND_DIR)/6_final.spef \
                   $(BACKEND_DIR)/6_final.v $(BACKEND_DIR)/6_final.gds

.PHONY: handoff check-handoff handoff-cases

handoff: $(HANDOFF_DIR)/manifest.txt

$(HANDOFF_DIR)/handoff.digest: $(HANDOFF_INPUTS) FORCE
	$(call digest,$(HANDOFF_INPUTS),)

# The Liberty views are written from the hand-off func SDC, so the SDC
# sessions come first. Each mode and each corner gets a session of its own.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_DIR)/handoff.digest
	@echo "handoff: abstract and picture"
	@$(BACKEND_ENV) HANDOFF_DIR=$(HANDOFF_DIR) ROUTED_IMAGE=$(ROUTED_IMAGE) QT_QPA_PLATFORM=offscreen \
	    $(BACKEND_RUN) flow/abstract.tcl > $(HANDOFF_DIR)/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/abstract.log; exit 1; }
	@for mode in $(HANDOFF_MODES); do \
	    echo "handoff: SDC of $$mode"; \
	    $(BACKEND_ENV) HANDOFF_DIR=$(HANDOFF_DIR) MODE=$$mode \
	        $(BACKEND_RUN) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$$mode.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/sdc_$$mode.log; exit 1; }; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: Liberty at $$corner"; \
	    $(BACKEND_ENV) HANDOFF_DIR=$(HANDOFF_DIR) CORNER=$$corner \
	        $(BACKEND_RUN) flow/timing_model.tcl > $(HANDOFF_DIR)/timing_model_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/timing_model_$$corner.log; exit 1; }; \
	done
	cp $(BACKEND_DIR)/6_final.gds  $(HANDOFF_DIR)/lumajang_hte.gds
	cp $(BACKEND_DIR)/6_final.v    $(HANDOFF_DIR)/lumajang_hte.v
	cp $(BACKEND_DIR)/6_final.spef $(HANDOFF_DIR)/lumajang_hte.spef
	cp $(TECH_LEF)                 $(HANDOFF_DIR)/asap7_tech_7m.lef
	cp scripts/setup_tech.tcl      $(HANDOFF_DIR)/setup_tech.tcl
	cd $(HANDOFF_DIR) && sha256sum lumajang_hte* asap7_tech_7m.lef setup_tech.tcl > manifest.txt
	@cat $@

#----------------------------------------------------------
# checks
#----------------------------------------------------------

HANDOFF_CHECK_ENV := HANDOFF_DIR=$(HANDOFF_DIR) PYTHON_EXE=$(PYTHON_EXE)
HANDOFF_TIMER     := sta -no_init -no_splash -exit

# The views against the layout and the interface, then each hand-off SDC
# read on the hand-off netlist at SS and FF. Every part runs, and the
# target fails if any of them failed.
check-handoff: $(HANDOFF_DIR)/manifest.txt
	@failed=0; \
	$(PYTHON_EXE) scripts/check_handoff.py --handoff $(HANDOFF_DIR) --def $(BACKEND_DIR)/6_final.def || failed=1; \
	for mode in $(HANDOFF_MODES); do \
	    for corner in SS FF; do \
	        log=$(HANDOFF_DIR)/check_sdc_$${mode}_$$corner.log; \
	        $(HANDOFF_CHECK_ENV) MODE=$$mode CORNER=$$corner $(HANDOFF_TIMER) scripts/check_handoff.tcl > $$log 2>&1 \
	            || failed=1; \
	        grep "^check_handoff" $$log || { echo "check_handoff ERROR: no result in $$log"; failed=1; }; \
	    done; \
	done; \
	exit $$failed

# Each case feeds a hand-off check a bad input. It passes only when the
# check fails (exit 1) with the line that the case expects.
handoff-cases: $(HANDOFF_DIR)/manifest.txt
	@mkdir -p $(HANDOFF_DIR)/cases
	@failed=0; \
	for case in tests/cases/handoff_*.sh; do \
	    log=$(HANDOFF_DIR)/cases/$$(basename $$case .sh).log; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    $(HANDOFF_CHECK_ENV) sh $$case > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && [ -n "$$expect" ] && grep -Eq "$$expect" $$log; then \
	        echo "PASS $$case: $$(grep -E "$$expect" $$log | head -1)"; \
	    elif [ $$status -eq 0 ]; then \
	        echo "FAIL $$case: the check passed a bad input"; failed=1; \
	    else \
	        echo "FAIL $$case: not the expected failure, see $$log"; failed=1; \
	    fi; \
	done; \
	exit $$failed
