# Top level build

TOP := $(BUILD)/anser_top
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
TOP_SETUP := flow/anser_top/setup.tcl flow/anser_top/stage.tcl flow/anser_top/layer_rc.tcl flow/lib/kit.tcl flow/lib/stage.tcl
TOP_SDC := constraints/anser_top.sdc constraints/anser_top_shift.sdc

# The slice's own views once they exist, else the stand-in from the plan.
# The slice's views enter the key as plain files and never as prerequisites,
# so that no top target starts a slice stage. Point TOP_SLICE_VIEWS_DIR at a
# copy to keep the top on one set while the slice writes new ones.
TOP_SLICE_VIEWS_DIR ?= $(SLICE)/views
export TOP_SLICE_VIEWS_DIR
TOP_SLICE_VIEWS = $(wildcard $(TOP_SLICE_VIEWS_DIR)/anser_slice.lef $(TOP_SLICE_VIEWS_DIR)/anser_slice_*.lib)
TOP_STAND_IN := $(TOP)/abstract/anser_slice.lef $(TOP)/abstract/anser_slice.lib

# The top runs on a thread count of its own, pinned so that its stages repeat
# exactly. A target's own count would pass to every stage that it rebuilds.
TOP_THREADS ?= 10
$(TOP)/%: THREADS = $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-global top-place top-clock top-report top-picture top-route-picture ci-top-place clean-top

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global: $(TOP)/global.odb
top-place: $(TOP)/place.odb
top-clock: $(TOP)/clock.odb

$(TOP)/abstract/anser_slice.lef $(TOP)/abstract/anser_slice.lib: flow/anser_top/abstract.tcl
	tclsh flow/anser_top/abstract.tcl $(TOP)/abstract

$(TOP)/synth.key: $(if $(TOP_SLICE_VIEWS),,$(TOP_STAND_IN)) FORCE
	$(call content_key,$(TOP_RTL) $(or $(TOP_SLICE_VIEWS),$(TOP_STAND_IN)) flow/synth/synth.tcl flow/anser_top/setup.tcl flow/lib/kit.tcl)

$(TOP)/synth.v: $(TOP)/synth.key
	$(call run_stage,synth,BLOCK_SETUP=flow/anser_top/setup.tcl SYNTH_SOURCES="$(TOP_RTL)" SYNTH_NETLIST=$@ $(YOSYS) -c flow/synth/synth.tcl)

$(TOP)/floorplan.key: $(TOP)/synth.v FORCE
	$(call content_key,$(TOP)/synth.key flow/anser_top/floorplan.tcl flow/lib/pins.tcl $(TOP_SETUP))

$(TOP)/floorplan.odb: $(TOP)/floorplan.key
	$(call run_stage,floorplan,$(OPENROAD) flow/anser_top/floorplan.tcl)

$(TOP)/global.key: $(TOP)/floorplan.odb FORCE
	$(call content_key,$(TOP)/floorplan.key flow/anser_top/global.tcl flow/lib/scan.tcl flow/lib/report.tcl $(TOP_SDC) $(TOP_SETUP))

$(TOP)/global.odb: $(TOP)/global.key
	$(call run_stage,global,$(OPENROAD) flow/anser_top/global.tcl)

$(TOP)/place.key: $(TOP)/global.odb FORCE
	$(call content_key,$(TOP)/global.key flow/anser_top/place.tcl flow/lib/report.tcl $(TOP_SETUP))

$(TOP)/place.odb: $(TOP)/place.key
	$(call run_stage,place,$(OPENROAD) flow/anser_top/place.tcl)

$(TOP)/clock.key: $(TOP)/place.odb FORCE
	$(call content_key,$(TOP)/place.key flow/anser_top/clock.tcl flow/anser_top/balance.tcl flow/lib/clock.tcl flow/lib/report.tcl $(TOP_SETUP))

$(TOP)/clock.odb: $(TOP)/clock.key
	$(call run_stage,clock,$(OPENROAD) flow/anser_top/clock.tcl)

top-report: $(TOP)/place.odb
	@for stage in global place $(if $(wildcard $(TOP)/clock.odb),clock); do echo "== $$stage"; cat $(TOP)/reports/$$stage.metrics; cat $(TOP)/logs/$$stage.time 2>/dev/null || true; done

# Draw the placed top for the run record
top-picture: $(TOP)/place.odb
	IMAGE_FILE=runs/anser_top_place.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/anser_top/image.tcl

# The routed top's picture, with the layers that cross the slices
top-route-picture: $(TOP)/final.odb
	IMAGE_STAGE=final IMAGE_LAYERS="M4 M5 M6 M7" IMAGE_FILE=runs/anser_top_route.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/anser_top/image.tcl

# CI: the top through global placement, failing on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro, an unconnected supply
# or a miss of the floorplan and scan targets
ci-top-place: $(TOP)/global.odb
	for sdc in $(TOP_SDC); do \
	  BLOCK_SETUP=flow/anser_top/setup.tcl STAGE=global SDC=$$sdc $(OPENROAD) flow/lib/check_stage.tcl | grep -v STA-1111; \
	done
	CHECK_DB=$(TOP)/global.odb $(OPENROAD) scripts/check_floorplan_top.tcl

clean-top:
	rm -rf $(TOP)

#
# Routing, final views and GDS
#

.PHONY: top-groute top-route top-eco top-eco-route top-eco-fix top-final top-gds top-handoff

top-groute: $(TOP)/groute.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-eco-route: $(TOP)/eco_route.odb
top-eco-fix: $(TOP)/eco_fix.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

$(TOP)/groute.key: $(TOP)/clock.odb FORCE
	$(call content_key,$(TOP)/clock.key flow/anser_top/global_route.tcl flow/lib/route.tcl flow/lib/report.tcl $(TOP_SETUP))

$(TOP)/groute.odb $(TOP)/groute.guide &: $(TOP)/groute.key
	$(call run_stage,groute,$(OPENROAD) flow/anser_top/global_route.tcl)

# Detailed route of the top can outlast the default time-out, so its stage gets one of its own
$(TOP)/route.key: $(TOP)/groute.odb FORCE
	$(call content_key,$(TOP)/groute.key flow/anser_top/route.tcl flow/lib/route.tcl $(TOP_SETUP))

$(TOP)/route.odb: STAGE_TIMEOUT = 14400
$(TOP)/route.odb: $(TOP)/route.key
	$(call run_stage,route,$(OPENROAD) flow/anser_top/route.tcl)

# Threshold swaps on the routed database, chosen on its extracted parasitics:
# rounds for setup at the slow corner, each in a session of its own, the last
# of which only measures, then swaps for hold at the fast corner
TOP_ECO_ROUNDS ?= 4
$(TOP)/eco.key: $(TOP)/route.odb FORCE
	$(call content_key,$(TOP)/route.key flow/lib/extract.tcl flow/lib/route.tcl flow/anser_top/eco_plan.tcl flow/anser_top/eco_hold.tcl flow/anser_top/eco.tcl flow/lib/eco.tcl $(TOP_SETUP))

$(TOP)/eco.odb: $(TOP)/eco.key
	$(call run_stage,extract,BLOCK_SETUP=flow/anser_top/setup.tcl $(OPENROAD) flow/lib/extract.tcl)
	@for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	  echo "running eco_plan round $$round, log in $(TOP)/logs/eco_plan_$$round.log"; \
	  ECO_ROUND=$$round ECO_LAST_ROUND=$(TOP_ECO_ROUNDS) $(OPENROAD) flow/anser_top/eco_plan.tcl > $(TOP)/logs/eco_plan_$$round.log 2>&1 \
	    || { tail -n 30 $(TOP)/logs/eco_plan_$$round.log; exit 1; }; \
	  grep '^round' $(TOP)/logs/eco_plan_$$round.log; \
	done
	$(call run_stage,eco_hold,$(OPENROAD) flow/anser_top/eco_hold.tcl)
	$(call run_stage,eco,$(OPENROAD) flow/anser_top/eco.tcl)

# Repair rounds on the patched route: sizing and buffers on the extracted
# parasitics, placed among the locked cells, and a detailed route of the
# nets that they touched, extracted for the next round. A round with nothing
# to mend ends them. The detailed route can stop on a pin without an access
# point, one pin a try, up to TOP_ECO_ROUTE_TRIES tries a round. A stopped
# run resumes after its last finished round while the stage key is unchanged.
TOP_REPAIR_ROUNDS ?= 2
TOP_ECO_ROUTE_TRIES ?= 12
$(TOP)/eco_route.key: $(TOP)/eco.odb FORCE
	$(call content_key,$(TOP)/eco.key flow/anser_top/eco_rounds.sh flow/anser_top/route_tries.sh flow/anser_top/eco_repair.tcl flow/anser_top/eco_lib.tcl flow/anser_top/eco_route.tcl flow/lib/route.tcl $(TOP_SETUP),rounds $(TOP_REPAIR_ROUNDS) tries $(TOP_ECO_ROUTE_TRIES))

$(TOP)/eco_route.odb: STAGE_TIMEOUT = 7200
$(TOP)/eco_route.odb: $(TOP)/eco_route.key
	@start=$$(date +%s); \
	BUILD_DIR=$(TOP) OPENROAD="$(OPENROAD)" ROUNDS=$(TOP_REPAIR_ROUNDS) TRIES=$(TOP_ECO_ROUTE_TRIES) \
	  bash flow/anser_top/eco_rounds.sh; \
	echo "eco_route took $$(( $$(date +%s) - start )) s" | tee $(TOP)/logs/eco_route.time

# Closing ECO on the repaired route: the loads of drivers that the routed
# parasitics still show over their slew or capacitance limit are split with
# a buffer, the top pins that flat timing of the repaired route reads under
# FLAT_HOLD_MARGIN ps of hold get a delay cell, and the touched nets are
# routed again. The slice's final netlist and parasitics enter the key as
# plain files, so that no top target starts a slice stage.
FLAT_HOLD_MARGIN ?= 2
$(TOP)/eco_fix.key: $(TOP)/eco_route.odb FORCE
	@test -f $(SLICE)/final.v -a -f $(SLICE)/final.spef || { echo "top-eco-fix: no slice netlist and parasitics in $(SLICE), run make slice-final first"; exit 1; }
	$(call content_key,$(TOP)/eco_route.key flow/anser_top/eco_fix.sh flow/anser_top/eco_fix.tcl flow/anser_top/eco_lib.tcl flow/anser_top/route_tries.sh flow/anser_top/eco_route.tcl flow/lib/route.tcl scripts/flat_timing.tcl scripts/script_lib.tcl $(SLICE)/final.v $(SLICE)/final.spef $(TOP_SETUP),tries $(TOP_ECO_ROUTE_TRIES) hold margin $(FLAT_HOLD_MARGIN))

$(TOP)/eco_fix.odb: STAGE_TIMEOUT = 7200
$(TOP)/eco_fix.odb: $(TOP)/eco_fix.key
	@start=$$(date +%s); \
	BUILD_DIR=$(TOP) OPENROAD="$(OPENROAD)" TRIES=$(TOP_ECO_ROUTE_TRIES) SLICE_DIR=$(SLICE) FLAT_THREADS=$(THREADS) \
	  FLAT_HOLD_MARGIN=$(FLAT_HOLD_MARGIN) bash flow/anser_top/eco_fix.sh; \
	echo "eco_fix took $$(( $$(date +%s) - start )) s" | tee $(TOP)/logs/eco_fix.time

$(TOP)/final.key: $(TOP)/eco_fix.odb FORCE
	$(call content_key,$(TOP)/eco_fix.key flow/anser_top/final.tcl flow/lib/route.tcl flow/lib/report.tcl $(TOP_SETUP))

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/final.key
	$(call run_stage,final,$(OPENROAD) flow/anser_top/final.tcl)

# Stream the GDS from the final DEF, merging the cells' and the slice's
# layouts. The slice's GDS enters the key as a plain file, so that no top
# target starts a slice stage; a missing one stops the rule. The memories
# have no layout of their own and stay empty cells, in the slices too.
TOP_SLICE_GDS ?= $(SLICE)/final.gds
TOP_SLICE_LEF = $(or $(filter %.lef,$(TOP_SLICE_VIEWS)),$(TOP)/abstract/anser_slice.lef)
TOP_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach suffix,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(suffix)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram_256x128.lef $(TOP_SLICE_LEF)
TOP_CELL_GDS := $(foreach suffix,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(suffix)_220121a.gds)

$(TOP)/gds.key: $(TOP)/final.odb FORCE
	@test -f $(TOP_SLICE_GDS) || { echo "top-gds: no slice layout at $(TOP_SLICE_GDS), run make slice-gds first"; exit 1; }
	$(call content_key,$(TOP)/final.key $(TOP_SLICE_GDS) $(TOP_LEFS) $(KIT)/KLayout/asap7.lyt)

# The .lyt names its LEFs relative to the DEF's folder, so it is written there
$(TOP)/final.gds: $(TOP)/gds.key
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output $(TOP)/klayout.lyt \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP)
	$(call run_stage,gds,GDS_ALLOW_EMPTY='fake.*' timeout $(STAGE_TIMEOUT) klayout -zz -rd design_name=anser_top \
	  -rd in_def=$(TOP)/final.def -rd in_files="$(TOP_CELL_GDS) $(TOP_SLICE_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
