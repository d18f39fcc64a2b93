SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
BLOCK ?= ppe_engine
BUILD ?= build/$(BLOCK)
RTL ?= rtl/ppe_pkg.sv $(filter-out rtl/ppe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_HOME ?= /opt/orfs/flow
OPENROAD := openroad -no_init -exit -threads $(THREADS)

export THREADS BLOCK BUILD RTL FLOW_HOME
export QT_QPA_PLATFORM := offscreen

LIBRARY := flow/lib/kit.tcl flow/lib/stage.tcl flow/$(BLOCK)/setup.tcl

# the top reads the engine as a hardened block through its abstract and timing views
ENGINE_VIEWS := $(addprefix build/ppe_engine/views/,ppe_engine.lef ppe_engine_ss.lib ppe_engine_tt.lib ppe_engine_ff.lib)
ifeq ($(BLOCK),ppe_cluster)
BLOCKS := $(ENGINE_VIEWS)
endif
TOOLS := $(shell yosys -V; openroad -version)

.PHONY: synth floorplan scan global_place place views ci ci-engine-function ci-cluster-function ci-layout ci-place check-floorplan check-floorplan-bad FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb

# a stage reruns only when the content of its inputs changes
define stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOLS) $(THREADS)'; } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

$(BUILD)/synth.stamp: flow/lib/synth.tcl $(LIBRARY) constraints/$(BLOCK)/func.sdc $(RTL) $(BLOCKS) FORCE
	$(stamp)
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	yosys -q -l $(BUILD)/logs/synth.log -c flow/lib/synth.tcl
	@tail -n 40 $(BUILD)/reports/synth_stat.txt

$(BUILD)/floorplan.stamp: flow/$(BLOCK)/floorplan.tcl flow/lib/pins.tcl $(LIBRARY) $(BUILD)/synth.v $(BLOCKS) FORCE
	$(stamp)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(OPENROAD) -log $(BUILD)/logs/floorplan.log flow/$(BLOCK)/floorplan.tcl

$(BUILD)/scan.stamp: flow/lib/scan.tcl $(LIBRARY) $(BUILD)/floorplan.odb FORCE
	$(stamp)
$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(OPENROAD) -log $(BUILD)/logs/scan.log flow/lib/scan.tcl

$(BUILD)/global_place.stamp: flow/lib/global_place.tcl $(LIBRARY) constraints/$(BLOCK)/func.sdc $(BUILD)/scan.odb FORCE
	$(stamp)
$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	$(OPENROAD) -log $(BUILD)/logs/global_place.log flow/lib/global_place.tcl

$(BUILD)/place.stamp: flow/lib/place.tcl flow/lib/chains.tcl $(LIBRARY) constraints/$(BLOCK)/func.sdc $(BUILD)/global_place.odb FORCE
	$(stamp)
$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(OPENROAD) -log $(BUILD)/logs/place.log flow/lib/place.tcl

# clock tree, routing and the final database, each session timed at the slow and the fast corner
.PHONY: cts global_route route final finish
AFTER_PLACE := flow/lib/corners.tcl $(LIBRARY) constraints/$(BLOCK)/func.sdc

cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb
finish: $(BUILD)/final.gds

$(BUILD)/cts.stamp: flow/lib/cts.tcl flow/lib/chains.tcl flow/$(BLOCK)/clock.tcl $(AFTER_PLACE) $(BUILD)/place.odb FORCE
	$(stamp)
$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(OPENROAD) -log $(BUILD)/logs/cts.log flow/lib/cts.tcl

$(BUILD)/global_route.stamp: flow/lib/global_route.tcl flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/route.tcl $(AFTER_PLACE) $(BUILD)/cts.odb FORCE
	$(stamp)
$(BUILD)/global_route.odb: $(BUILD)/global_route.stamp
	$(OPENROAD) -log $(BUILD)/logs/global_route.log flow/lib/global_route.tcl

$(BUILD)/route.stamp: flow/lib/route.tcl flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/route.tcl $(AFTER_PLACE) $(BUILD)/global_route.odb FORCE
	$(stamp)
$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(OPENROAD) -log $(BUILD)/logs/route.log flow/lib/route.tcl

$(BUILD)/final.stamp: flow/lib/finish.tcl $(AFTER_PLACE) $(BUILD)/route.odb FORCE
	$(stamp)
$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(OPENROAD) -log $(BUILD)/logs/final.log flow/lib/finish.tcl

# the kit has no layout of the fakeram macros, so their cells stay empty in the stream, as in the stock flow
$(BUILD)/gds.stamp: $(BUILD)/final.odb FORCE
	$(stamp)
$(BUILD)/final.gds: $(BUILD)/gds.stamp
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$$(cat $(BUILD)/final.cells)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/final.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >$(BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/logs/gds.log; exit 1; }
	@grep -E '^\[(WARNING|ERROR)\]' $(BUILD)/logs/gds.log || true

# abstract and timing views of a hardened block, one session a corner
VIEW_STAGE ?= place
views: $(BUILD)/views/$(BLOCK).lef
$(BUILD)/views.stamp: flow/lib/views.tcl $(LIBRARY) constraints/$(BLOCK)/views.sdc $(BUILD)/$(VIEW_STAGE).odb FORCE
	$(stamp)
$(BUILD)/views/$(BLOCK).lef: $(BUILD)/views.stamp
	CORNER=SS VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) -log $(BUILD)/logs/views_SS.log flow/lib/views.tcl
	CORNER=TT VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) -log $(BUILD)/logs/views_TT.log flow/lib/views.tcl
	CORNER=FF VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) -log $(BUILD)/logs/views_FF.log flow/lib/views.tcl

ifeq ($(BLOCK),ppe_cluster)
$(ENGINE_VIEWS) &: FORCE
	$(MAKE) BLOCK=ppe_engine BUILD=build/ppe_engine views
endif

ci-place: $(BUILD)/place.odb
	$(OPENROAD) -log $(BUILD)/logs/ci_place.log flow/lib/ci_check.tcl
	$(MAKE) check-floorplan

# every landing: the function checks of each level, and the engine through placement with its checks and
# the early sign-off of both levels, the three side by side
CI_JOBS ?= 4
ci:
	$(MAKE) --no-print-directory -j3 ci-engine-function ci-cluster-function ci-layout

ci-engine-function:
	signoff run signoff/ppe_engine.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out build/ci/ppe_engine-function

ci-cluster-function:
	signoff run signoff/ppe_cluster.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out build/ci/ppe_cluster-function

ci-layout: ci-place check-floorplan-bad
	signoff run signoff/ppe_engine.toml --early build/ppe_engine/place.odb -j 2 --out build/ci/ppe_engine-early
	$(MAKE) --no-print-directory BLOCK=ppe_cluster BUILD=build/ppe_cluster synth
	signoff run signoff/ppe_cluster.toml --early build/ppe_cluster/synth.v -j 2 --out build/ci/ppe_cluster-early
	BLOCK=ppe_engine BUILD=build/ppe_engine $(OPENROAD) -log build/ppe_engine/logs/reserve_slack.log scripts/reserve_slack.tcl
	$(MAKE) --no-print-directory fourstate fourstate-bad
	scripts/scan_shift.sh ppe_engine
	$(MAKE) --no-print-directory scan-shift-bad

# the project's own simulations: no control output unknown after reset, and a shift through every chain
.PHONY: fourstate fourstate-bad scan-shift scan-shift-bad
fourstate:
	scripts/fourstate.sh

fourstate-bad:
	@if scripts/fourstate.sh --bad >build/fourstate-bad.log 2>&1; then echo "fourstate passed its faulty RTL"; exit 1; fi
	@grep -q "FAIL" build/fourstate-bad.log || { echo "fourstate gave no verdict on its faulty RTL"; exit 1; }
	@echo "fourstate failed on tests/cases/fourstate_bad as expected"

scan-shift:
	scripts/scan_shift.sh ppe_engine ppe_cluster

scan-shift-bad:
	@if scripts/scan_shift.sh --bad >build/scan-shift-bad.log 2>&1; then echo "scan_shift passed its broken netlists"; exit 1; fi
	@grep -q "FAIL" build/scan-shift-bad.log || { echo "scan_shift gave no verdict on its broken netlists"; exit 1; }
	@echo "scan_shift failed on tests/cases/scan_shift_bad as expected"

check-floorplan: $(BUILD)/place.odb
	CHECK_DATABASE=$(BUILD)/place.odb $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# the check must fail on a floorplan that breaks every target it holds
BAD := tests/cases/check_floorplan_bad
check-floorplan-bad:
	@mkdir -p build/flowdev
	@if CHECK_DATABASE=$(BAD)/ppe_engine.def CHECK_SETTINGS=$(BAD)/settings.tcl BLOCK=ppe_engine \
	  $(OPENROAD) scripts/check_floorplan.tcl >build/flowdev/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed $(BAD)"; exit 1; fi
	@while read -r line; do grep -qF "$$line" build/flowdev/check_floorplan_bad.log || { echo "missing: $$line"; exit 1; }; done <$(BAD)/expected.txt
	@echo "check_floorplan failed on $(BAD) as expected"

FORCE:
