# Top level build

TOP := $(BUILD)/anser_top
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
TOP_SETUP := flow/anser_top/setup.tcl flow/anser_top/stage.tcl flow/lib/kit.tcl flow/lib/stage.tcl
TOP_SDC := constraints/anser_top.sdc constraints/anser_top_shift.sdc

# The slice's own views once they exist, else the stand-in from the plan.
# The slice's views enter the key as plain files and never as prerequisites,
# so that no top target starts a slice stage. Point TOP_SLICE_VIEWS_DIR at a
# copy to keep the top on one set while the slice writes new ones.
TOP_SLICE_VIEWS_DIR ?= $(SLICE)/views
export TOP_SLICE_VIEWS_DIR
TOP_SLICE_VIEWS = $(wildcard $(TOP_SLICE_VIEWS_DIR)/anser_slice.lef $(TOP_SLICE_VIEWS_DIR)/anser_slice_*.lib)
TOP_STAND_IN := $(TOP)/abstract/anser_slice.lef $(TOP)/abstract/anser_slice.lib

.PHONY: top-synth top-floorplan top-global top-place top-clock top-report top-picture ci-top-place clean-top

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
	$(call content_key,$(TOP)/floorplan.key flow/anser_top/global.tcl flow/anser_top/scan.tcl flow/lib/report.tcl $(TOP_SDC) $(TOP_SETUP))

$(TOP)/global.odb: $(TOP)/global.key
	$(call run_stage,global,$(OPENROAD) flow/anser_top/global.tcl)

$(TOP)/place.key: $(TOP)/global.odb FORCE
	$(call content_key,$(TOP)/global.key flow/anser_top/place.tcl flow/lib/report.tcl $(TOP_SETUP))

$(TOP)/place.odb: $(TOP)/place.key
	$(call run_stage,place,$(OPENROAD) flow/anser_top/place.tcl)

$(TOP)/clock.key: $(TOP)/place.odb FORCE
	$(call content_key,$(TOP)/place.key flow/anser_top/clock.tcl flow/lib/report.tcl $(TOP_SETUP))

$(TOP)/clock.odb: $(TOP)/clock.key
	$(call run_stage,clock,$(OPENROAD) flow/anser_top/clock.tcl)

top-report: $(TOP)/place.odb
	@for stage in global place $(if $(wildcard $(TOP)/clock.odb),clock); do echo "== $$stage"; cat $(TOP)/reports/$$stage.metrics; cat $(TOP)/logs/$$stage.time 2>/dev/null || true; done

# Draw the placed top for the run record
top-picture: $(TOP)/place.odb
	IMAGE_FILE=runs/anser_top_place.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/anser_top/image.tcl

# CI: the top through global placement, failing on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply
ci-top-place: $(TOP)/global.odb
	for sdc in $(TOP_SDC); do \
	  STAGE=global SDC=$$sdc $(OPENROAD) flow/anser_top/check_stage.tcl | grep -v STA-1111; \
	done

clean-top:
	rm -rf $(TOP)
