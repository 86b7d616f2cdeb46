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
ci: check-rtl eco1-ci check-latency check-xprop place early check-floorplan flow-cases

check-rtl:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci-rtl -j $(THREADS)

# Release 1.1 on the patched copy of the RTL and bench
eco1-ci: eco1-src
	$(SIGNOFF) run signoff/lumajang_hte_eco1.toml --only lock,design,bench --out build/signoff-ci-eco1 -j $(THREADS)

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/4_place.odb

#----------------------------------------------------------
# Sign-off from a clean checkout
#----------------------------------------------------------
# The whole flow of release 1.0 to GDS and the hand-off views, then the
# ECO of release 1.1 and its views. The sign-off command runs on both
# configurations side by side, and then the project's own checks of what
# sign-off does not measure run on both layouts.
signoff: gds handoff
	$(MAKE) --no-print-directory signoff-run

# The views of both releases, each read back by its own check
handoff: eco1-handoff
check-handoff: eco1-check-handoff

signoff-run:
	@failed=""; mkdir -p build; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > build/signoff-1.0.log 2>&1 & first=$$!; \
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > build/signoff-1.1.log 2>&1 & second=$$!; \
	wait $$first || failed="$$failed signoff-1.0"; \
	wait $$second || failed="$$failed signoff-1.1"; \
	cat build/signoff-1.0.log build/signoff-1.1.log; \
	for check in check-latency check-xprop own-checks check-clocks report-scan-enable check-selftest backend-cases check-handoff handoff-cases integration-report integration-cases \
	             eco1-check-rtl eco1-own-checks eco1-check-clocks eco1-report-scan-enable eco1-integration-report; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

clean:
	rm -rf build/*
