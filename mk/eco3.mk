#==========================================================
# eco3.mk : release 1.3, metal-only fix on the spares
#==========================================================
# The 1.3 copy is 1.1's patched copy with the 1.3 patches on top. Its
# reference netlist is the copy synthesized with 1.0's script. The stage
# connects spare cells of release 1.2's routed layout and writes its own
# layout in build/eco3/flow.

ECO3_DIR     := build/eco3
ECO3_SRC     := $(ECO3_DIR)/src
ECO3_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_tb.patch) eco/eco3_rtl.patch $(wildcard eco/eco3_tb.patch)

.PHONY: eco3-src eco3-sim eco3-synth

eco3-src: $(ECO3_SRC)/design.json

$(ECO3_SRC)/design.json: $(ECO3_PATCHES) $(ECO1_COPIED)
	@rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	@tar cf - $(filter-out design.json,$(ECO1_COPIED)) | tar xf - -C $(ECO3_SRC)
	@for p in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$p || exit 1; done
	@if find $(ECO3_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco3: a patch did not apply cleanly"; exit 1; fi
	@sed -e 's|"rtl/|"$(ECO3_SRC)/rtl/|' -e 's|"tb/|"$(ECO3_SRC)/tb/|' design.json > $@
	@echo "eco3: $(ECO3_SRC) patched with $(ECO3_PATCHES)"

eco3-sim: eco3-src
	@$(MAKE) --no-print-directory sim SIM_BUILD=$(ECO3_DIR)/tb \
	    SIM_RTL="$(addprefix $(ECO3_SRC)/,$(sort $(wildcard rtl/*.v)))" \
	    SIM_MODELS="$(addprefix $(ECO3_SRC)/,$(sort $(wildcard tb/models/*.v)))" \
	    SIM_BENCH="$(ECO3_SRC)/tb/hte_tb_pkg.sv $(ECO3_SRC)/tb/hte_ref_model.sv $(ECO3_SRC)/tb/hte_tb.sv"

ECO3_SYNTH     := $(ECO3_DIR)/synth
ECO3_RTL_FILES  = $(addprefix $(ECO3_SRC)/,$(sort $(wildcard rtl/*.v)))

eco3-synth: $(ECO3_SYNTH)/1_synth.v

$(ECO3_SYNTH)/synth.digest: flow/synth.tcl $(ECO3_SRC)/design.json FORCE
	$(call digest,flow/synth.tcl $(ECO3_RTL_FILES),$(ECO3_RTL_FILES))

$(ECO3_SYNTH)/1_synth.v: $(ECO3_SYNTH)/synth.digest
	@mkdir -p $(ECO3_SYNTH)
	@echo "eco3: synth"
	@OUT_DIR=$(ECO3_SYNTH) THREADS=$(THREADS) RTL_FILES="$(ECO3_RTL_FILES)" yosys -c flow/synth.tcl \
	    > $(ECO3_SYNTH)/synth.log 2>&1 || { tail -40 $(ECO3_SYNTH)/synth.log; rm -f $@; exit 1; }
	@cat $(ECO3_SYNTH)/synth_cells.rpt

#----------------------------------------------------------
# layout stage
#----------------------------------------------------------

# The fix is written as a correction of the changed registers' old data
# nets (eco/eco3_patch.py), mapped onto free spares near them
# (eco/eco3_map.py), connected in 1.2's routed database, and routed net by
# net with every other wire held.
ECO3_FLOW    := $(ECO3_DIR)/flow
ECO3_PROBE   := $(ECO3_DIR)/probe
ECO3_ENV     := OUT_DIR=$(ECO3_FLOW) TECH_LEF=$(BACKEND_LEF) THREADS=$(THREADS) ECO1_DIR=$(ECO3_FLOW)
ECO3_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,$(wildcard $(ECO1_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
                $(foreach vt,LVT SLVT,$(ECO1_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ECO3_START   := $(ECO2_FLOW)

.PHONY: eco3 eco3-gds

eco3:     $(ECO3_FLOW)/6_final.odb
eco3-gds: $(ECO3_FLOW)/6_final.gds

define eco3_step
	@mkdir -p $(ECO3_FLOW)
	@echo "eco3: $(1)"
	@$(ECO3_ENV) $(2) > $(ECO3_FLOW)/$(1).log 2>&1 || { tail -40 $(ECO3_FLOW)/$(1).log; rm -f $@; exit 1; }
endef

ECO3_PROBE_RTL     = $(addprefix $(ECO3_PROBE)/src/,$(sort $(wildcard rtl/*.v)))
ECO3_PATCH_INPUTS := eco/eco3_patch.py eco/eco1_cones.py $(ECO3_SYNTH)/1_synth.v $(ECO3_PROBE)/1_synth.v \
                     $(ECO3_START)/6_final.v
ECO3_MAP_INPUTS   := eco/eco3_map.py eco/eco2_study.py eco/eco2_study.tcl $(ECO1_COMMON) $(ECO3_FLOW)/patch.tcl \
                     $(ECO3_START)/6_final.odb $(ECO3_START)/6_final.spef
ECO3_CONNECT_INPUTS := eco/eco3_connect.tcl $(ECO1_COMMON) $(ECO3_FLOW)/connect.tcl $(ECO3_START)/6_final.odb

$(ECO3_PROBE)/synth.digest: flow/synth.tcl eco/eco3_probe.patch $(ECO3_SRC)/design.json FORCE
	$(call digest,flow/synth.tcl eco/eco3_probe.patch $(ECO3_RTL_FILES),)
$(ECO3_FLOW)/patch.digest: $(ECO3_PATCH_INPUTS) FORCE
	$(call digest,$(ECO3_PATCH_INPUTS),)
$(ECO3_FLOW)/map.digest: $(ECO3_MAP_INPUTS) FORCE
	$(call digest,$(ECO3_MAP_INPUTS),$(THREADS))
$(ECO3_FLOW)/connect.digest: $(ECO3_CONNECT_INPUTS) FORCE
	$(call digest,$(ECO3_CONNECT_INPUTS),)

# The probe copy names the nets of the correction and is synthesized only
# to find them in the layout.
$(ECO3_PROBE)/1_synth.v: $(ECO3_PROBE)/synth.digest
	@rm -rf $(ECO3_PROBE)/src && mkdir -p $(ECO3_PROBE)
	@cp -r $(ECO3_SRC) $(ECO3_PROBE)/src
	@patch -s -p1 -d $(ECO3_PROBE)/src < eco/eco3_probe.patch
	@echo "eco3: probe synth"
	@OUT_DIR=$(ECO3_PROBE) THREADS=$(THREADS) RTL_FILES="$(ECO3_PROBE_RTL)" yosys -c flow/synth.tcl \
	    > $(ECO3_PROBE)/synth.log 2>&1 || { tail -40 $(ECO3_PROBE)/synth.log; rm -f $@; exit 1; }

$(ECO3_FLOW)/patch.tcl: $(ECO3_FLOW)/patch.digest
	@mkdir -p $(ECO3_FLOW)
	@$(PYTHON_EXE) eco/eco3_patch.py --new $(ECO3_SYNTH)/1_synth.v --probe $(ECO3_PROBE)/1_synth.v \
	    --layout $(ECO3_START)/6_final.v --liberty $(ECO3_LIBERTY) --out $@ > $(ECO3_FLOW)/patch.log 2>&1 \
	    || { cat $(ECO3_FLOW)/patch.log; rm -f $@; exit 1; }
	@head -1 $(ECO3_FLOW)/patch.log

$(ECO3_FLOW)/connect.tcl: $(ECO3_FLOW)/map.digest
	@TECH_LEF=$(BACKEND_LEF) $(PYTHON_EXE) eco/eco3_map.py $(ECO3_FLOW)/patch.tcl $(ECO3_START)/6_final.odb \
	    $(ECO3_START)/6_final.spef $@ --work $(ECO3_DIR)/map --threads $(THREADS) > $(ECO3_FLOW)/map.log 2>&1 \
	    || { tail -30 $(ECO3_FLOW)/map.log; rm -f $@; exit 1; }
	@tail -8 $(ECO3_FLOW)/map.log

$(ECO3_FLOW)/9_1_connect.odb: $(ECO3_FLOW)/connect.digest
	$(call eco3_step,9_1_connect,ECO3_START_ODB=$(ECO3_START)/6_final.odb ECO3_CONNECTIONS=$(ECO3_FLOW)/connect.tcl \
	    $(BACKEND_RUN) eco/eco3_connect.tcl)
	@cat $(ECO3_FLOW)/eco3_summary.rpt
