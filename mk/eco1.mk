#==========================================================
# eco1.mk : release 1.1, the first functional ECO
#==========================================================
# The frozen design (rtl/, tb/, constraints/, flow/) stays as it is and
# still builds release 1.0 in build/flow. The 1.1 change is a set of
# patches under eco/, applied to a copy in build/eco1/src. The copy is
# synthesized with 1.0's script to give the reference netlist of the
# change, and the ECO stage edits 1.0's routed database into build/eco1/flow.

ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_tb.patch)
ECO1_COPIED  := design.json $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/*.sv)) $(sort $(wildcard tb/models/*.v))

.PHONY: eco1-src eco1-sim eco1-synth

eco1-src: $(ECO1_SRC)/design.json

# The copy is made again from scratch whenever a patch or a copied file
# changes. design.json names the copy's files from the project's root.
$(ECO1_SRC)/design.json: $(ECO1_PATCHES) $(ECO1_COPIED)
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@tar cf - $(filter-out design.json,$(ECO1_COPIED)) | tar xf - -C $(ECO1_SRC)
	@for p in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$p || exit 1; done
	@if find $(ECO1_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco1: a patch did not apply cleanly"; exit 1; fi
	@sed -e 's|"rtl/|"$(ECO1_SRC)/rtl/|' -e 's|"tb/|"$(ECO1_SRC)/tb/|' design.json > $@
	@echo "eco1: $(ECO1_SRC) patched with $(ECO1_PATCHES)"

# The bench of the copy, with the runs of make sim.
eco1-sim: eco1-src
	@$(MAKE) --no-print-directory sim SIM_BUILD=$(ECO1_DIR)/tb \
	    SIM_RTL="$(addprefix $(ECO1_SRC)/,$(sort $(wildcard rtl/*.v)))" \
	    SIM_MODELS="$(addprefix $(ECO1_SRC)/,$(sort $(wildcard tb/models/*.v)))" \
	    SIM_BENCH="$(ECO1_SRC)/tb/hte_tb_pkg.sv $(ECO1_SRC)/tb/hte_ref_model.sv $(ECO1_SRC)/tb/hte_tb.sv"

# Reference netlist of the change: the copy synthesized by 1.0's script
# with 1.0's settings.
ECO1_SYNTH     := $(ECO1_DIR)/synth
ECO1_RTL_FILES  = $(addprefix $(ECO1_SRC)/,$(sort $(wildcard rtl/*.v)))

eco1-synth: $(ECO1_SYNTH)/1_synth.v

$(ECO1_SYNTH)/synth.digest: flow/synth.tcl $(ECO1_SRC)/design.json FORCE
	$(call digest,flow/synth.tcl $(ECO1_RTL_FILES),$(ECO1_RTL_FILES))

$(ECO1_SYNTH)/1_synth.v: $(ECO1_SYNTH)/synth.digest
	@mkdir -p $(ECO1_SYNTH)
	@echo "eco1: synth"
	@OUT_DIR=$(ECO1_SYNTH) THREADS=$(THREADS) RTL_FILES="$(ECO1_RTL_FILES)" yosys -c flow/synth.tcl \
	    > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -40 $(ECO1_SYNTH)/synth.log; rm -f $@; exit 1; }
	@cat $(ECO1_SYNTH)/synth_cells.rpt

#----------------------------------------------------------
# layout stage
#----------------------------------------------------------

# The stage edits build/flow/6_final.odb in four steps, each with its own
# database: the edit, a route, a hold round on the extracted route, and a
# second route. The views follow.
ECO1_FLOW     := $(ECO1_DIR)/flow
ECO1_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LIBERTY  := $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
                   OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib,\
                   $(ECO1_LIB_DIR)/asap7sc7p5t_$(group))
ECO1_ENV      := OUT_DIR=$(ECO1_FLOW) TECH_LEF=$(BACKEND_LEF) THREADS=$(THREADS) ECO1_DIR=$(ECO1_FLOW)
ECO1_COMMON   := eco/eco1_common.tcl flow/settings.tcl constraints/func.sdc

# Hold margin at FF of both rounds, on release 1.0's SPEF and on the
# extraction of the first route, and the slack below which the second
# round mends an endpoint (doc/eco1.rst, section 4)
ECO1_HOLD_MARGIN  := 12
ECO1_HOLD_TRIGGER := 10.5

.PHONY: eco1 eco1-gds

eco1:     $(ECO1_FLOW)/6_final.odb
eco1-gds: $(ECO1_FLOW)/6_final.gds

define eco1_step
	@mkdir -p $(ECO1_FLOW)
	@echo "eco1: $(1)"
	@$(ECO1_ENV) $(2) > $(ECO1_FLOW)/$(1).log 2>&1 || { tail -40 $(ECO1_FLOW)/$(1).log; rm -f $@; exit 1; }
endef

# A route that stops on a pin without an access point exits with 3 and
# leaves its database for the next session, up to four sessions.
define eco1_route
	@echo "eco1: $(2)"
	@for session in 1 2 3 4; do \
	    resume=$$([ $$session -gt 1 ] && echo 1 || echo 0); \
	    $(ECO1_ENV) ECO1_IN=$(1) ECO1_OUT=$(2) ECO1_RESUME=$$resume $(BACKEND_RUN) eco/eco1_route.tcl \
	        > $(ECO1_FLOW)/$(2)_$$session.log 2>&1; status=$$?; \
	    [ $$status -eq 3 ] || break; \
	done; \
	if [ $$status -ne 0 ]; then tail -40 $(ECO1_FLOW)/$(2)_$$session.log; rm -f $@; exit 1; fi
endef

ECO1_EDIT_INPUTS  := eco/eco1_cones.py eco/eco1_edit.tcl $(ECO1_COMMON) $(ECO1_SYNTH)/1_synth.v \
                     $(BACKEND_DIR)/1_synth.v $(BACKEND_DIR)/6_final.v $(BACKEND_DIR)/6_final.odb \
                     $(BACKEND_DIR)/6_final.spef $(BACKEND_DIR)/scan_chains.txt
ECO1_ROUTE_INPUTS := eco/eco1_route.tcl $(ECO1_COMMON)
ECO1_HOLD_INPUTS  := eco/eco1_hold.tcl $(ECO1_COMMON)
ECO1_FINAL_INPUTS := eco/eco1_final.tcl $(ECO1_COMMON) $(ECO1_FLOW)/7_4_route.odb $(ECO1_FLOW)/7_4_route.spef

$(ECO1_FLOW)/edit.digest: $(ECO1_EDIT_INPUTS) FORCE
	$(call digest,$(ECO1_EDIT_INPUTS),$(THREADS) $(ECO1_HOLD_MARGIN))
$(ECO1_FLOW)/route1.digest: $(ECO1_ROUTE_INPUTS) $(ECO1_FLOW)/7_1_edit.odb FORCE
	$(call digest,$(ECO1_ROUTE_INPUTS) $(ECO1_FLOW)/7_1_edit.odb,$(THREADS))
$(ECO1_FLOW)/hold.digest: $(ECO1_HOLD_INPUTS) $(ECO1_FLOW)/7_2_route.odb FORCE
	$(call digest,$(ECO1_HOLD_INPUTS) $(ECO1_FLOW)/7_2_route.odb $(ECO1_FLOW)/7_2_route.spef,$(THREADS) $(ECO1_HOLD_MARGIN) $(ECO1_HOLD_TRIGGER))
$(ECO1_FLOW)/route2.digest: $(ECO1_ROUTE_INPUTS) $(ECO1_FLOW)/7_3_hold.odb FORCE
	$(call digest,$(ECO1_ROUTE_INPUTS) $(ECO1_FLOW)/7_3_hold.odb,$(THREADS))
$(ECO1_FLOW)/final.digest: $(ECO1_FINAL_INPUTS) FORCE
	$(call digest,$(ECO1_FINAL_INPUTS),)
$(ECO1_FLOW)/gds.digest: flow/stream_gds.py $(ECO1_FLOW)/6_final.def FORCE
	$(call digest,flow/stream_gds.py $(ECO1_FLOW)/6_final.def,)

$(ECO1_FLOW)/7_1_edit.odb: $(ECO1_FLOW)/edit.digest
	@mkdir -p $(ECO1_FLOW)
	@$(PYTHON_EXE) eco/eco1_cones.py --old $(BACKEND_DIR)/1_synth.v --new $(ECO1_SYNTH)/1_synth.v \
	    --layout $(BACKEND_DIR)/6_final.v --liberty $(ECO1_LIBERTY) --out $(ECO1_FLOW)/edits.tcl
	$(call eco1_step,7_1_edit,ECO1_START_ODB=$(BACKEND_DIR)/6_final.odb ECO1_START_SPEF=$(BACKEND_DIR)/6_final.spef \
	    ECO1_START_DIR=$(BACKEND_DIR) ECO1_EDITS=$(ECO1_FLOW)/edits.tcl ECO1_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) \
	    $(BACKEND_RUN) eco/eco1_edit.tcl)

$(ECO1_FLOW)/7_2_route.odb $(ECO1_FLOW)/7_2_route.spef &: $(ECO1_FLOW)/route1.digest
	$(call eco1_route,7_1_edit,7_2_route)

$(ECO1_FLOW)/7_3_hold.odb: $(ECO1_FLOW)/hold.digest
	$(call eco1_step,7_3_hold,ECO1_IN=7_2_route ECO1_OUT=7_3_hold ECO1_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) ECO1_HOLD_TRIGGER=$(ECO1_HOLD_TRIGGER) \
	    $(BACKEND_RUN) eco/eco1_hold.tcl)

$(ECO1_FLOW)/7_4_route.odb $(ECO1_FLOW)/7_4_route.spef &: $(ECO1_FLOW)/route2.digest
	$(call eco1_route,7_3_hold,7_4_route)

$(ECO1_FLOW)/6_final.odb $(ECO1_FLOW)/6_final.def $(ECO1_FLOW)/6_final.v $(ECO1_FLOW)/6_final.spef &: $(ECO1_FLOW)/final.digest
	$(call eco1_step,6_final,ECO1_IN=7_4_route $(BACKEND_RUN) eco/eco1_final.tcl)
	@cat $(ECO1_FLOW)/eco1_summary.rpt

$(ECO1_FLOW)/6_final.gds: $(ECO1_FLOW)/gds.digest
	@echo "eco1: gds"
	@$(PYTHON_EXE) flow/stream_gds.py --def $(ECO1_FLOW)/6_final.def --out $@ \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(abspath $(STREAM_LEFS)) --gds $(STREAM_GDS) > $(ECO1_FLOW)/6_gds.log 2>&1 \
	    || { tail -20 $(ECO1_FLOW)/6_gds.log; rm -f $@; exit 1; }
	@cat $(ECO1_FLOW)/6_gds.log

#----------------------------------------------------------
# views and checks of release 1.1
#----------------------------------------------------------

ECO1_HANDOFF := $(ECO1_DIR)/handoff
ECO1_VIEWS   := $(MAKE) --no-print-directory -f eco/views.make THREADS=$(THREADS) \
                HANDOFF_DIR=$(ECO1_HANDOFF) ROUTED_IMAGE=$(ECO1_HANDOFF)/routed.png

.PHONY: eco1-handoff eco1-check-handoff eco1-integration-report eco1-own-checks eco1-check-clocks \
        eco1-report-scan-enable eco1-check-rtl

eco1-handoff: $(ECO1_FLOW)/6_final.gds
	@$(ECO1_VIEWS) handoff

# The views of 1.1 are read back, and their LEF pins must equal 1.0's.
eco1-check-handoff: eco1-handoff
	@failed=0; \
	$(ECO1_VIEWS) check-handoff || failed=1; \
	sh scripts/compare_lef_pins.sh $(HANDOFF_DIR)/lumajang_hte.lef $(ECO1_HANDOFF)/lumajang_hte.lef || failed=1; \
	exit $$failed

eco1-integration-report: eco1-handoff
	@cp $(ECO1_SYNTH)/synth_stat.rpt $(ECO1_FLOW)/synth_stat.rpt
	@$(ECO1_VIEWS) integration-report

eco1-own-checks: $(ECO1_FLOW)/6_final.gds
	@$(MAKE) --no-print-directory own-checks CHECK_DIR=$(ECO1_DIR)/checks CHECK_ODB=$(ECO1_FLOW)/6_final.odb \
	    CHECK_GDS=$(ECO1_FLOW)/6_final.gds CHECK_NETLIST=$(ECO1_FLOW)/6_final.v CHECK_REPORT=$(ECO1_FLOW)/scan_chains.txt

ECO1_CLOCK_ENV := $(ECO1_ENV) CHECK_DB=$(ECO1_FLOW)/6_final.odb CHECK_SPEF=$(ECO1_FLOW)/6_final.spef

eco1-check-clocks: $(ECO1_FLOW)/6_final.odb
	$(ECO1_CLOCK_ENV) $(BACKEND_RUN) scripts/check_clock_slew.tcl
	$(ECO1_CLOCK_ENV) $(BACKEND_RUN) scripts/check_clock_balance.tcl

eco1-report-scan-enable: $(ECO1_FLOW)/6_final.odb
	@for corner in ss tt ff; do \
	    $(ECO1_CLOCK_ENV) CORNER=$$corner $(BACKEND_RUN) scripts/report_scan_enable.tcl \
	        > $(ECO1_FLOW)/scan_enable_$$corner.rpt 2>&1 || { tail -5 $(ECO1_FLOW)/scan_enable_$$corner.rpt; exit 1; }; \
	    grep "^report_scan_enable:" $(ECO1_FLOW)/scan_enable_$$corner.rpt; \
	done

# The RTL checks of the patched copy
eco1-check-rtl: eco1-src
	RTL_FILES="$(ECO1_RTL_FILES)" sh scripts/check_latency.sh
	RTL_FILES="$(ECO1_RTL_FILES)" sh scripts/check_xprop.sh

ECO1_CONFIG := signoff/lumajang_hte_eco1.toml
