#==========================================================
# flow.mk : technology, synthesis, floorplan, grid, placement
#==========================================================

FLOW_DIR  := build/flow
TECH_DIR  := build/tech
TECH_LEF  := $(TECH_DIR)/asap7_tech_7m.lef
KIT_LEF   := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
THREADS   ?= 8

FLOW_ENV  := OUT_DIR=$(FLOW_DIR) TECH_LEF=$(TECH_LEF) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)"
OPENROAD  := openroad -no_init -exit
IMAGE     := doc/images/placed.png

.PHONY: tech synth floorplan pdn place check-floorplan flow-cases FORCE

tech:      $(TECH_LEF)
synth:     $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn:       $(FLOW_DIR)/3_pdn.odb
place:     $(FLOW_DIR)/4_place.odb

#----------------------------------------------------------
# content digests
#----------------------------------------------------------

# A digest file is rewritten only when the content of its inputs changes,
# so a stage reruns on a changed input and never on a timestamp alone.
define digest
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage with its log in the flow folder. A failed stage shows the
# end of its log and leaves no output behind, so the next make reruns it.
define run_stage
	@mkdir -p $(FLOW_DIR)
	@echo "flow: $(1)"
	@$(FLOW_ENV) $(2) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -40 $(FLOW_DIR)/$(1).log; rm -f $@; exit 1; }
endef

SYNTH_INPUTS     := flow/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/settings.tcl $(TECH_LEF) $(FLOW_DIR)/1_synth.v
PDN_INPUTS       := flow/pdn.tcl flow/settings.tcl $(FLOW_DIR)/2_floorplan.odb
PLACE_INPUTS     := flow/place.tcl flow/scan_stitch.tcl flow/settings.tcl constraints/func.sdc $(FLOW_DIR)/3_pdn.odb

$(TECH_DIR)/tech.digest: scripts/setup_tech.tcl FORCE
	$(call digest,scripts/setup_tech.tcl $(KIT_LEF),)
$(FLOW_DIR)/synth.digest: $(SYNTH_INPUTS) FORCE
	$(call digest,$(SYNTH_INPUTS),$(RTL_FILES))
$(FLOW_DIR)/floorplan.digest: $(FLOORPLAN_INPUTS) FORCE
	$(call digest,$(FLOORPLAN_INPUTS),$(THREADS))
$(FLOW_DIR)/pdn.digest: $(PDN_INPUTS) FORCE
	$(call digest,$(PDN_INPUTS),)
$(FLOW_DIR)/place.digest: $(PLACE_INPUTS) FORCE
	$(call digest,$(PLACE_INPUTS),$(THREADS))

FORCE:

#----------------------------------------------------------
# stages
#----------------------------------------------------------

$(TECH_LEF): $(TECH_DIR)/tech.digest
	tclsh scripts/setup_tech.tcl -in $(KIT_LEF) -out $@

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.digest
	$(call run_stage,synth,yosys -c flow/synth.tcl)
	@cp $@ $(FLOW_DIR)/synth.v
	@cat $(FLOW_DIR)/synth_cells.rpt

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.digest
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)
	@grep "^floorplan:" $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.digest
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

# save_image draws without a display through Qt's offscreen platform.
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/place.digest
	$(call run_stage,place,QT_QPA_PLATFORM=offscreen PLACED_IMAGE=$(IMAGE) $(OPENROAD) flow/place.tcl)
	@cat $(FLOW_DIR)/scan_chains.rpt $(FLOW_DIR)/place_summary.rpt

#----------------------------------------------------------
# checks
#----------------------------------------------------------

check-floorplan: $(FLOW_DIR)/4_place.odb
	@$(FLOW_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# Each case feeds a check a bad input and passes only when the check fails
# on it for the expected reason.
flow-cases: $(FLOW_DIR)/4_place.odb
	@failed=0; \
	for case in tests/cases/tech_*.sh tests/cases/floorplan_*.sh; do \
	    log=$(FLOW_DIR)/$$(basename $$case .sh).log; \
	    if $(FLOW_ENV) sh $$case > $$log 2>&1; then \
	        echo "PASS $$case"; \
	    else \
	        echo "FAIL $$case: see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	exit $$failed
