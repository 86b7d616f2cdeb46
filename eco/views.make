#==========================================================
# views.make : hand-off views and reports of an ECO release
#==========================================================
# make -f eco/views.make, from the project root. It reads the finished
# ECO layout in VIEWS_FLOW and builds nothing before it, so it never
# reaches release 1.0's flow rules.

VIEWS_FLOW   ?= build/eco1/flow
BACKEND_DIR  := $(VIEWS_FLOW)
BACKEND_LEF  := build/tech/asap7_tech_7m.lef
THREADS      ?= 8
PYTHON_EXE   ?= python3
BACKEND_ENV  := OUT_DIR=$(BACKEND_DIR) TECH_LEF=$(BACKEND_LEF) THREADS=$(THREADS)
BACKEND_RUN  := openroad -no_init -no_splash -exit

include mk/flow.mk
include mk/handoff.mk
include mk/integration.mk
