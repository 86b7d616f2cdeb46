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
# Releases 1.1, 1.2 and 1.3 get the lock, design and bench checks of their
# patched copy (eco1-ci, eco2-ci, eco3-ci).
ci: check-rtl eco1-ci eco2-ci eco3-ci check-latency check-xprop place early check-floorplan flow-cases

check-rtl:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci-rtl -j $(THREADS)

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/4_place.odb

#----------------------------------------------------------
# Sign-off from a clean checkout
#----------------------------------------------------------
# make signoff builds release 1.0 to GDS and its views, then the ECO of
# 1.1, the spare stage of 1.2 and the fix of 1.3, each with its views.
# Each release is signed off and gets the project's own checks as soon as
# its views exist, while the next release builds. The mapping study of the
# spares (make eco2-study) is a run of its own, since it judges a fix and
# not the layout. make signoff-run does the same on layouts that are
# already built.
RELEASES := 1.0 1.1 1.2 1.3

CONFIG_1.0 := $(CONFIG)
CONFIG_1.1 := $(ECO1_CONFIG)
CONFIG_1.2 := $(ECO2_CONFIG)
CONFIG_1.3 := $(ECO3_CONFIG)

CHECKS_1.0 := check-latency check-xprop own-checks check-clocks report-scan-enable check-selftest backend-cases \
              check-handoff-1.0 handoff-cases integration-report integration-cases
CHECKS_1.1 := eco1-check-rtl eco1-own-checks eco1-check-clocks eco1-report-scan-enable eco1-check-handoff \
              eco1-integration-report
CHECKS_1.2 := eco2-check eco2-own-checks eco2-check-clocks eco2-report-scan-enable eco2-check-handoff \
              eco2-integration-report eco2-report-spares eco2-cases
CHECKS_1.3 := eco3-check-rtl eco3-check eco3-own-checks eco3-check-clocks eco3-report-scan-enable eco3-check-handoff \
              eco3-integration-report eco3-report-spares eco3-cases eco3-sim-old

# A stage runs at THREADS (8) and a sign-off run at SIGNOFF_JOBS, so one
# stage and two sign-off runs fit the 15 cores. PIPELINE_JOBS only bounds
# how many steps make starts at once.
SIGNOFF_JOBS  ?= 3
PIPELINE_JOBS := 6

signoff signoff-run:
	@mkdir -p build && rm -f $(foreach release,$(RELEASES),build/signoff-$(release).log build/signoff-$(release).status build/checks-$(release).status)
	-$(MAKE) --no-print-directory --keep-going --jobs=$(PIPELINE_JOBS) --output-sync=target release-steps
	@failed=""; \
	for release in $(RELEASES); do \
	    if [ -f build/signoff-$$release.log ]; then cat build/signoff-$$release.log; fi; \
	    [ "$$(cat build/signoff-$$release.status 2>/dev/null)" = 0 ] || failed="$$failed signoff-$$release"; \
	    if [ -f build/checks-$$release.status ]; then failed="$$failed $$(cat build/checks-$$release.status)"; \
	    else failed="$$failed checks-$$release"; fi; \
	done; \
	failed=$$(echo $$failed); \
	if [ -n "$$failed" ]; then echo "make signoff failed: $$failed"; exit 1; fi

#----------------------------------------------------------
# release steps of make signoff
#----------------------------------------------------------

.PHONY: release-steps $(RELEASES:%=release-%) $(RELEASES:%=signoff-%) $(RELEASES:%=checks-%) check-handoff-1.0

release-steps: $(RELEASES:%=signoff-%) $(RELEASES:%=checks-%)

# A release is its layout, its views and the patched copy that its
# configuration reads. The views wait for the checks of the release before.
# Both run make again, which hashes every stage below them into a new file
# beside its digest, and two makes that write the same such file at once
# could leave a wrong digest and rebuild a stage.
release-1.0: $(BACKEND_DIR)/6_final.gds $(HANDOFF_DIR)/manifest.txt

release-1.1: $(ECO1_FLOW)/6_final.gds $(ECO1_SRC)/design.json | checks-1.0
	@$(MAKE) --no-print-directory eco1-handoff

release-1.2: $(ECO2_FLOW)/6_final.gds $(ECO1_SRC)/design.json | checks-1.1
	@$(MAKE) --no-print-directory eco2-handoff

release-1.3: $(ECO3_FLOW)/6_final.gds $(ECO3_SRC)/design.json | checks-1.2
	@$(MAKE) --no-print-directory eco3-handoff

$(RELEASES:%=signoff-%): signoff-%: release-%
	$(SIGNOFF) run $(CONFIG_$*) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff-$*.log 2>&1; \
	status=$$?; echo $$status > build/signoff-$*.status; exit $$status

# Every check runs, and the failed ones are listed for make signoff. The
# step itself never fails, so that the next release still gets its views.
# make -n runs this line too, since it calls make, so a dry run writes no
# list.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

$(RELEASES:%=checks-%): checks-%: release-%
	@failed=""; \
	for check in $(CHECKS_$*); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(if $(DRY_RUN),true,echo $$failed > build/checks-$*.status)

# The views of 1.0 alone. make check-handoff reads those of every release.
check-handoff-1.0:
	@$(MAKE) --no-print-directory -f eco/views.make THREADS=$(THREADS) VIEWS_FLOW=$(BACKEND_DIR) check-handoff

# The views of every release, each read back by its own check
handoff: eco1-handoff eco2-handoff eco3-handoff
check-handoff: eco1-check-handoff eco2-check-handoff eco3-check-handoff

clean:
	rm -rf build/*
