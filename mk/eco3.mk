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
