#==========================================================
# Makefile : build, test and sign-off of lumajang_hte
#==========================================================
SHELL   := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff
# --record writes the run's figures to runs/, and --release compares them;
# the command takes only one of the two in a run
SIGNOFF_FLAGS ?=
CONFIG  := signoff/lumajang_hte.toml

.PHONY: all ci check-rtl early signoff signoff-run clean

all: place

include $(sort $(wildcard mk/*.mk))

#----------------------------------------------------------
# Continuous integration
#----------------------------------------------------------
ci: check-rtl sim-lanes2 lanes2-cases check-latency check-xprop place early check-floorplan flow-cases

check-rtl:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci-rtl -j $(THREADS)

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/4_place.odb

#----------------------------------------------------------
# Sign-off from a clean checkout
#----------------------------------------------------------
# make signoff builds the layout to GDS and its views, runs the sign-off
# command (at -j 3) as soon as the views exist, and then the project's own
# checks. Every failed check or step not run is listed at the end with
# exit status 1. make signoff-run does the same on a layout that is built.
SIGNOFF_JOBS  ?= 3
PIPELINE_JOBS := 2

SIGNOFF_CHECKS := check-latency check-xprop own-checks check-clocks report-scan-enable check-selftest backend-cases \
                  check-handoff handoff-cases integration-report integration-cases

.PHONY: release-steps release-layout signoff-layout checks-layout

signoff signoff-run:
	@mkdir -p build && rm -f build/signoff.log build/signoff.status build/checks.status
	-$(MAKE) --no-print-directory --keep-going --jobs=$(PIPELINE_JOBS) --output-sync=target release-steps
	@failed=""; \
	if [ -f build/signoff.log ]; then cat build/signoff.log; fi; \
	[ "$$(cat build/signoff.status 2>/dev/null)" = 0 ] || failed="$$failed signoff"; \
	if [ -f build/checks.status ]; then failed="$$failed $$(cat build/checks.status)"; \
	else failed="$$failed checks"; fi; \
	failed=$$(echo $$failed); \
	if [ -n "$$failed" ]; then echo "make signoff failed: $$failed"; exit 1; fi

release-steps: signoff-layout checks-layout

release-layout: $(BACKEND_DIR)/6_final.gds $(HANDOFF_DIR)/manifest.txt

signoff-layout: release-layout
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff.log 2>&1; \
	status=$$?; echo $$status > build/signoff.status; exit $$status

# Every check runs, and the failed ones are listed for make signoff.
# make -n runs this line too, since it calls make, so a dry run writes no
# list.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

checks-layout: release-layout
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(if $(DRY_RUN),true,echo $$failed > build/checks.status)

clean:
	rm -rf build/*
