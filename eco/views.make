#==========================================================
# views.make : hand-off views and reports of one release
#==========================================================
# make -f eco/views.make VIEWS_FLOW=build/eco1/flow, from the project root.
# It reads the finished layout in VIEWS_FLOW and builds nothing before it,
# so it never reaches the stage rules of any release. 1.0's views are
# checked through it too (VIEWS_FLOW=build/flow), which keeps the ECO
# releases out of that check.

ifndef VIEWS_FLOW
$(error VIEWS_FLOW names no layout folder)
endif

BACKEND_DIR  := $(VIEWS_FLOW)
BACKEND_LEF  := build/tech/asap7_tech_7m.lef
THREADS      ?= 8
PYTHON_EXE   ?= python3
BACKEND_ENV  := OUT_DIR=$(BACKEND_DIR) TECH_LEF=$(BACKEND_LEF) THREADS=$(THREADS)
BACKEND_RUN  := openroad -no_init -no_splash -exit

include mk/flow.mk
include mk/handoff.mk
include mk/integration.mk
