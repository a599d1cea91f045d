# Talsi-RCU build

SHELL := /bin/bash
PYTHON ?= python3
NUM_CORES ?= 8
SIGNOFF_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
CONFIG := signoff/talsi_rcu.toml

FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/talsi_rcu/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

# Synthesis bars SLVT, because its cells have the area of LVT and the mapper
# would take them freely; repair may use them later.
BARRED_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
SYNTH_DONT_USE := $(BARRED_CELLS) *_ASAP7_75t_SL
PNR_DONT_USE := $(BARRED_CELLS)

.PHONY: all model cases bench mutants reset-x scan-flush synth floorplan place check-floorplan slvt-share multiplier-overflow early ci picture clean

all: place

# reference model checks
model:
	$(PYTHON) model/selfcheck.py

# regenerate the table image and the bench's case files
cases:
	$(PYTHON) model/table.py
	$(PYTHON) model/cases.py

# testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

# flow stages
# A stage runs again only when the content of its inputs changed: a fresh
# checkout has new dates, so the stamps below restore the results' order.
SYNTH_INPUTS := rtl/*.sv flow/config.mk flow/scripts/synth_keep.tcl constraints/func.sdc
STANDALONE_SCRIPTS := flow/scripts/check_floorplan.py flow/scripts/check_slvt_share.py flow/scripts/check_multiplier_overflow.tcl flow/scripts/layout_boxes.tcl flow/scripts/layout_picture.py flow/scripts/write_pin_list.py
FLOW_HOOKS := $(filter-out $(STANDALONE_SCRIPTS),$(wildcard flow/scripts/*.tcl flow/scripts/*.py))
FLOORPLAN_INPUTS := $(SYNTH_INPUTS) flow/pins.txt $(FLOW_HOOKS)
PLACE_INPUTS := $(FLOORPLAN_INPUTS)

# keep a stage's results when its stamp matches, else run it and stamp it
define stage
	@mkdir -p $(FLOW_WORK)
	@if [ -f $(FLOW_RESULTS)/$(2) ] && sha256sum $(5) 2>/dev/null | cmp -s - $(FLOW_WORK)/$(1).sha256; then \
	  echo "$(1): inputs unchanged, results kept"; \
	  touch $(FLOW_RESULTS)/$(3); \
	else \
	  rm -f $(FLOW_WORK)/$(1).sha256; \
	  $(ORFS) DONT_USE_CELLS="$(4)" $(1) && sha256sum $(5) > $(FLOW_WORK)/$(1).sha256; \
	fi
endef

synth:
	$(call stage,synth,1_synth.odb,1_*,$(SYNTH_DONT_USE),$(SYNTH_INPUTS))

floorplan: synth
	$(call stage,floorplan,2_floorplan.odb,2_*,$(PNR_DONT_USE),$(FLOORPLAN_INPUTS))

place: floorplan
	$(call stage,place,3_place.odb,3_*,$(PNR_DONT_USE),$(PLACE_INPUTS))

check-floorplan:
	openroad -python -exit flow/scripts/check_floorplan.py \
		--odb $(FLOW_RESULTS)/3_place.odb --synth-odb $(FLOW_RESULTS)/1_synth.odb --chains

# share of SLVT cells in the placed design
slvt-share:
	openroad -python -exit flow/scripts/check_slvt_share.py --odb $(FLOW_RESULTS)/3_place.odb --limit 32

# global-routing overflow over the multiplier region
multiplier-overflow:
	mkdir -p build/checks
	ODB=$(FLOW_RESULTS)/3_place.odb REPORT=$(CURDIR)/build/checks/multiplier_congestion.rpt \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=4 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M2 \
		openroad -exit -no_splash flow/scripts/check_multiplier_overflow.tcl

# four-state reset check on the RTL
reset-x:
	FLOW_HOME=$(FLOW_HOME) tests/reset_x/run.sh

# shift a stream through every scan chain of the placed netlist
scan-flush:
	NUM_CORES=3 tests/scan_flush/run.sh $(FLOW_RESULTS)/3_place.odb

early:
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# what CI runs on every landing
CI_STEPS := model bench mutants place check-floorplan early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "CI: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI: step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/flow build/signoff

# layout picture of the placed design
picture:
	mkdir -p build/picture
	ODB=$(FLOW_RESULTS)/3_place.odb BOXES=build/picture/boxes.txt openroad -exit -no_splash flow/scripts/layout_boxes.tcl
	BOXES=build/picture/boxes.txt PNG=doc/talsi_rcu_placed.png klayout -zz -r flow/scripts/layout_picture.py
