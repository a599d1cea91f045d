# Talsi-RCU build

SHELL := /bin/bash
PYTHON ?= python3
NUM_CORES ?= 8
SIGNOFF_CORES ?= 4
WHOLE_SIGNOFF_CORES ?= 8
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

ECO_TARGETS := eco-src eco-synth eco-names eco-names-run eco-patch eco-patch-run eco-route eco-route-run eco-timing eco-timing-run \
	eco-fill eco-fill-run eco-finish eco-finish-run eco-views eco-picture eco-bench eco-signoff-run eco-own-checks eco-equiv
.PHONY: $(ECO_TARGETS) recipes clock-report all model cases bench mutants coverage reset-x scan-flush reset-x-netlist synth floorplan place cts grt route fill finish views signoff signoff-run signoff-own-checks own-checks check-floorplan slvt-share multiplier-overflow early ci picture clean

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

coverage:
	signoff run $(CONFIG) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

# flow stages
# A stage runs again only when the content of its inputs changed: a fresh
# checkout has new dates, so the stamps below restore the results' order.
SYNTH_INPUTS := rtl/*.sv flow/config.mk flow/scripts/synth_keep.tcl constraints/func.sdc
FLOORPLAN_HOOKS := $(addprefix flow/scripts/,footprint.tcl place_pins.tcl floorplan_post.tcl place_macros.tcl \
	macro_place_post.tcl pdn.tcl check_supply.tcl flow_checks.tcl)
PLACE_HOOKS := $(addprefix flow/scripts/,global_place_post.tcl port_buffers.tcl detail_place_pre.tcl detail_place_post.tcl \
	legalize_prepare.tcl repair_limits.tcl)
FLOORPLAN_INPUTS := $(SYNTH_INPUTS) flow/pins.txt $(FLOORPLAN_HOOKS)
PLACE_INPUTS := $(FLOORPLAN_INPUTS) $(PLACE_HOOKS)
CTS_INPUTS := $(PLACE_INPUTS) flow/route.mk flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/scan_reorder.tcl
GRT_INPUTS := $(CTS_INPUTS) flow/scripts/global_route_pre.tcl
ROUTE_INPUTS := $(GRT_INPUTS)
FILL_INPUTS := $(ROUTE_INPUTS) flow/scripts/eco.tcl flow/scripts/extract.tcl
FINISH_INPUTS := $(FILL_INPUTS) flow/scripts/layer_rc.tcl

# Keep a stage's results when its stamp matches, else remove them, run the
# stage and stamp it with the content its run started from. ORFS sees only
# dates, so the results must go for the stage to run again.
define stage
	@mkdir -p $(FLOW_WORK)
	@if [ -f $(FLOW_RESULTS)/$(2) ] && sha256sum $(5) 2>/dev/null | cmp -s - $(FLOW_WORK)/$(1).sha256; then \
	  echo "$(1): inputs unchanged, results kept"; \
	  touch $(addprefix $(FLOW_RESULTS)/,$(3)); \
	else \
	  rm -f $(FLOW_WORK)/$(1).sha256 $(addprefix $(FLOW_RESULTS)/,$(3)); \
	  sha256sum $(5) > $(FLOW_WORK)/$(1).sha256.next && \
	  $(ORFS) DONT_USE_CELLS="$(4)" $(6) && mv $(FLOW_WORK)/$(1).sha256.next $(FLOW_WORK)/$(1).sha256; \
	fi
endef

synth:
	$(call stage,synth,1_synth.odb,clock_period.txt 1_*,$(SYNTH_DONT_USE),$(SYNTH_INPUTS),synth)

floorplan: synth
	$(call stage,floorplan,2_floorplan.odb,2_*,$(PNR_DONT_USE),$(FLOORPLAN_INPUTS),floorplan)

place: floorplan
	$(call stage,place,3_place.odb,3_*,$(PNR_DONT_USE),$(PLACE_INPUTS),place)

cts: place
	$(call stage,cts,4_cts.odb,4_*,$(PNR_DONT_USE),$(CTS_INPUTS),cts)

grt: cts
	$(call stage,grt,5_1_grt.odb,5_1_* route.guide,$(PNR_DONT_USE),$(GRT_INPUTS),grt)

route: grt
	$(call stage,route,5_2_route.odb,5_2_*,$(PNR_DONT_USE),$(ROUTE_INPUTS),$(FLOW_RESULTS)/5_2_route.odb)

# post-route timing ECO ahead of the fill, then the final report and GDS
fill: route
	$(call stage,fill,5_route.odb,5_3_* 5_route.*,$(PNR_DONT_USE),$(FILL_INPUTS),PRE_FILLCELL_TCL=$(CURDIR)/flow/scripts/eco.tcl route)

finish: fill
	$(call stage,finish,6_final.gds,6_*,$(PNR_DONT_USE),$(FINISH_INPUTS),finish)

# Hand-off views from the routed block. Each corner's Liberty model and each
# mode's stand-alone constraints are written in sessions of their own and
# checked against the routed netlist. ASAP7 has one set of extraction rules,
# so the SS and FF parasitics are both the flow's one extraction, as in the
# sign-off. A failed check leaves its view written and fails the target.
VIEWS ?= build/views
VIEW_CHECKS ?= build/checks/views
VIEW_RESULTS ?= $(FLOW_RESULTS)
flow-var = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

views: finish
	$(MAKE) --no-print-directory views-write

views-write:
	mkdir -p $(VIEWS) $(VIEW_CHECKS)
	rm -f $(VIEWS)/talsi_rcu.spef $(VIEWS)/talsi_rcu_func.sdc $(VIEWS)/talsi_rcu_shift.sdc
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/talsi_rcu.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/talsi_rcu.v
	@failed=0; \
	for corner in ss ff; do \
	  if [ $$corner = ss ]; then libs="$(call flow-var,SLOW_LIB_FILES)"; else libs="$(call flow-var,FAST_LIB_FILES)"; fi; \
	  spef=$(VIEWS)/talsi_rcu_$$corner.spef; \
	  cp $(VIEW_RESULTS)/6_final.spef $$spef; \
	  echo "views: Liberty model at $$corner"; \
	  ODB=$(VIEW_RESULTS)/6_final.odb SPEF=$$spef SDC=constraints/func.sdc CORNER=$$corner LIBS="$$libs" \
	  VIEWS=$(VIEWS) REPORTS=$(VIEW_CHECKS) \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/write_views.tcl || failed=$$((failed + 1)); \
	  for mode in func shift; do \
	    echo "views: $$mode constraints at $$corner"; \
	    ODB=$(VIEW_RESULTS)/6_final.odb SPEF=$$spef SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner LIBS="$$libs" \
	    OUT=$(VIEWS)/talsi_rcu_$${mode}_$$corner.sdc FIGURES=$(VIEW_CHECKS)/$${mode}_$$corner.slack \
	      openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/write_handoff_sdc.tcl || failed=$$((failed + 1)); \
	    NETLIST=$(VIEWS)/talsi_rcu.v SPEF=$$spef SDC=$(VIEWS)/talsi_rcu_$${mode}_$$corner.sdc LIBS="$$libs" \
	    FIGURES=$(VIEW_CHECKS)/$${mode}_$$corner.slack \
	      sta -no_splash -exit -threads $(NUM_CORES) flow/scripts/check_handoff_sdc.tcl || failed=$$((failed + 1)); \
	  done; \
	done; \
	$(PYTHON) flow/scripts/check_views.py --netlist $(VIEWS)/talsi_rcu.v --lef $(VIEWS)/talsi_rcu.lef \
	  --liberty $(VIEWS)/talsi_rcu_ss.lib $(VIEWS)/talsi_rcu_ff.lib --sdc $(VIEWS)/talsi_rcu_{func,shift}_{ss,ff}.sdc \
	  --pins flow/pins.txt || failed=$$((failed + 1)); \
	ls -l $(VIEWS); \
	echo "views: $$failed checks failed"; \
	test $$failed -eq 0

# the own checks read the placed design unless a later stage is named
CHECK_STAGE ?= 3_place
OVERFLOW_STAGE ?= 3_place
CHECK_RESULTS ?= $(FLOW_RESULTS)
CHECKS ?= build/checks
RESET_X_NETLIST_DIR ?= build/reset_x/netlist
SCAN_FLUSH_DIR ?= build/scan_flush

check-floorplan:
	openroad -python -exit flow/scripts/check_floorplan.py \
		--odb $(CHECK_RESULTS)/$(CHECK_STAGE).odb --synth-odb $(CHECK_RESULTS)/1_synth.odb --chains

# share of SLVT cells in the placed design
slvt-share:
	openroad -python -exit flow/scripts/check_slvt_share.py --odb $(CHECK_RESULTS)/$(CHECK_STAGE).odb --limit 32

# global-routing overflow over the multiplier region
multiplier-overflow:
	mkdir -p build/checks
	ODB=$(CHECK_RESULTS)/$(OVERFLOW_STAGE).odb REPORT=$(CURDIR)/build/checks/multiplier_congestion.rpt \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=4 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
		openroad -exit -no_splash flow/scripts/check_multiplier_overflow.tcl

# four-state reset check on the RTL, and on the placed or final netlist
reset-x:
	FLOW_HOME=$(FLOW_HOME) tests/reset_x/run.sh

reset-x-netlist:
	FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(RESET_X_NETLIST_DIR) tests/reset_x/run.sh --netlist $(CHECK_RESULTS)/$(CHECK_STAGE).odb

# shift a stream through every scan chain of the placed or final netlist
scan-flush:
	NUM_CORES=3 SCAN_FLUSH_OUT=$(CURDIR)/$(SCAN_FLUSH_DIR) tests/scan_flush/run.sh $(CHECK_RESULTS)/$(CHECK_STAGE).odb \
		$(FLOW_WORK)/reports/asap7/talsi_rcu/base/scan_chains$(if $(filter 3_%,$(CHECK_STAGE)),,_cts).txt

# clock insertion delay and skew per clock over the whole tree, at each corner
clock-report:
	mkdir -p $(CHECKS)
	for corner in ss tt ff; do \
	  case $$corner in ss) libs="$(call flow-var,SLOW_LIB_FILES)";; tt) libs="$(call flow-var,TYPICAL_LIB_FILES)";; ff) libs="$(call flow-var,FAST_LIB_FILES)";; esac; \
	  ODB=$(CHECK_RESULTS)/$(CHECK_STAGE).odb SPEF=$(CHECK_RESULTS)/$(CHECK_STAGE).spef SDC=constraints/func.sdc \
	  CORNER=$$corner LIBS="$$libs" REPORT=$(CHECKS)/clock_report_$$corner.txt \
	    openroad -exit -no_splash -threads 2 flow/scripts/clock_report.tcl || exit 1; \
	done

# The whole sign-off of the routed block, with the own checks on the final
# database beside it. The sign-off figures are recorded in runs/signoff.csv
# with RECORD=1.
SIGNOFF_OUT := build/signoff/talsi_rcu
OWN_CHECKS := check-floorplan slvt-share multiplier-overflow scan-flush reset-x reset-x-netlist clock-report

signoff: views eco-views
	@release=0; ecos=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-run signoff-own-checks || release=1; \
	$(MAKE) --no-print-directory -k -j 2 eco-signoff-run eco-own-checks || ecos=1; \
	verdict() { $(PYTHON) -c 'import json, sys; print("SIGNOFF " + json.load(open(sys.argv[1]))["verdict"])' $$1/report.json 2>/dev/null || echo "no verdict"; }; \
	echo "signoff: release 1.0 $$(verdict $(SIGNOFF_OUT)), run and own checks $$([ $$release -eq 0 ] && echo ended without error || echo failed);" \
	  "$(ECO) $$(verdict $(ECO_SIGNOFF_OUT)), run and own checks $$([ $$ecos -eq 0 ] && echo ended without error || echo failed)"; \
	[ $$release -eq 0 ] && [ $$ecos -eq 0 ]

signoff-run:
	signoff run $(CONFIG) -j $(WHOLE_SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(if $(RECORD),--record)

signoff-own-checks:
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=6_final OVERFLOW_STAGE=5_1_grt

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own checks: $$check failed"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

early:
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# What CI runs on every landing, as lanes side by side. A lane runs its steps
# in order on the threads after its colon. A step after a failed one in the
# same lane is not run, and counts as failed.
CI_STEPS := synth,floorplan,place,check-floorplan,early:8 model,recipes:1 bench,eco-bench:2 mutants:3 coverage:2

# make signoff expanded without running a stage, in a copy of the tracked
# files with a build folder of its own: make runs the lines that call make even
# with -n, and those delete and stamp results. A recipe or variable that make
# cannot expand fails here, ahead of a full build.
RECIPES := build/recipes
recipes:
	rm -rf $(RECIPES) && mkdir -p $(RECIPES)/tree
	git ls-files -z | xargs -0 cp --parents -t $(RECIPES)/tree
	$(MAKE) --no-print-directory -C $(RECIPES)/tree -n signoff > $(RECIPES)/signoff.txt
	@echo "recipes: make -n signoff expanded $$(wc -l < $(RECIPES)/signoff.txt) lines"

# Each step writes build/ci/STEP.log, printed whole when the step ends so
# that the lanes' output does not interleave. A step without a result fails.
ci:
	@rm -rf build/ci && mkdir -p build/ci; \
	lanes=(); \
	for lane in $(CI_STEPS); do \
	  threads=$${lane##*:}; \
	  steps=$${lane%:*}; \
	  echo "CI: lane $${steps//,/, } on $$threads threads"; \
	  ( blocked=; \
	    for step in $${steps//,/ }; do \
	      start=$$SECONDS; \
	      if [ -n "$$blocked" ]; then \
	        echo "CI: $$step not run, because $$blocked failed" > build/ci/$$step.log; \
	        result=failed; \
	      elif $(MAKE) --no-print-directory $$step NUM_CORES=$$threads SIGNOFF_CORES=$$threads \
	          < /dev/null > build/ci/$$step.log 2>&1; then \
	        result=passed; \
	      else \
	        result=failed; \
	        blocked=$$step; \
	      fi; \
	      took=$$((SECONDS - start)); \
	      echo "$$result $$took" > build/ci/$$step.result; \
	      { echo "CI: step $$step $$result in $$((took / 60))m$$((took % 60))s (build/ci/$$step.log)"; \
	        cat build/ci/$$step.log; \
	        echo "CI: end of $$step"; } | flock build/ci/print.lock cat; \
	    done; \
	    test -z "$$blocked" ) & \
	  lanes+=($$!); \
	done; \
	lanes_failed=0; \
	for lane in "$${lanes[@]}"; do \
	  wait $$lane || lanes_failed=$$((lanes_failed + 1)); \
	done; \
	passed=0; failed=0; \
	for lane in $(CI_STEPS); do \
	  steps=$${lane%:*}; \
	  for step in $${steps//,/ }; do \
	    result=missing; took=0; \
	    read -r result took < build/ci/$$step.result || true; \
	    if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    printf 'CI: %-16s %-8s %3dm%02ds\n' $$step $$result $$((took / 60)) $$((took % 60)); \
	  done; \
	done; \
	echo "CI: $$passed passed, $$failed failed, $$lanes_failed lanes failed, in $$((SECONDS / 60))m$$((SECONDS % 60))s"; \
	[ $$failed -eq 0 ] && [ $$lanes_failed -eq 0 ]

# Release 1.1 as an ECO on the routed release database. rtl/, the flow and
# its scripts stay as released; the change is a patch that make applies to a
# copy, synthesized with the release's synthesis settings.
ECO := eco1
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_RESULTS := $(FLOW_WORK)/results/asap7/talsi_rcu/$(ECO)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_CONFIG := signoff/talsi_rcu_$(ECO).toml

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	cd $(ECO_SRC) && for patch in $(addprefix $(CURDIR)/,$(ECO_PATCHES)); do \
	  echo "eco-src: $$patch"; patch -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done

ECO_SYNTH_INPUTS := eco/$(ECO)/rtl.patch rtl/*.sv flow/config.mk flow/scripts/synth_keep.tcl constraints/func.sdc

eco-synth: eco-src
	@mkdir -p $(FLOW_WORK)
	@if [ -f $(ECO_RESULTS)/1_2_yosys.v ] && sha256sum $(ECO_SYNTH_INPUTS) | cmp -s - $(FLOW_WORK)/$(ECO)-synth.sha256; then \
	  echo "eco-synth: inputs unchanged, results kept"; \
	else \
	  rm -rf $(FLOW_WORK)/$(ECO)-synth.sha256 $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/talsi_rcu/$(ECO); \
	  sha256sum $(ECO_SYNTH_INPUTS) > $(FLOW_WORK)/$(ECO)-synth.sha256.next && \
	  files="$(CURDIR)/$(ECO_SRC)/rtl/rcu_pkg.sv $$(ls $(CURDIR)/$(ECO_SRC)/rtl/*.sv | grep -v /rcu_pkg.sv | sort | tr "\n" " ")" && \
	  $(ORFS) FLOW_VARIANT=$(ECO) DONT_USE_CELLS="$(SYNTH_DONT_USE)" VERILOG_FILES="$$files" \
	    $(ECO_RESULTS)/1_2_yosys.v && \
	  mv $(FLOW_WORK)/$(ECO)-synth.sha256.next $(FLOW_WORK)/$(ECO)-synth.sha256; \
	fi

# Run an ECO step only when the content of its inputs changed since the
# stamp of its last run.
define eco_step
	@mkdir -p $(ECO_BUILD)
	@if [ -f $(2) ] && sha256sum $(3) | cmp -s - $(ECO_BUILD)/$(1).sha256; then \
	  echo "$(1): inputs unchanged, results kept"; \
	else \
	  rm -f $(ECO_BUILD)/$(1).sha256 $(2) && sha256sum $(3) > $(ECO_BUILD)/$(1).sha256.next && \
	  $(MAKE) --no-print-directory $(1)-run && mv $(ECO_BUILD)/$(1).sha256.next $(ECO_BUILD)/$(1).sha256; \
	fi
endef

# the patch: the new netlist's cones cut at nets of the routed netlist
ECO_LIBS = $(call flow-var,SLOW_LIB_FILES)
ECO_PATCH_INPUTS := $(FLOW_RESULTS)/6_final.v $(ECO_RESULTS)/1_2_yosys.v eco/build_patch.py

# files.synth of the ECO's sign-off: the resynthesized netlist with the
# flip-flops whose inferred type changed renamed to the routed release's names
eco-names: eco-synth finish
	$(call eco_step,eco-names,$(ECO_BUILD)/synth.v,$(ECO_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/6_final.v eco/name_registers.py)

eco-names-run:
	$(PYTHON) eco/name_registers.py --new $(ECO_RESULTS)/1_2_yosys.v --routed $(FLOW_RESULTS)/6_final.v \
	  --out $(ECO_BUILD)/synth.v --report $(ECO_BUILD)/names.txt

eco-patch: eco-synth finish eco-names
	$(call eco_step,eco-patch,$(ECO_BUILD)/patch.tcl,$(ECO_PATCH_INPUTS))

eco-patch-run:
	libs="$(ECO_LIBS)"; read="$$(for lib in $$libs; do echo -n "read_liberty -lib $$lib; "; done)"; \
	yosys -q -p "$$read read_verilog $(FLOW_RESULTS)/6_final.v; hierarchy -top talsi_rcu; write_json $(ECO_BUILD)/routed.json" && \
	yosys -q -p "$$read read_verilog $(ECO_RESULTS)/1_2_yosys.v; hierarchy -top talsi_rcu; setattr -mod -unset keep_hierarchy *; \
	  flatten; write_json $(ECO_BUILD)/new.json" && \
	rm -rf $(ECO_BUILD)/proofs && \
	$(PYTHON) eco/build_patch.py --old $(ECO_BUILD)/routed.json --new $(ECO_BUILD)/new.json \
	  --liberty $$(echo $$libs | tr ' ' '\n' | grep -v fakeram) --prefix $(ECO) --inserted-ports 'scan_out*' \
	  --no-load 'power_table.read_register*' 'power_table.g_bank*' --jobs 6 \
	  --map-liberty $$(echo $$libs | tr ' ' '\n' | grep -E '_(AO|INVBUF|OA|SIMPLE)_LVT_') --dont-use $(foreach cell,$(BARRED_CELLS),'$(cell)') \
	  --tcl $(ECO_BUILD)/patch.tcl --report $(ECO_BUILD)/patch.txt --proofs $(ECO_BUILD)/proofs

# the ECO session: patch, place, repair and route on the routed release database
ECO_ROUTE_INPUTS := $(ECO_PATCH_INPUTS) $(ECO_BUILD)/patch.tcl eco/eco.tcl $(FLOW_RESULTS)/6_final.odb

eco-route: eco-patch
	$(call eco_step,eco-route,$(ECO_RESULTS)/5_2_route.odb,$(ECO_ROUTE_INPUTS))

eco-route-run:
	START_ODB=$(FLOW_RESULTS)/6_final.odb START_SPEF=$(FLOW_RESULTS)/6_final.spef PATCH_TCL=$(CURDIR)/$(ECO_BUILD)/patch.tcl \
	ECO_REPORT=$(CURDIR)/$(ECO_BUILD)/session.txt ECO_PREFIX=$(ECO) OUT_ODB=$(ECO_RESULTS)/5_2_route.odb \
	  $(ORFS) FLOW_VARIANT=$(ECO) DONT_USE_CELLS="$(PNR_DONT_USE)" RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco run
	test -f $(ECO_RESULTS)/5_2_route.odb

# extract the whole block and time it in both modes at SS, TT and FF
eco-timing: eco-route
	$(call eco_step,eco-timing,$(ECO_BUILD)/timing/summary.txt,$(ECO_ROUTE_INPUTS) eco/check_timing.tcl)

eco-timing-run:
	rm -rf $(ECO_BUILD)/timing && mkdir -p $(ECO_BUILD)/timing
	ODB=$(ECO_RESULTS)/5_2_route.odb SPEF=$(ECO_BUILD)/timing/routed.spef RCX_RULES=$(call flow-var,RCX_RULES) \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/extract.tcl > $(ECO_BUILD)/timing/extract.log 2>&1
	@failed=0; pids=(); \
	for corner in ss tt ff; do \
	  case $$corner in ss) libs="$(call flow-var,SLOW_LIB_FILES)";; tt) libs="$(call flow-var,TYPICAL_LIB_FILES)";; ff) libs="$(call flow-var,FAST_LIB_FILES)";; esac; \
	  for mode in func shift; do \
	    ODB=$(ECO_RESULTS)/5_2_route.odb SPEF=$(ECO_BUILD)/timing/routed.spef SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner \
	    LIBS="$$libs" FIGURES=$(ECO_BUILD)/timing/$${mode}_$$corner.txt ECO_PREFIX=$(ECO) FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	      openroad -exit -no_splash -threads 2 eco/check_timing.tcl > $(ECO_BUILD)/timing/$${mode}_$$corner.log 2>&1 & pids+=($$!); \
	  done; \
	done; \
	for pid in "$${pids[@]}"; do wait $$pid || failed=$$((failed + 1)); done; \
	grep -h "^check_timing:" $(ECO_BUILD)/timing/*.log; \
	if [ $$failed -ne 0 ]; then echo "eco-timing: $$failed sessions failed"; exit 1; fi; \
	for file in $(ECO_BUILD)/timing/{func,shift}_{ss,tt,ff}.txt; do \
	  awk -v name=$$(basename $$file .txt) '{ printf "%-10s %-12s %8.1f\n", name, $$1, $$2 }' $$file; \
	done > $(ECO_BUILD)/timing/summary.next; \
	cat $(ECO_BUILD)/timing/summary.next; \
	if awk '$$3 < 0 { bad = 1 } END { exit !bad }' $(ECO_BUILD)/timing/summary.next; then \
	  echo "eco-timing: a path fails; the ECO needs another round"; exit 1; \
	fi; \
	mv $(ECO_BUILD)/timing/summary.next $(ECO_BUILD)/timing/summary.txt

# fill, final report, GDS and views of the patched block
eco-fill: eco-timing
	$(call eco_step,eco-fill,$(ECO_RESULTS)/5_route.odb,$(ECO_ROUTE_INPUTS) eco/fill.tcl)

eco-fill-run:
	IN_ODB=$(ECO_RESULTS)/5_2_route.odb OUT_ODB=$(ECO_RESULTS)/5_route.odb \
	  $(ORFS) FLOW_VARIANT=$(ECO) RUN_SCRIPT=$(CURDIR)/eco/fill.tcl RUN_LOG_NAME_STEM=5_eco_fill run
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	test -f $(ECO_RESULTS)/5_route.odb

eco-finish: eco-fill
	$(call eco_step,eco-finish,$(ECO_RESULTS)/6_final.gds,$(ECO_ROUTE_INPUTS) eco/fill.tcl $(FINISH_INPUTS))

eco-finish-run:
	$(ORFS) FLOW_VARIANT=$(ECO) DONT_USE_CELLS="$(PNR_DONT_USE)" do-finish do-gds

eco-views: eco-finish
	$(MAKE) --no-print-directory views-write VIEW_RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_BUILD)/views \
	  VIEW_CHECKS=$(ECO_BUILD)/checks/views

# routed picture of the patched block with the ECO's cells marked
eco-picture:
	mkdir -p $(ECO_BUILD)/picture
	ODB=$(ECO_RESULTS)/6_final.odb BOXES=$(ECO_BUILD)/picture/boxes.txt openroad -exit -no_splash flow/scripts/layout_boxes.tcl
	ODB=$(ECO_RESULTS)/6_final.odb BOXES=$(ECO_BUILD)/picture/boxes.txt ECO_PREFIX=$(ECO) \
	REPAIR_CELLS="$$(sed -n '/^cells added by repair/,/^nets to reroute/s/^  \([^ ]*\) .*/\1/p' $(ECO_BUILD)/session.txt)" \
	  openroad -exit -no_splash eco/patch_boxes.tcl
	BOXES=$(ECO_BUILD)/picture/boxes.txt PNG=doc/talsi_rcu_$(ECO)_routed.png klayout -zz -r flow/scripts/layout_picture.py

# the patched copy's bench, and the ECO's whole sign-off with its own checks
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/$(ECO)-bench

ECO_SIGNOFF_OUT := build/signoff/talsi_rcu_$(ECO)
ECO_OWN_CHECKS := slvt-share scan-flush reset-x-netlist clock-report eco-equiv

# Own equivalence of the ECO's final netlist with files.synth, register by
# register, with the BDD of each unit's miter: it stands in for the compare
# points that the sign-off's equiv check leaves undecided (signoff/pending).
# EQUIV_FINAL names another final netlist, such as the release's, to see it fail.
EQUIV_FINAL ?= $(ECO_RESULTS)/6_final.v
EQUIV_OUT ?= $(ECO_BUILD)/equiv
EQUIV_POINTS ?=

eco-equiv:
	rm -rf $(EQUIV_OUT) && mkdir -p $(EQUIV_OUT)
	libs="$(ECO_LIBS)"; read="$$(for lib in $$libs; do echo -n "read_liberty -lib $$lib; "; done)"; \
	yosys -q -p "$$read read_verilog $(EQUIV_FINAL); hierarchy -top talsi_rcu; write_json $(EQUIV_OUT)/final.json" && \
	yosys -q -p "$$read read_verilog $(ECO_BUILD)/synth.v; hierarchy -top talsi_rcu; setattr -mod -unset keep_hierarchy *; \
	  flatten; write_json $(EQUIV_OUT)/new.json" && \
	$(PYTHON) eco/check_equiv.py --final $(EQUIV_OUT)/final.json --new $(EQUIV_OUT)/new.json \
	  --liberty $$(echo $$libs | tr ' ' '\n' | grep -v fakeram) --inserted-ports 'scan_out*' --jobs $(SIGNOFF_CORES) \
	  --proofs $(EQUIV_OUT)/proofs --report $(EQUIV_OUT)/report.txt $(if $(EQUIV_POINTS),--points '$(EQUIV_POINTS)')

eco-signoff-run:
	signoff run $(ECO_CONFIG) -j $(WHOLE_SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) $(if $(RECORD),--record)

eco-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)" CHECK_STAGE=6_final \
	  CHECK_RESULTS=$(ECO_RESULTS) CHECKS=$(ECO_BUILD)/checks RESET_X_NETLIST_DIR=$(ECO_BUILD)/reset_x \
	  SCAN_FLUSH_DIR=$(ECO_BUILD)/scan_flush

clean:
	rm -rf build/flow build/signoff

# layout picture of the placed design, or of the routed one with PICTURE_STAGE=6_final
PICTURE_STAGE ?= 3_place
PICTURE_PNG := doc/talsi_rcu_$(if $(filter 6_final,$(PICTURE_STAGE)),routed,placed).png

picture:
	mkdir -p build/picture
	ODB=$(FLOW_RESULTS)/$(PICTURE_STAGE).odb BOXES=build/picture/boxes.txt openroad -exit -no_splash flow/scripts/layout_boxes.tcl
	BOXES=build/picture/boxes.txt PNG=$(PICTURE_PNG) klayout -zz -r flow/scripts/layout_picture.py
