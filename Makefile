#==========================================================
# Makefile : build, test and sign-off of lumajang_hte
#==========================================================
SHELL   := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG  := signoff/lumajang_hte.toml

.PHONY: all ci check-rtl early signoff clean

all: place

include $(sort $(wildcard mk/*.mk))

#----------------------------------------------------------
# Continuous integration
#----------------------------------------------------------
ci: check-rtl place early check-floorplan flow-cases

check-rtl:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff-ci-rtl

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/4_place.odb

clean:
	rm -rf build/*
