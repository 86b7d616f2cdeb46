#==========================================================
# sim.mk : Verilator runs of the top-level testbench
#==========================================================
SIM_BUILD   := build/tb
SIM_RTL     := $(sort $(wildcard rtl/*.v))
SIM_MODELS  := $(sort $(wildcard tb/models/*.v))
SIM_BENCH   := tb/hte_tb_pkg.sv tb/hte_ref_model.sv tb/hte_tb.sv
SIM_TESTS   := workload tables classes errors credits reset_core reset_cfg reset_min model framing
SIM_PERIOD  := 0.941
SIM_JOBS    := 4
SIM_PROGRAM := $(SIM_BUILD)/obj/Vhte_tb

# Same Verilator switches as the sign-off bench check
SIM_FLAGS   := --binary --timing --timescale 1ns/1ps --top-module hte_tb \
               -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
               --x-initial unique --x-assign unique \
               --build-jobs $(SIM_JOBS) -CFLAGS -O1

.PHONY: sim sim-build

sim-build: $(SIM_PROGRAM)

$(SIM_PROGRAM): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(SIM_BUILD)
	verilator $(SIM_FLAGS) --Mdir $(SIM_BUILD)/obj $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_BUILD)/build.log 2>&1 \
	  || { tail -30 $(SIM_BUILD)/build.log; exit 1; }

# A run passes only when its last line is BENCH PASS. $(call run_bench,
# program, log folder, plusargs before +period_ns)
define run_bench
@printf '%s\n' $(if $(TEST),$(TEST),$(SIM_TESTS)) | xargs -P $(SIM_JOBS) -I{} sh -c \
  '$(1) +verilator+seed+1 +test={} $(3) +period_ns=$(SIM_PERIOD) > $(2)/{}.log 2>&1; \
   last=$$(grep -v -e "^- " -e "^FIGURE " -e "^ *$$" $(2)/{}.log | tail -1); \
   cpu=$$(sed -n "s/^- Verilator: cpu \([0-9.]*\) s.*/\1/p" $(2)/{}.log); \
   if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(2)/{}.log; \
   then echo "PASS {} ($$cpu s)"; else echo "FAIL {} ($$cpu s): $$(grep -m1 ERROR $(2)/{}.log)"; exit 1; fi'
endef

sim: $(SIM_PROGRAM)
	$(call run_bench,$(SIM_PROGRAM),$(SIM_BUILD),)

#----------------------------------------------------------
# The bench at LANES = 2
#----------------------------------------------------------
# The sign-off bench builds the design as released, at LANES = 4, where no
# sector takes a second lane pass, and it may not override the design's
# parameters. make sim-lanes2 builds the same bench on a copy of the top
# level whose LANES default is 2, made in the build folder, and runs every
# bench run with +lanes=2. A sector with three or four header ends then
# takes two lane passes, and the lane results held from its first pass
# reach the ports. LANES2_BUILD and LANES2_RTL let a bad-input case build
# a changed design beside it.
LANES2_BUILD   ?= build/tb_lanes2
LANES2_RTL     ?= $(SIM_RTL)
LANES2_SOURCE  := $(filter %/lumajang_hte.v,$(LANES2_RTL))
LANES2_UNITS   := $(filter-out %/lumajang_hte.v,$(LANES2_RTL))
LANES2_TOP     := $(LANES2_BUILD)/top/lumajang_hte.v
LANES2_PROGRAM := $(LANES2_BUILD)/obj/Vhte_tb
LANES2_CASES    = $(sort $(wildcard tests/cases/lanes2_*.sh))
# The C++ is compiled without optimisation: the build takes about one
# minute instead of five, and each run still takes under a second.
LANES2_FLAGS   := $(SIM_FLAGS) -CFLAGS -O0

.PHONY: sim-lanes2 lanes2-cases

$(LANES2_TOP): $(LANES2_SOURCE)
	@mkdir -p $(dir $@)
	@sed 's/^  parameter LANES = 4$$/  parameter LANES = 2/' $< > $@
	@[ "$$(diff $< $@ | grep -c '^>')" = 1 ] || \
	  { rm -f $@; echo "sim-lanes2 ERROR: cannot run, 'parameter LANES = 4' is not one line of $<"; exit 2; }

$(LANES2_PROGRAM): $(LANES2_TOP) $(LANES2_UNITS) $(SIM_MODELS) $(SIM_BENCH)
	verilator $(LANES2_FLAGS) --Mdir $(LANES2_BUILD)/obj $(SIM_MODELS) $(LANES2_UNITS) $(LANES2_TOP) $(SIM_BENCH) \
	  > $(LANES2_BUILD)/build.log 2>&1 \
	  || { tail -30 $(LANES2_BUILD)/build.log; echo "sim-lanes2 ERROR: cannot run, the bench does not build"; exit 2; }

sim-lanes2: $(LANES2_PROGRAM)
	$(call run_bench,$(LANES2_PROGRAM),$(LANES2_BUILD),+lanes=2)

# Each case changes the design and passes only when make sim-lanes2 builds
# it and the run that the case names fails with the ERROR line it expects.
lanes2-cases:
	@mkdir -p build/cases
	@failed=0; \
	for case in $(LANES2_CASES); do \
	    log=build/cases/$$(basename $$case .sh).log; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    sh $$case > $$log 2>&1; status=$$?; \
	    line=$$(grep -E "^FAIL [a-z_]+ " $$log | grep -E "$$expect" | head -1); \
	    if grep -Eq "^[a-z0-9_-]+ ERROR: cannot run" $$log; then \
	        echo "FAIL $$case: could not run, see $$log"; failed=1; \
	    elif [ $$status -ne 0 ] && [ -n "$$expect" ] && [ -n "$$line" ]; then \
	        echo "PASS $$case: $$line"; \
	    elif [ $$status -eq 0 ]; then \
	        echo "FAIL $$case: the bench passed a changed design"; failed=1; \
	    else \
	        echo "FAIL $$case: not the expected failure, see $$log"; failed=1; \
	    fi; \
	done; \
	[ -n "$(LANES2_CASES)" ] || { echo "lanes2-cases: no case found"; failed=1; }; \
	exit $$failed
