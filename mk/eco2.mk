#==========================================================
# eco2.mk : release 1.2, spare groups in 1.1's layout
#==========================================================
# The function is release 1.1's, so the design, the bench and the
# reference netlist are 1.1's patched copy. The stage places the spare
# groups of the plan (doc/eco2.rst) into build/eco1/flow/6_final.odb and
# writes its own layout in build/eco2/flow.

ECO2_DIR     := build/eco2
ECO2_FLOW    := $(ECO2_DIR)/flow
ECO2_ENV     := OUT_DIR=$(ECO2_FLOW) TECH_LEF=$(BACKEND_LEF) THREADS=$(THREADS) ECO1_DIR=$(ECO2_FLOW)
ECO2_PLAN    := eco/eco2_kit.txt eco/eco2_groups.txt
ECO2_CONFIG  := signoff/lumajang_hte_eco2.toml

# Bounds of the spare plan (doc/eco2.rst, section 4): Manhattan distance
# from any register or gate to the nearest spare of each type
ECO2_BOUND_UM := 28
ECO2_P95_UM   := 18

# The spare flop stands only where a register of an ungated leaf is near,
# and is held to the registers (doc/eco2.rst, section 4).
ECO2_FLOP_BOUND_UM := 36
ECO2_FLOP_P95_UM   := 24

.PHONY: eco2 eco2-gds eco2-check

eco2:     $(ECO2_FLOW)/6_final.odb
eco2-gds: $(ECO2_FLOW)/6_final.gds

define eco2_step
	@mkdir -p $(ECO2_FLOW)
	@echo "eco2: $(1)"
	@$(ECO2_ENV) $(2) > $(ECO2_FLOW)/$(1).log 2>&1 || { tail -40 $(ECO2_FLOW)/$(1).log; rm -f $@; exit 1; }
endef

ECO2_SPARE_INPUTS := eco/eco2_spares.tcl $(ECO2_PLAN) $(ECO1_COMMON) $(ECO1_FLOW)/6_final.odb $(ECO1_FLOW)/6_final.spef
ECO2_ROUTE_INPUTS := eco/eco1_route.tcl $(ECO1_COMMON) $(ECO2_FLOW)/8_1_spares.odb
ECO2_FINAL_INPUTS := eco/eco1_final.tcl $(ECO1_COMMON) $(ECO2_FLOW)/8_2_route.odb $(ECO2_FLOW)/8_2_route.spef

$(ECO2_FLOW)/spares.digest: $(ECO2_SPARE_INPUTS) FORCE
	$(call digest,$(ECO2_SPARE_INPUTS),$(THREADS))
$(ECO2_FLOW)/route.digest: $(ECO2_ROUTE_INPUTS) FORCE
	$(call digest,$(ECO2_ROUTE_INPUTS),$(THREADS))
$(ECO2_FLOW)/final.digest: $(ECO2_FINAL_INPUTS) FORCE
	$(call digest,$(ECO2_FINAL_INPUTS),)
$(ECO2_FLOW)/gds.digest: flow/stream_gds.py $(ECO2_FLOW)/6_final.def FORCE
	$(call digest,flow/stream_gds.py $(ECO2_FLOW)/6_final.def,)

$(ECO2_FLOW)/8_1_spares.odb: $(ECO2_FLOW)/spares.digest
	$(call eco2_step,8_1_spares,ECO2_START_ODB=$(ECO1_FLOW)/6_final.odb ECO2_START_SPEF=$(ECO1_FLOW)/6_final.spef \
	    $(BACKEND_RUN) eco/eco2_spares.tcl)
	@grep -v "^spare   spare_" $(ECO2_FLOW)/eco1_summary.rpt > $(ECO2_FLOW)/eco2_summary.rpt

# The route of the tie nets and the re-connected clock leaves, with 1.1's
# route step and its retry on a pin without an access point
$(ECO2_FLOW)/8_2_route.odb $(ECO2_FLOW)/8_2_route.spef &: $(ECO2_FLOW)/route.digest
	@echo "eco2: 8_2_route"
	@for session in 1 2 3 4; do \
	    resume=$$([ $$session -gt 1 ] && echo 1 || echo 0); \
	    $(ECO2_ENV) ECO1_IN=8_1_spares ECO1_OUT=8_2_route ECO1_RESUME=$$resume $(BACKEND_RUN) eco/eco1_route.tcl \
	        > $(ECO2_FLOW)/8_2_route_$$session.log 2>&1; status=$$?; \
	    [ $$status -eq 3 ] || break; \
	done; \
	if [ $$status -ne 0 ]; then tail -40 $(ECO2_FLOW)/8_2_route_$$session.log; rm -f $@; exit 1; fi

$(ECO2_FLOW)/6_final.odb $(ECO2_FLOW)/6_final.def $(ECO2_FLOW)/6_final.v $(ECO2_FLOW)/6_final.spef &: $(ECO2_FLOW)/final.digest
	$(call eco2_step,6_final,ECO1_IN=8_2_route $(BACKEND_RUN) eco/eco1_final.tcl)
	@cp $(ECO1_FLOW)/scan_chains.txt $(ECO2_FLOW)/scan_chains.txt
	@grep -v "^spare   spare_" $(ECO2_FLOW)/eco1_summary.rpt > $(ECO2_FLOW)/eco2_summary.rpt
	@cat $(ECO2_FLOW)/eco2_summary.rpt

$(ECO2_FLOW)/6_final.gds: $(ECO2_FLOW)/gds.digest
	@echo "eco2: gds"
	@$(PYTHON_EXE) flow/stream_gds.py --def $(ECO2_FLOW)/6_final.def --out $@ \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(abspath $(STREAM_LEFS)) --gds $(STREAM_GDS) > $(ECO2_FLOW)/6_gds.log 2>&1 \
	    || { tail -20 $(ECO2_FLOW)/6_gds.log; rm -f $@; exit 1; }
	@cat $(ECO2_FLOW)/6_gds.log

# Every limit of release 1.0 in both modes at SS, TT and FF
eco2-check: $(ECO2_FLOW)/6_final.odb
	@failed=0; \
	for mode in func shift; do \
	    $(ECO2_ENV) MODE=$$mode $(BACKEND_RUN) eco/eco2_check.tcl > $(ECO2_FLOW)/check_$$mode.log 2>&1; \
	    grep "^eco2_check\|^check_eco2_timing" $(ECO2_FLOW)/check_$$mode.log || echo "check_eco2_timing FAIL: $$mode did not run"; \
	    grep -q "^check_eco2_timing PASS" $(ECO2_FLOW)/check_$$mode.log || failed=1; \
	done; \
	exit $$failed

#----------------------------------------------------------
# spares
#----------------------------------------------------------

.PHONY: eco2-report-spares eco2-study eco2-cases

eco2-report-spares: $(ECO2_FLOW)/6_final.def
	$(PYTHON_EXE) scripts/report_spares.py --def $(ECO2_FLOW)/6_final.def --kit eco/eco2_kit.txt \
	    --groups eco/eco2_groups.txt --bound-um $(ECO2_BOUND_UM) --p95-um $(ECO2_P95_UM) \
	    --flop-bound-um $(ECO2_FLOP_BOUND_UM) --flop-p95-um $(ECO2_FLOP_P95_UM) \
	    --out $(ECO2_DIR)/spares

#----------------------------------------------------------
# views and checks of release 1.2
#----------------------------------------------------------

ECO2_HANDOFF := $(ECO2_DIR)/handoff
ECO2_VIEWS   := $(MAKE) --no-print-directory -f eco/views.make THREADS=$(THREADS) VIEWS_FLOW=$(ECO2_FLOW) \
                HANDOFF_DIR=$(ECO2_HANDOFF) ROUTED_IMAGE=$(ECO2_HANDOFF)/routed.png

.PHONY: eco2-handoff eco2-check-handoff eco2-integration-report eco2-own-checks eco2-check-clocks \
        eco2-report-scan-enable

# The views of 1.1, with the spare map that a chip ECO team needs
eco2-handoff: $(ECO2_FLOW)/6_final.gds
	@$(ECO2_VIEWS) handoff
	@$(PYTHON_EXE) scripts/report_spares.py --def $(ECO2_FLOW)/6_final.def --kit eco/eco2_kit.txt \
	    --groups eco/eco2_groups.txt --bound-um $(ECO2_BOUND_UM) --p95-um $(ECO2_P95_UM) \
	    --flop-bound-um $(ECO2_FLOP_BOUND_UM) --flop-p95-um $(ECO2_FLOP_P95_UM) \
	    --out $(ECO2_DIR)/spares --map $(ECO2_HANDOFF)/lumajang_hte_spares.csv > $(ECO2_DIR)/spare_map.log

eco2-check-handoff: eco2-handoff
	@failed=0; \
	$(ECO2_VIEWS) check-handoff || failed=1; \
	sh scripts/compare_lef_pins.sh $(HANDOFF_DIR)/lumajang_hte.lef $(ECO2_HANDOFF)/lumajang_hte.lef || failed=1; \
	exit $$failed

eco2-integration-report: eco2-handoff
	@cp $(ECO1_SYNTH)/synth_stat.rpt $(ECO2_FLOW)/synth_stat.rpt
	@$(ECO2_VIEWS) integration-report

eco2-own-checks: $(ECO2_FLOW)/6_final.gds
	@$(MAKE) --no-print-directory own-checks CHECK_DIR=$(ECO2_DIR)/checks CHECK_ODB=$(ECO2_FLOW)/6_final.odb \
	    CHECK_GDS=$(ECO2_FLOW)/6_final.gds CHECK_NETLIST=$(ECO2_FLOW)/6_final.v CHECK_REPORT=$(ECO2_FLOW)/scan_chains.txt

ECO2_CLOCK_ENV := $(ECO2_ENV) CHECK_DB=$(ECO2_FLOW)/6_final.odb CHECK_SPEF=$(ECO2_FLOW)/6_final.spef

eco2-check-clocks: $(ECO2_FLOW)/6_final.odb
	$(ECO2_CLOCK_ENV) $(BACKEND_RUN) scripts/check_clock_slew.tcl
	$(ECO2_CLOCK_ENV) $(BACKEND_RUN) scripts/check_clock_balance.tcl

eco2-report-scan-enable: $(ECO2_FLOW)/6_final.odb
	@for corner in ss tt ff; do \
	    $(ECO2_CLOCK_ENV) CORNER=$$corner $(BACKEND_RUN) scripts/report_scan_enable.tcl \
	        > $(ECO2_FLOW)/scan_enable_$$corner.rpt 2>&1 || { tail -5 $(ECO2_FLOW)/scan_enable_$$corner.rpt; exit 1; }; \
	    grep "^report_scan_enable:" $(ECO2_FLOW)/scan_enable_$$corner.rpt; \
	done

# The mapping study of a change of 1.1's size on the spares, twice
eco2-study: $(ECO2_FLOW)/6_final.odb
	TECH_LEF=$(BACKEND_LEF) $(PYTHON_EXE) eco/eco2_study.py $(ECO1_FLOW)/edits.tcl \
	    $(ECO2_FLOW)/6_final.odb $(ECO2_FLOW)/6_final.spef $(ECO2_DIR)/study $(THREADS)

# Bad inputs of the spare report and of the study
eco2-cases: $(ECO2_FLOW)/6_final.def
	@$(MAKE) --no-print-directory check-selftest CHECK_DIR=$(ECO2_DIR)/checks \
	    CHECK_CASES="$(sort $(wildcard tests/cases/report_spares_*.sh tests/cases/eco2_study_*.sh tests/cases/eco2_check_*.sh))"
