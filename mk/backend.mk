#==========================================================
# backend.mk : clock tree, routing, finishing, ECO and GDS
#==========================================================

# This fragment is read ahead of flow.mk, so it names its own folders.
BACKEND_DIR  := build/flow
BACKEND_LEF  := build/tech/asap7_tech_7m.lef
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3

BACKEND_ENV  := OUT_DIR=$(BACKEND_DIR) TECH_LEF=$(BACKEND_LEF) THREADS=$(THREADS)
BACKEND_RUN  := openroad -no_init -no_splash -exit

.PHONY: cts grt route finish eco gds check-clocks backend-cases report-scan-enable

cts:    $(BACKEND_DIR)/5_1_cts.odb
grt:    $(BACKEND_DIR)/5_2_grt.odb
route:  $(BACKEND_DIR)/5_3_route.odb
finish: $(BACKEND_DIR)/6_1_finish.odb
eco:    $(BACKEND_DIR)/6_final.odb
gds:    $(BACKEND_DIR)/6_final.gds

#----------------------------------------------------------
# content digests
#----------------------------------------------------------

CTS_INPUTS    := flow/cts.tcl flow/settings.tcl constraints/func.sdc $(BACKEND_DIR)/4_place.odb
GRT_INPUTS    := flow/grt.tcl flow/settings.tcl constraints/func.sdc $(BACKEND_DIR)/5_1_cts.odb
ROUTE_INPUTS  := flow/route.tcl flow/settings.tcl $(BACKEND_DIR)/5_2_grt.odb
FINISH_INPUTS := flow/finish.tcl flow/settings.tcl constraints/func.sdc $(BACKEND_DIR)/5_3_route.odb
ECO_INPUTS    := flow/eco.tcl flow/settings.tcl constraints/func.sdc $(BACKEND_DIR)/6_1_finish.odb \
                 $(BACKEND_DIR)/6_1_finish.spef $(ECO_SPEF)
GDS_INPUTS    := flow/stream_gds.py $(BACKEND_DIR)/6_final.def

$(BACKEND_DIR)/cts.digest: $(CTS_INPUTS) FORCE
	$(call digest,$(CTS_INPUTS),$(THREADS))
$(BACKEND_DIR)/grt.digest: $(GRT_INPUTS) FORCE
	$(call digest,$(GRT_INPUTS),$(THREADS))
$(BACKEND_DIR)/route.digest: $(ROUTE_INPUTS) FORCE
	$(call digest,$(ROUTE_INPUTS),$(THREADS))
$(BACKEND_DIR)/finish.digest: $(FINISH_INPUTS) FORCE
	$(call digest,$(FINISH_INPUTS),)
$(BACKEND_DIR)/eco.digest: $(ECO_INPUTS) FORCE
	$(call digest,$(ECO_INPUTS),$(THREADS))
$(BACKEND_DIR)/gds.digest: $(GDS_INPUTS) FORCE
	$(call digest,$(GDS_INPUTS),)

#----------------------------------------------------------
# stages
#----------------------------------------------------------

# Runs a stage with its log beside its database and shows the end of the
# log when the stage fails.
define run_backend
	@mkdir -p $(BACKEND_DIR)
	@echo "backend: $(1)"
	@$(BACKEND_ENV) $(2) > $(BACKEND_DIR)/$(1).log 2>&1 || { tail -40 $(BACKEND_DIR)/$(1).log; exit 1; }
endef

$(BACKEND_DIR)/5_1_cts.odb: $(BACKEND_DIR)/cts.digest
	$(call run_backend,5_1_cts,$(BACKEND_RUN) flow/cts.tcl)
	@grep "^cts:" $(BACKEND_DIR)/5_1_cts.log | tail -4
	@cat $(BACKEND_DIR)/5_1_cts_summary.rpt $(BACKEND_DIR)/5_1_cts_ports.rpt

$(BACKEND_DIR)/5_2_grt.odb: $(BACKEND_DIR)/grt.digest
	$(call run_backend,5_2_grt,$(BACKEND_RUN) flow/grt.tcl)
	@cat $(BACKEND_DIR)/5_2_grt_summary.rpt

$(BACKEND_DIR)/5_3_route.odb: $(BACKEND_DIR)/route.digest
	$(call run_backend,5_3_route,$(BACKEND_RUN) flow/route.tcl)
	@grep "^route:" $(BACKEND_DIR)/5_3_route.log

$(BACKEND_DIR)/6_1_finish.odb $(BACKEND_DIR)/6_1_finish.spef &: $(BACKEND_DIR)/finish.digest
	$(call run_backend,6_1_finish,$(BACKEND_RUN) flow/finish.tcl)
	@cat $(BACKEND_DIR)/6_1_finish_summary.rpt

# A session that stops on a pin without an access point exits with 3 and
# leaves the repaired database for the next one, up to four sessions.
$(BACKEND_DIR)/6_final.odb $(BACKEND_DIR)/6_final.def $(BACKEND_DIR)/6_final.v $(BACKEND_DIR)/6_final.spef &: $(BACKEND_DIR)/eco.digest
	@echo "backend: 6_eco"
	@for session in 1 2 3 4; do \
	    resume=$$([ $$session -gt 1 ] && echo 1 || echo 0); \
	    $(BACKEND_ENV) ECO_SPEF=$(ECO_SPEF) ECO_RESUME=$$resume $(BACKEND_RUN) flow/eco.tcl \
	        > $(BACKEND_DIR)/6_eco_$$session.log 2>&1; status=$$?; \
	    [ $$status -eq 3 ] || break; \
	done; \
	if [ $$status -ne 0 ]; then tail -40 $(BACKEND_DIR)/6_eco_$$session.log; exit 1; fi
	@cat $(BACKEND_DIR)/6_eco_summary.rpt

# Cell layouts come from the kit. The macros have none and stay black
# boxes, as the sign-off decks expect.
STREAM_LEFS := $(BACKEND_LEF) \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
               $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
STREAM_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BACKEND_DIR)/6_final.gds: $(BACKEND_DIR)/gds.digest
	$(call run_backend,6_gds,$(PYTHON_EXE) flow/stream_gds.py \
	    --def $(BACKEND_DIR)/6_final.def --out $@ \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(abspath $(STREAM_LEFS)) --gds $(STREAM_GDS))
	@cat $(BACKEND_DIR)/6_gds.log

#----------------------------------------------------------
# checks
#----------------------------------------------------------

CLOCK_CHECK_ENV := $(BACKEND_ENV) CHECK_DB=$(BACKEND_DIR)/6_final.odb CHECK_SPEF=$(BACKEND_DIR)/6_final.spef

check-clocks: $(BACKEND_DIR)/6_final.odb
	$(CLOCK_CHECK_ENV) $(BACKEND_RUN) scripts/check_clock_slew.tcl
	$(CLOCK_CHECK_ENV) $(BACKEND_RUN) scripts/check_clock_balance.tcl

# scan_en is timed only in shift mode, so its slack and slew are reported
# there at each corner, one session a corner.
report-scan-enable: $(BACKEND_DIR)/6_final.odb
	@for corner in ss tt ff; do \
	    $(CLOCK_CHECK_ENV) CORNER=$$corner $(BACKEND_RUN) scripts/report_scan_enable.tcl \
	        > $(BACKEND_DIR)/scan_enable_$$corner.rpt 2>&1 || { tail -5 $(BACKEND_DIR)/scan_enable_$$corner.rpt; exit 1; }; \
	    grep "^report_scan_enable:" $(BACKEND_DIR)/scan_enable_$$corner.rpt; \
	done

# Each case feeds a clock check a bad input. It passes only when the check
# fails (exit 1) with the line that the case expects, never when the check
# could not run.
backend-cases: $(BACKEND_DIR)/6_final.odb
	@failed=0; \
	for case in tests/cases/clock_*.sh; do \
	    log=$(BACKEND_DIR)/$$(basename $$case .sh).log; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    $(CLOCK_CHECK_ENV) sh $$case > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && [ -n "$$expect" ] && grep -Eq "$$expect" $$log; then \
	        echo "PASS $$case: $$(grep -E "$$expect" $$log | head -1)"; \
	    elif [ $$status -eq 0 ]; then \
	        echo "FAIL $$case: the check passed a bad input"; failed=1; \
	    else \
	        echo "FAIL $$case: not the expected failure, see $$log"; failed=1; \
	    fi; \
	done; \
	exit $$failed
