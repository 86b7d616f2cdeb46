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
