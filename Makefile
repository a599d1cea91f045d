# Talsi-RCU build

SHELL := /bin/bash
PYTHON ?= python3
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow

FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/talsi_rcu/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L *_ASAP7_75t_SL"

.PHONY: all model cases bench synth floorplan place early check-floorplan ci signoff clean

all: place

# reference model checks
model:
	$(PYTHON) model/selfcheck.py

# regenerate the table image and the bench's case files
cases:
	$(PYTHON) model/table.py
	$(PYTHON) model/cases.py

# testbench on the RTL through signoff
bench:
	signoff run signoff/talsi_rcu.toml --only lock,design,bench --out build/signoff/bench

# flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

clean:
	rm -rf build/flow build/signoff
