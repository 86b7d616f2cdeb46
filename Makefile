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
ci: check-rtl check-latency check-xprop place early check-floorplan flow-cases

check-rtl:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci-rtl -j $(THREADS)

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/4_place.odb

#----------------------------------------------------------
# Sign-off from a clean checkout
#----------------------------------------------------------
# The whole flow to GDS and the hand-off views, the sign-off command at
# every level, then the project's own checks of what sign-off does not
# measure.
signoff: gds handoff
	$(MAKE) --no-print-directory signoff-run

signoff-run:
	@failed=""; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in check-latency check-xprop own-checks check-clocks report-scan-enable check-selftest backend-cases check-handoff handoff-cases integration-report integration-cases; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

clean:
	rm -rf build/*
