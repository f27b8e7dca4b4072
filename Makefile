# Anser-CMP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := slice

BUILD := build
THREADS ?= 4
export THREADS
STAGE_TIMEOUT ?= 3600
OPENROAD = timeout $(STAGE_TIMEOUT) openroad -exit -no_init -threads $(THREADS)
YOSYS := yosys

COMMON_RTL := rtl/common/anser_pkg.sv $(filter-out rtl/common/anser_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))

# Rewrite $@ from the hashes of the given files and any settings text, and
# touch it only when they change, so that stages rerun on content and never
# on file dates. Each make writes its own temporary key, because make
# signoff runs several checks side by side that all walk the same stage keys.
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "threads $(THREADS)"; $(if $(2),echo "$(2)";) } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$(@F): inputs changed"; fi
endef

# Run a stage into its log, and record its run time
define run_stage
	@mkdir -p $(dir $@)logs
	@echo "running $(1), log in $(dir $@)logs/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(dir $@)logs/$(1).log 2>&1; then tail -n 30 $(dir $@)logs/$(1).log; exit 1; fi; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" | tee $(dir $@)logs/$(1).time
endef

.PHONY: FORCE
FORCE:

#
# Slice partition
#

SLICE := $(BUILD)/anser_slice
SLICE_SETUP := flow/anser_slice/setup.tcl flow/lib/kit.tcl flow/lib/stage.tcl
SLICE_SDC := constraints/anser_slice.sdc constraints/anser_slice_shift.sdc
SLICE_CORNERS := slow fast typical

# The slice runs on a thread count of its own, pinned so that its stages
# repeat exactly: detailed routing takes most of its time
SLICE_THREADS ?= 4
$(SLICE)/%: THREADS = $(SLICE_THREADS)

# Detailed routing gets a count of its own, pinned as well: the stages
# before it keep theirs and so repeat the signed-off placement and tree
# exactly, while the route runs on most of the machine's cores
SLICE_ROUTE_THREADS ?= 12
$(SLICE)/route.key $(SLICE)/route.odb: private THREADS = $(SLICE_ROUTE_THREADS)

# Views come from the stage named here, one corner a session
SLICE_VIEW_STAGE ?= final
SLICE_VIEWS_DIR ?= $(SLICE)/views
SLICE_VIEWS := $(SLICE_VIEWS_DIR)/anser_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS_DIR)/anser_slice_$(corner).lib)

.PHONY: slice slice-synth slice-floorplan slice-global slice-place slice-views slice-clock slice-groute slice-route slice-eco slice-final slice-gds slice-handoff slice-picture slice-report check-floorplan ci-slice-place clean-slice

slice: slice-final slice-gds slice-views
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-global: $(SLICE)/global.odb
slice-place: $(SLICE)/place.odb
slice-views: $(SLICE_VIEWS)
slice-clock: $(SLICE)/clock.odb
slice-groute: $(SLICE)/groute.odb
slice-route: $(SLICE)/route.odb
slice-eco: $(SLICE)/eco.odb
slice-final: $(SLICE)/final.odb
slice-gds: $(SLICE)/final.gds
slice-picture: runs/anser_slice_route.png

$(SLICE)/synth.key: FORCE
	$(call content_key,$(SLICE_RTL) flow/synth/synth.tcl $(SLICE_SETUP))

$(SLICE)/synth.v: $(SLICE)/synth.key
	$(call run_stage,synth,BLOCK_SETUP=flow/anser_slice/setup.tcl SYNTH_SOURCES="$(SLICE_RTL)" SYNTH_NETLIST=$@ $(YOSYS) -c flow/synth/synth.tcl)

$(SLICE)/floorplan.key: $(SLICE)/synth.v FORCE
	$(call content_key,$(SLICE)/synth.key flow/anser_slice/floorplan.tcl flow/lib/pins.tcl $(SLICE_SETUP))

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.key
	$(call run_stage,floorplan,$(OPENROAD) flow/anser_slice/floorplan.tcl)

$(SLICE)/global.key: $(SLICE)/floorplan.odb FORCE
	$(call content_key,$(SLICE)/floorplan.key flow/anser_slice/global.tcl flow/anser_slice/feedthrough.tcl flow/lib/scan.tcl flow/lib/report.tcl $(SLICE_SDC) $(SLICE_SETUP))

$(SLICE)/global.odb: $(SLICE)/global.key
	$(call run_stage,global,$(OPENROAD) flow/anser_slice/global.tcl)

$(SLICE)/place.key: $(SLICE)/global.odb FORCE
	$(call content_key,$(SLICE)/global.key flow/anser_slice/place.tcl flow/anser_slice/feedthrough.tcl flow/lib/report.tcl $(SLICE_SETUP))

$(SLICE)/place.odb: $(SLICE)/place.key
	$(call run_stage,place,$(OPENROAD) flow/anser_slice/place.tcl)

$(SLICE_VIEWS_DIR)/views.key: $(SLICE)/$(SLICE_VIEW_STAGE).odb FORCE
	$(call content_key,$(SLICE)/$(SLICE_VIEW_STAGE).key flow/anser_slice/views.tcl flow/lib/views.tcl $(SLICE_SETUP))

$(SLICE_VIEWS_DIR)/anser_slice.lef: $(SLICE_VIEWS_DIR)/views.key
	$(call run_stage,views_lef,VIEW=lef VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEWS_DIR=$(SLICE_VIEWS_DIR) $(OPENROAD) flow/anser_slice/views.tcl)

$(SLICE_VIEWS_DIR)/anser_slice_%.lib: $(SLICE_VIEWS_DIR)/views.key
	$(call run_stage,views_$*,VIEW=$* VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEWS_DIR=$(SLICE_VIEWS_DIR) $(OPENROAD) flow/anser_slice/views.tcl)

$(SLICE)/clock.key: $(SLICE)/place.odb FORCE
	$(call content_key,$(SLICE)/place.key flow/anser_slice/clock.tcl flow/lib/clock.tcl flow/lib/report.tcl $(SLICE_SETUP))

$(SLICE)/clock.odb: $(SLICE)/clock.key
	$(call run_stage,clock,$(OPENROAD) flow/anser_slice/clock.tcl)

$(SLICE)/groute.key: $(SLICE)/clock.odb FORCE
	$(call content_key,$(SLICE)/clock.key flow/anser_slice/global_route.tcl flow/lib/route.tcl flow/lib/report.tcl $(SLICE_SETUP))

$(SLICE)/groute.odb: $(SLICE)/groute.key
	$(call run_stage,groute,$(OPENROAD) flow/anser_slice/global_route.tcl)

$(SLICE)/route.key: $(SLICE)/groute.odb FORCE
	$(call content_key,$(SLICE)/groute.key flow/anser_slice/route.tcl flow/lib/route.tcl $(SLICE_SETUP))

$(SLICE)/route.odb: STAGE_TIMEOUT = 10800
$(SLICE)/route.odb: $(SLICE)/route.key
	$(call run_stage,route,$(OPENROAD) flow/anser_slice/route.tcl)

$(SLICE)/eco.key: $(SLICE)/route.odb FORCE
	$(call content_key,$(SLICE)/route.key flow/lib/extract.tcl flow/lib/route.tcl flow/anser_slice/eco_plan.tcl flow/anser_slice/eco.tcl flow/lib/eco.tcl $(SLICE_SETUP))

$(SLICE)/eco.odb: $(SLICE)/eco.key
	$(call run_stage,extract,BLOCK_SETUP=flow/anser_slice/setup.tcl $(OPENROAD) flow/lib/extract.tcl)
	$(call run_stage,eco_plan,$(OPENROAD) flow/anser_slice/eco_plan.tcl)
	$(call run_stage,eco,$(OPENROAD) flow/anser_slice/eco.tcl)

$(SLICE)/final.key: $(SLICE)/eco.odb FORCE
	$(call content_key,$(SLICE)/eco.key flow/anser_slice/final.tcl flow/lib/route.tcl flow/lib/report.tcl $(SLICE_SETUP))

$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef &: $(SLICE)/final.key
	$(call run_stage,final,$(OPENROAD) flow/anser_slice/final.tcl)

# Stream the GDS from the final DEF with the platform's layer map. The
# register files have no layout of their own and stay empty cells.
KIT := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach suffix,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(suffix)_1x_220121a.lef) $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeregfile_64x64.lef
SLICE_CELL_GDS := $(foreach suffix,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(suffix)_220121a.gds)

$(SLICE)/klayout.lyt: $(KIT)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(SLICE_LEFS) --reference-dir $(SLICE)

$(SLICE)/final.gds: $(SLICE)/final.def $(SLICE)/klayout.lyt
	$(call run_stage,gds,GDS_ALLOW_EMPTY='fakeregfile_.*' timeout $(STAGE_TIMEOUT) klayout -zz -rd design_name=anser_slice \
	  -rd in_def=$(SLICE)/final.def -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(SLICE)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

runs/anser_slice_place.png: $(SLICE)/place.odb flow/anser_slice/picture.tcl flow/anser_slice/picture.py
	PICTURE_STAGE=place PICTURE=$@ $(OPENROAD) flow/anser_slice/picture.tcl

runs/anser_slice_route.png: $(SLICE)/final.odb $(SLICE)/final.gds flow/anser_slice/picture.tcl flow/anser_slice/gds_wires.py flow/anser_slice/route_picture.py
	PICTURE_STAGE=final PICTURE=$@ $(OPENROAD) flow/anser_slice/picture.tcl

slice-report: $(SLICE)/final.odb
	@for stage in global place clock groute final; do echo "== $$stage"; cat $(SLICE)/reports/$$stage.metrics; cat $(SLICE)/logs/$$stage.time 2>/dev/null || true; done

check-floorplan: $(SLICE)/place.odb
	CHECK_DB=$(SLICE)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# CI: the slice through global placement, failing on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro, an
# unconnected supply or a miss of the floorplan and scan targets
ci-slice-place: $(SLICE)/global.odb
	for sdc in $(SLICE_SDC); do \
	  BLOCK_SETUP=flow/anser_slice/setup.tcl STAGE=global SDC=$$sdc $(OPENROAD) flow/lib/check_stage.tcl | grep -v STA-1111; \
	done
	CHECK_DB=$(SLICE)/global.odb $(OPENROAD) scripts/check_floorplan.tcl

clean-slice:
	rm -rf $(SLICE)

#
# Top level: rules in flow/anser_top/top.mk
#

-include flow/anser_top/top.mk
-include flow/handoff.mk

#
# Sign-off and CI
#

# Full sign-off runs, each rerun only when the content of what it reads or
# the tool's version changes. The verdict file is written when the run exits
# 0 (SIGNOFF PASS or OPEN), so a failed run runs again.
SIGNOFF_SOURCES := $(shell find rtl tb tests/cases sim model designs constraints signoff -type f 2>/dev/null | LC_ALL=C sort)
SIGNOFF_VERSION := $(shell signoff --version 2>/dev/null)

$(BUILD)/signoff/anser_slice.key: FORCE
	$(call content_key,$(SIGNOFF_SOURCES) $(SLICE)/synth.v $(SLICE)/final.odb $(SLICE)/final.gds,$(SIGNOFF_VERSION))

$(BUILD)/signoff/anser_top.key: FORCE
	$(call content_key,$(SIGNOFF_SOURCES) $(TOP)/synth.v $(TOP)/final.odb $(TOP)/final.gds $(TOP_SLICE_VIEWS) $(TOP_SLICE_GDS),$(SIGNOFF_VERSION))

$(BUILD)/signoff/%.verdict: $(BUILD)/signoff/%.key
	@mkdir -p $(BUILD)/signoff/logs
	@echo "running signoff run signoff/$*.toml, log in $(BUILD)/signoff/logs/$*.log"
	@start=$$(date +%s); \
	if ! signoff run signoff/$*.toml --out $(BUILD)/signoff/$* > $(BUILD)/signoff/logs/$*.log 2>&1; then \
	  tail -n 40 $(BUILD)/signoff/logs/$*.log; exit 1; fi; \
	echo "signoff $* took $$(( $$(date +%s) - start )) s" | tee $(BUILD)/signoff/logs/$*.time; \
	tail -n 1 $(BUILD)/signoff/logs/$*.log | tee $@

.PHONY: signoff signoff-slice signoff-top bus-plan
signoff-slice: $(SLICE)/final.gds
	$(MAKE) $(BUILD)/signoff/anser_slice.verdict

signoff-top: $(TOP)/final.gds
	$(MAKE) $(BUILD)/signoff/anser_top.verdict

# Hold the routed top and the final slice to the bus plan
bus-plan: $(TOP)/final.odb $(SLICE)/final.odb
	TOP_DB=$(TOP)/final.odb SLICE_DB=$(SLICE)/final.odb OUT=$(BUILD)/bus_plan bash scripts/bus_plan.sh

# Rebuild both levels from the committed files, sign each off in full, run
# the project's own checks, and summarise
signoff:
	BUILD=$(BUILD) MAKE="$(MAKE)" bash scripts/signoff.sh

.PHONY: ci ci-bench ci-early fourstate lookahead md-rate-one-bank port-budgets-selftest docs scan-slice scan-top flat-timing measure-slice measure-top

# Targets that sign-off does not measure. The slice's utilization target
# holds for the placed slice, before the tree and repair add their cells.
measure-slice: $(SLICE)/place.odb $(SLICE)/final.odb
	MEASURE_DB=$(SLICE)/place.odb MEASURE_OUT=$(BUILD)/measure/anser_slice_place scripts/measure.sh slice utilization
	scripts/measure.sh slice channels slvt ir

measure-top: $(BUILD)/anser_top/final.odb
	scripts/measure.sh top channels slvt ir

# Flat timing of the top with its four slices, from the sign-off runs'
# netlists and extracted parasitics, and the slice port budgets rebuilt from it
FLAT_SLICE_RUN ?= $(BUILD)/signoff/anser_slice
FLAT_TOP_RUN ?= $(BUILD)/signoff/anser_top
flat-timing:
	SLICE_NETLIST=$(FLAT_SLICE_RUN)/layout/final.v TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
	  SLICE_SPEF=$(FLAT_SLICE_RUN)/parasitics TOP_SPEF=$(FLAT_TOP_RUN)/parasitics OUT=$(BUILD)/flat \
	  bash scripts/flat_timing.sh

# Shift through every scan chain of the final netlists
scan-slice: $(SLICE)/final.v
	SCAN_BUILD_DIR=$(BUILD)/scan/anser_slice tests/scan/run.sh anser_slice $(SLICE)/final.v

scan-top: $(SLICE)/final.v $(BUILD)/anser_top/final.v
	SCAN_BUILD_DIR=$(BUILD)/scan/anser_top tests/scan/run.sh anser_top $(BUILD)/anser_top/final.v $(SLICE)/final.v

docs:
	for file in doc/*.rst runs/*.rst README.md; do \
	  case $$file in *.rst) echo "docs: $$file"; python3 -m docutils --halt=warning $$file /dev/null;; esac; \
	done

fourstate:
	BUILD_DIR=$(BUILD)/tb bash tests/fourstate/run.sh

lookahead:
	BUILD_DIR=$(BUILD)/tb bash tests/lookahead/run.sh

# Streams over words of one bank, a listed miss, so not part of ci
md-rate-one-bank:
	BUILD_DIR=$(BUILD)/tb bash tests/md_rate_one_bank/run.sh

port-budgets-selftest:
	bash tests/port_budgets/run.sh

ci-early: $(SLICE)/global.odb $(BUILD)/anser_top/synth.v
	signoff run signoff/anser_slice.toml --early $(SLICE)/global.odb --out $(BUILD)/signoff/ci_early_slice
	signoff run signoff/anser_top.toml --early $(BUILD)/anser_top/synth.v --out $(BUILD)/signoff/ci_early_top

ci-bench:
	signoff run signoff/anser_slice.toml --only lock,design,bench --out $(BUILD)/signoff/ci_slice
	signoff run signoff/anser_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top

ci: docs ci-bench fourstate lookahead port-budgets-selftest ci-slice-place ci-top-place ci-early
