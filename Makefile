# Nyssa-BMU build

include flow/common/orfs.mk

.PHONY: all
all: place-band_slice

# band_slice
SLICE_BUILD = build/band_slice
SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/band_slice/base
SLICE_REPORTS = $(SLICE_BUILD)/reports/asap7/band_slice/base
SLICE_STAMPS = $(SLICE_BUILD)/stamps
SLICE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/band_slice.json'))['files']))")
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=flow/band_slice/config.mk WORK_HOME=$(SLICE_BUILD) DONT_USE_CELLS="$(DONT_USE)"

$(SLICE_STAMPS)/synth.inputs: FORCE
	$(call content_stamp,$(SLICE_RTL) designs/band_slice.json constraints/band_slice.sdc \
	  flow/common/platform.mk flow/common/synth.tcl flow/band_slice/config.mk)

$(SLICE_STAMPS)/floorplan.inputs: FORCE
	$(call content_stamp,flow/common/scan.tcl flow/band_slice/macros.tcl flow/band_slice/pins.tcl \
	  flow/band_slice/tapcell.tcl flow/band_slice/pdn.tcl flow/band_slice/scan_swap.tcl)

$(SLICE_STAMPS)/place.inputs: FORCE
	$(call content_stamp,flow/common/report.tcl flow/band_slice/scan_stitch.tcl \
	  flow/band_slice/repair_timing.tcl flow/band_slice/report_place.tcl)

$(SLICE_STAMPS)/cts.inputs: FORCE
	$(call content_stamp,flow/common/layer_rc.tcl flow/band_slice/cts.tcl flow/band_slice/cts_repair.tcl)

$(SLICE_STAMPS)/route.inputs: FORCE
	$(call content_stamp,flow/band_slice/report_route.tcl)

$(SLICE_STAMPS)/finish.inputs: FORCE
	$(call content_stamp,flow/band_slice/report_final.tcl)

$(SLICE_STAMPS)/views.inputs: FORCE
	$(call content_stamp,flow/band_slice/views.tcl constraints/band_slice.sdc)

$(SLICE_STAMPS)/synth.done: $(SLICE_STAMPS)/synth.inputs
	$(call stamp_start)
	@echo "band_slice: synthesis"
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call stamp_end)
	@touch $@

$(SLICE_STAMPS)/floorplan.done: $(SLICE_STAMPS)/floorplan.inputs $(SLICE_STAMPS)/synth.done
	$(call stamp_start)
	@echo "band_slice: floorplan, scan swap, macros, taps and power grid"
	$(SLICE_ORFS) do-floorplan
	$(call stamp_end)
	@touch $@

$(SLICE_STAMPS)/place.done: $(SLICE_STAMPS)/place.inputs $(SLICE_STAMPS)/floorplan.done
	$(call stamp_start)
	@echo "band_slice: placement, scan stitching and repair"
	$(SLICE_ORFS) do-place
	$(call stamp_end)
	@touch $@

$(SLICE_STAMPS)/cts.done: $(SLICE_STAMPS)/cts.inputs $(SLICE_STAMPS)/place.done
	$(call stamp_start)
	@echo "band_slice: clock tree, then setup and hold repair at both corners"
	$(SLICE_ORFS) do-cts
	$(call stamp_end)
	@touch $@

$(SLICE_STAMPS)/grt.done: $(SLICE_STAMPS)/route.inputs $(SLICE_STAMPS)/cts.done
	$(call stamp_start)
	@echo "band_slice: global route, then setup and hold repair at both corners"
	$(SLICE_ORFS) do-5_1_grt
	$(call stamp_end)
	@touch $@

$(SLICE_STAMPS)/route.done: $(SLICE_STAMPS)/grt.done
	@echo "band_slice: detailed route and fill cells"
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

$(SLICE_STAMPS)/gds.done: $(SLICE_STAMPS)/finish.inputs $(SLICE_STAMPS)/eco.done
	$(call stamp_start)
	@echo "band_slice: final database, extraction, reports and GDS"
	$(SLICE_ORFS) do-finish do-gds
	$(call stamp_end)
	@touch $@

# One openroad session for each corner, so that no view takes another's
# clock-to-output.
SLICE_VIEWS = $(SLICE_BUILD)/views
SLICE_VIEW_CORNERS = slow fast typical

$(SLICE_STAMPS)/views.done: $(SLICE_STAMPS)/views.inputs $(SLICE_STAMPS)/gds.done
	$(call stamp_start)
	@echo "band_slice: abstract, timing views, netlist and parasitics into $(SLICE_VIEWS)"
	@mkdir -p $(SLICE_VIEWS)
	@for corner in $(SLICE_VIEW_CORNERS); do \
	  echo "band_slice: $$corner view"; \
	  $(SLICE_ORFS) run RUN_SCRIPT=flow/band_slice/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner SLICE_VIEWS=$(SLICE_VIEWS) SLICE_SCAN_EN_FREE=1 SLICE_PORT_DRIVERS=0 > /dev/null || exit 1; \
	  test -s $(SLICE_VIEWS)/band_slice_$$corner.lib || { echo "band_slice: no $$corner view"; exit 1; }; \
	  test -s $(SLICE_VIEWS)/band_slice_$$corner.clock || { echo "band_slice: no $$corner clock latency"; exit 1; }; \
	done
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS)/band_slice.v
	test -s $(SLICE_VIEWS)/band_slice.lef
	$(call stamp_end)
	@touch $@

# Early views from the slice's clock tree, for trying the top's placement and
# global route while the slice routes; nothing signed off reads them.
SLICE_EARLY_VIEWS = $(SLICE_BUILD)/early_views

.PHONY: early-views-band_slice
early-views-band_slice: $(SLICE_STAMPS)/cts.done
	@mkdir -p $(SLICE_EARLY_VIEWS)
	@for corner in slow fast; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=flow/band_slice/views.tcl RUN_LOG_NAME_STEM=7_early_views_$$corner \
	    VIEW_STAGE=4_cts VIEW_CORNER=$$corner SLICE_VIEWS=$(SLICE_EARLY_VIEWS) SLICE_SCAN_EN_FREE=1 \
	    SLICE_PORT_DRIVERS=0 > /dev/null || exit 1; \
	  test -s $(SLICE_EARLY_VIEWS)/band_slice_$$corner.lib || exit 1; \
	done
	@ls -l $(SLICE_EARLY_VIEWS)

.PHONY: synth-band_slice floorplan-band_slice place-band_slice early-band_slice check-band_slice
synth-band_slice: $(SLICE_STAMPS)/synth.done
	@cat $(SLICE_REPORTS)/synth_stat.txt | sed -n '/=== design hierarchy ===/,$$p'

floorplan-band_slice: $(SLICE_STAMPS)/floorplan.done

place-band_slice: $(SLICE_STAMPS)/place.done
	@cat $(SLICE_REPORTS)/3_place_summary.rpt

early-band_slice: $(SLICE_STAMPS)/place.done
	signoff run signoff/band_slice.toml --early $(SLICE_RESULTS)/3_place.odb

check-band_slice: $(SLICE_STAMPS)/place.done
	python3 scripts/check_floorplan.py --config flow/band_slice/config.mk --odb $(SLICE_RESULTS)/3_place.odb

.PHONY: cts-band_slice grt-band_slice route-band_slice gds-band_slice
cts-band_slice: $(SLICE_STAMPS)/cts.done
	@sed -n '1,5p' $(SLICE_REPORTS)/4_cts_clock.rpt
	@sed -n '1,3p' $(SLICE_REPORTS)/4_cts_summary.rpt

grt-band_slice: $(SLICE_STAMPS)/grt.done
	@sed -n '1,3p' $(SLICE_REPORTS)/5_1_grt_summary.rpt

route-band_slice: $(SLICE_STAMPS)/route.done
	@grep -i "violations" $(SLICE_BUILD)/logs/asap7/band_slice/base/5_2_route.log | tail -1

gds-band_slice: $(SLICE_STAMPS)/gds.done
	@grep -E '^(slow|fast) ' $(SLICE_REPORTS)/6_final_summary.rpt

.PHONY: views-band_slice signoff-band_slice
views-band_slice: $(SLICE_STAMPS)/views.done
	@ls -l $(SLICE_VIEWS)

signoff-band_slice: $(SLICE_STAMPS)/gds.done
	signoff run signoff/band_slice.toml

.PHONY: image-band_slice
image-band_slice: $(SLICE_STAMPS)/gds.done
	QT_QPA_PLATFORM=offscreen SLICE_ODB=$(SLICE_RESULTS)/6_final.odb SLICE_IMAGE=runs/band_slice_routed.png \
	  openroad -gui -no_splash -exit flow/band_slice/routed_image.tcl

# nyssa_bmu, with band_slice as a black box until its views exist
TOP_BUILD = build/nyssa_bmu
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/nyssa_bmu/config.mk WORK_HOME=$(TOP_BUILD) DONT_USE_CELLS="$(DONT_USE)"

TOP_RTL := $(if $(wildcard flow/nyssa_bmu/rtl_files.py),$(shell python3 flow/nyssa_bmu/rtl_files.py),$(wildcard rtl/*.sv))

$(TOP_STAMPS)/synth.inputs: FORCE
	$(call content_stamp,$(TOP_RTL) constraints/nyssa_bmu.sdc \
	  flow/common/platform.mk flow/common/synth.tcl flow/nyssa_bmu/config.mk)

# Until the slice's abstract exists, the top's netlist is built from the
# slice's RTL held as a black box, and its database waits for the abstract.
TOP_VIEWS_READY := $(wildcard build/band_slice/views/band_slice.lef)
TOP_STANDIN = VERILOG_FILES="$(TOP_RTL) $(filter-out $(TOP_RTL),$(SLICE_RTL))" \
  ADDITIONAL_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib"

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.inputs
	@echo "nyssa_bmu: synthesis with band_slice as a black box"
ifneq ($(TOP_VIEWS_READY),)
	$(call stamp_start)
	$(TOP_ORFS) SYNTH_BLACKBOXES=band_slice do-yosys-canonicalize do-yosys do-1_synth
	$(call stamp_end)
	@touch $@
else
	$(TOP_ORFS) SYNTH_BLACKBOXES=band_slice $(TOP_STANDIN) do-yosys-canonicalize do-yosys
	# Drop the parameter list that the black box keeps from the slice's lane
	# loop, because timing tools cannot read a parameter on a Liberty cell.
	perl -0pi -e 's/\bband_slice\s+#\((?:[^()]|\([^()]*\))*\)/band_slice/g' $(TOP_BUILD)/results/asap7/nyssa_bmu/base/1_2_yosys.v
	@echo "nyssa_bmu: netlist written, the database waits for build/band_slice/views"
endif

.PHONY: synth-nyssa_bmu
synth-nyssa_bmu: $(TOP_STAMPS)/synth.done

-include flow/nyssa_bmu/nyssa_bmu.mk
-include flow/eco.mk

.PHONY: clean
clean:
	rm -rf $(SLICE_BUILD) $(TOP_BUILD) build/signoff/band_slice build/signoff/band_slice.early

# Whole sign-off: every level to GDS, the views between them, then signoff
# run on each level and the project's own checks (scripts/signoff.sh), then
# the hand-off views and their port check.
# The partition's signoff run goes beside the top's flow, which takes four
# threads in most stages, and scripts/signoff.sh then reads its verdict.
SLICE_SIGNOFF_LOG = build/signoff/logs/band_slice_run.log

.PHONY: signoff
signoff: $(SLICE_STAMPS)/views.done
	@mkdir -p build/signoff/logs
	{ signoff run signoff/band_slice.toml -j 6 $(if $(filter 1,$(SIGNOFF_RECORD)),--record) \
	    > $(SLICE_SIGNOFF_LOG) 2>&1; echo $$? > $(SLICE_SIGNOFF_LOG).exit; } & \
	$(MAKE) --no-print-directory gds-nyssa_bmu; status=$$?; wait; exit $$status
	SIGNOFF_SLICE_LOG=$(SLICE_SIGNOFF_LOG) bash scripts/signoff.sh; echo $$? > build/signoff/logs/signoff.exit
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory model-ports
	@exit $$(cat build/signoff/logs/signoff.exit)

# integration checks, the test command of the README
.PHONY: ci
ci:
	bash scripts/ci.sh

# netlist simulations: activity and power, SRAM enables, scan shift
-include tests/gatesim/gatesim.mk

-include flow/handoff.mk
