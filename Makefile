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
# Releases 1.1 and 1.2 get the lock, design and bench checks of their
# patched copy (eco1-ci, eco2-ci).
ci: check-rtl eco1-ci eco2-ci check-latency check-xprop place early check-floorplan flow-cases

check-rtl:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci-rtl -j $(THREADS)

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/4_place.odb

#----------------------------------------------------------
# Sign-off from a clean checkout
#----------------------------------------------------------
# The whole flow of release 1.0 to GDS and the hand-off views, then the
# ECO of release 1.1, the spare stage of release 1.2 and their views. The
# sign-off command runs on the three configurations side by side, and then
# the project's own checks of what sign-off does not measure run on every
# layout. The mapping study of the spares (make eco2-study) is a run of its
# own, since it judges a fix and not the layout.
signoff: gds handoff
	$(MAKE) --no-print-directory signoff-run

# The views of every release, each read back by its own check
handoff: eco1-handoff eco2-handoff
check-handoff: eco1-check-handoff eco2-check-handoff

# Three sign-off runs share the cores.
SIGNOFF_JOBS ?= 5

signoff-run:
	@failed=""; mkdir -p build; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff-1.0.log 2>&1 & first=$$!; \
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff-1.1.log 2>&1 & second=$$!; \
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff-1.2.log 2>&1 & third=$$!; \
	wait $$first || failed="$$failed signoff-1.0"; \
	wait $$second || failed="$$failed signoff-1.1"; \
	wait $$third || failed="$$failed signoff-1.2"; \
	cat build/signoff-1.0.log build/signoff-1.1.log build/signoff-1.2.log; \
	for check in check-latency check-xprop own-checks check-clocks report-scan-enable check-selftest backend-cases check-handoff handoff-cases integration-report integration-cases \
	             eco1-check-rtl eco1-own-checks eco1-check-clocks eco1-report-scan-enable eco1-integration-report \
	             eco2-check eco2-own-checks eco2-check-clocks eco2-report-scan-enable eco2-integration-report \
	             eco2-report-spares eco2-cases; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

clean:
	rm -rf build/*
