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

.PHONY: handoff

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
