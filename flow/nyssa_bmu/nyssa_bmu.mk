# Nyssa-BMU top level flow

TOP_RESULTS = $(TOP_BUILD)/results/asap7/nyssa_bmu/base
BAND_SLICE_VIEWS ?= build/band_slice/views
TOP_FLOW_ORFS = $(TOP_ORFS) BAND_SLICE_VIEWS=$(BAND_SLICE_VIEWS)

$(TOP_STAMPS)/floorplan.inputs: FORCE
	$(call content_stamp,flow/nyssa_bmu/config.mk flow/nyssa_bmu/outline.tcl flow/nyssa_bmu/floorplan.tcl \
	  flow/nyssa_bmu/pins.tcl flow/nyssa_bmu/partitions.tcl flow/nyssa_bmu/tapcell.tcl flow/nyssa_bmu/pdn.tcl \
	  flow/nyssa_bmu/rail_blockages.tcl \
	  flow/nyssa_bmu/scan_swap.tcl flow/nyssa_bmu/layer_rc.tcl flow/common/scan.tcl \
	  $(BAND_SLICE_VIEWS)/band_slice.lef $(BAND_SLICE_VIEWS)/band_slice_slow.lib)

$(TOP_STAMPS)/place.inputs: FORCE
	$(call content_stamp,flow/nyssa_bmu/post_global_place.tcl flow/nyssa_bmu/clock_gates.tcl \
	  flow/nyssa_bmu/capture_feed.tcl flow/nyssa_bmu/slice_gates.tcl flow/nyssa_bmu/scan_stitch.tcl \
	  flow/nyssa_bmu/placed_report.tcl)

$(TOP_STAMPS)/cts.inputs: FORCE
	$(call content_stamp,flow/nyssa_bmu/cts_prepare.tcl flow/nyssa_bmu/cts_repair.tcl flow/nyssa_bmu/stage_report.tcl \
	  flow/nyssa_bmu/slice_gates.tcl flow/common/report.tcl constraints/nyssa_bmu.sdc \
	  $(BAND_SLICE_VIEWS)/band_slice_fast.lib $(BAND_SLICE_VIEWS)/band_slice_slow.clock \
	  $(BAND_SLICE_VIEWS)/band_slice_fast.clock)

$(TOP_STAMPS)/route.inputs: FORCE
	$(call content_stamp,flow/nyssa_bmu/fastroute.tcl flow/nyssa_bmu/route_report.tcl)

$(TOP_STAMPS)/finish.inputs: FORCE
	$(call content_stamp,flow/nyssa_bmu/pre_final_report.tcl flow/nyssa_bmu/net_names.tcl flow/nyssa_bmu/final_report.tcl)

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.inputs $(TOP_STAMPS)/synth.done
	$(call stamp_start)
	@echo "nyssa_bmu: floorplan"
	$(TOP_FLOW_ORFS) do-floorplan
	$(call stamp_end)
	@touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.inputs $(TOP_STAMPS)/floorplan.done
	$(call stamp_start)
	@echo "nyssa_bmu: placement"
	$(TOP_FLOW_ORFS) do-place
	$(call stamp_end)
	@touch $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.inputs $(TOP_STAMPS)/place.done
	$(call stamp_start)
	@echo "nyssa_bmu: clock tree, late branch balanced to the slices, then setup and hold repair at both corners"
	$(TOP_FLOW_ORFS) do-cts
	$(call stamp_end)
	@touch $@

# Repair on global-route parasitics routes the design again for every buffer it adds, and on this layout,
# which routes only after 19 rounds of overflow removal, it had placed 114 buffers in 20 minutes. The tree
# stage has repaired on placement parasitics, and the ECO stage repairs what routing adds, on extracted
# parasitics.
# With the lower row fed from the channels, 30 rounds of overflow removal left 27 tracks short in 24
# gcells of the row channel beside the channel junctions, falling from 93 five rounds before, so the
# router gets 60.
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/route.inputs $(TOP_STAMPS)/cts.done
	$(call stamp_start)
	@echo "nyssa_bmu: global route"
	$(TOP_FLOW_ORFS) SKIP_INCREMENTAL_REPAIR=1 \
	  GLOBAL_ROUTE_ARGS="-congestion_iterations 60 -congestion_report_iter_step 10 -verbose" do-5_1_grt
	$(call stamp_end)
	@touch $@

# Detailed routing is most of the top's run and nothing else runs beside it,
# so it takes fourteen threads where the stages before it take four.
TOP_ROUTE_CORES = 14

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/grt.done
	@echo "nyssa_bmu: detailed route and fill cells"
	$(TOP_FLOW_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

# The GDS holds the routed partitions, so it waits for the slice's own.
$(TOP_STAMPS)/gds.done: $(TOP_STAMPS)/finish.inputs $(TOP_STAMPS)/eco.done
	$(call stamp_start)
	@test -s $(BAND_SLICE_GDS) || { echo "nyssa_bmu: no partition GDS at $(BAND_SLICE_GDS)"; exit 1; }
	@echo "nyssa_bmu: final database, extraction, reports and GDS"
	$(TOP_FLOW_ORFS) BAND_SLICE_GDS=$(BAND_SLICE_GDS) PRE_FINAL_REPORT_TCL=$(abspath flow/nyssa_bmu/pre_final_report.tcl) \
	  do-finish do-gds
	$(call stamp_end)
	@touch $@

.PHONY: floorplan-nyssa_bmu place-nyssa_bmu early-nyssa_bmu image-nyssa_bmu bumps-nyssa_bmu
floorplan-nyssa_bmu: $(TOP_STAMPS)/floorplan.done

place-nyssa_bmu: $(TOP_STAMPS)/place.done image-nyssa_bmu
	@grep -h "^placed:" $(TOP_BUILD)/logs/asap7/nyssa_bmu/base/3_5_place_dp.log

image-nyssa_bmu: $(TOP_STAMPS)/place.done
	@echo "nyssa_bmu: layout picture"
	QT_QPA_PLATFORM=offscreen NYSSA_BMU_ODB=$(TOP_RESULTS)/3_place.odb NYSSA_BMU_IMAGE=runs/nyssa_bmu_placed.png \
	  openroad -gui -no_splash -exit flow/nyssa_bmu/placed_image.tcl

early-nyssa_bmu: $(TOP_STAMPS)/place.done
	signoff run signoff/nyssa_bmu.toml --early $(TOP_RESULTS)/3_place.odb

bumps-nyssa_bmu: $(TOP_STAMPS)/floorplan.done
	NYSSA_BMU_ODB=$(TOP_RESULTS)/2_floorplan.odb NYSSA_BMU_BUMPS=signoff/nyssa_bmu.bumps.toml \
	  openroad -python -no_splash -exit scripts/gen_bumps.py

.PHONY: cts-nyssa_bmu grt-nyssa_bmu route-nyssa_bmu gds-nyssa_bmu routed-image-nyssa_bmu
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/nyssa_bmu/base
TOP_LOGS = $(TOP_BUILD)/logs/asap7/nyssa_bmu/base
BAND_SLICE_GDS ?= build/band_slice/results/asap7/band_slice/base/6_final.gds

cts-nyssa_bmu: $(TOP_STAMPS)/cts.done
	@cat $(TOP_REPORTS)/4_cts_clock.rpt
	@sed -n '1,3p' $(TOP_REPORTS)/4_cts_summary.rpt
	@tail -2 $(TOP_REPORTS)/4_cts_summary.rpt

grt-nyssa_bmu: $(TOP_STAMPS)/grt.done
	@grep -h "Total" $(TOP_LOGS)/5_1_grt.log | tail -1
	@sed -n '1,3p' $(TOP_REPORTS)/5_1_grt_summary.rpt
	@tail -2 $(TOP_REPORTS)/5_1_grt_summary.rpt

route-nyssa_bmu: $(TOP_STAMPS)/route.done
	@grep -h "Total number of violations\|violations =" $(TOP_LOGS)/5_2_route.log | tail -1

gds-nyssa_bmu: $(TOP_STAMPS)/gds.done routed-image-nyssa_bmu
	@sed -n '1,3p' $(TOP_REPORTS)/6_final_summary.rpt
	@tail -2 $(TOP_REPORTS)/6_final_summary.rpt
	@ls -l $(TOP_RESULTS)/6_final.gds

routed-image-nyssa_bmu: $(TOP_STAMPS)/gds.done
	QT_QPA_PLATFORM=offscreen NYSSA_BMU_ODB=$(TOP_RESULTS)/6_final.odb NYSSA_BMU_IMAGE=runs/nyssa_bmu_routed.png \
	  openroad -gui -no_splash -exit flow/nyssa_bmu/routed_image.tcl

# Flat timing and clocks through both levels, one sta session a corner
# Each mode and corner first gets the top's SDC as read on the routed top in an openroad session of that
# corner alone, with sign-off's parasitics and settings, so that the flat session's port budgets count
# from the register that sign-off chooses.
.PHONY: flat-timing clock-report
FLAT_OUT = $(TOP_BUILD)/reports/flat
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_SDC_ORFS = $(ORFS) DESIGN_CONFIG=flow/nyssa_bmu/config.mk WORK_HOME=$(FLAT_OUT)/work \
  BAND_SLICE_VIEWS=$(SLICE_VIEWS) NUM_CORES=4 run RUN_SCRIPT=flow/handoff/constraints.tcl \
  HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_SDC=constraints/nyssa_bmu.sdc \
  NYSSA_BMU_PORT_DRIVERS=1 NYSSA_BMU_SCAN_EN_FREE=0

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  tag=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  echo "flat timing: mode $$mode, $$corner corner"; \
	  spef=$$(python3 scripts/signoff_parasitics.py --level nyssa_bmu --odb $(TOP_RESULTS)/6_final.odb \
	    --signoff build/signoff --corner $$tag) || { echo "flat timing: no top parasitics at $$corner"; status=1; continue; }; \
	  rm -f $(FLAT_OUT)/$${mode}_$$corner.sdc $(FLAT_OUT)/$${mode}_$$corner.clocks; \
	  $(FLAT_SDC_ORFS) RUN_LOG_NAME_STEM=flat_sdc_$${mode}_$$corner HANDOFF_CORNER=$$corner SIGNOFF_MODE=$$mode \
	    HANDOFF_SPEF=$$spef HANDOFF_MACRO_LIBS=$(SLICE_VIEWS)/band_slice_$$corner.lib \
	    HANDOFF_LIBERTY_COPIES=$(abspath $(FLAT_OUT))/liberty HANDOFF_CLOCKS=$(abspath $(FLAT_OUT))/$${mode}_$$corner.clocks \
	    HANDOFF_MODE_SDC=$(abspath $(FLAT_OUT))/$${mode}_$$corner.sdc > $(FLAT_OUT)/$${mode}_$$corner.sdc.log 2>&1 \
	    || { echo "flat timing: no constraints for mode $$mode at $$corner (log $(FLAT_OUT)/$${mode}_$$corner.sdc.log)"; \
	         status=1; continue; }; \
	  grep "port budgets\|mean arrival" $(FLAT_OUT)/$${mode}_$$corner.sdc.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) FLAT_SDC=$(FLAT_OUT)/$${mode}_$$corner.sdc \
	    FLAT_CLOCKS=$(FLAT_OUT)/$${mode}_$$corner.clocks \
	    sta -no_splash -exit scripts/flat_timing.tcl || status=1; \
	done; done; \
	exit $$status

clock-report:
	@mkdir -p $(FLAT_OUT)
	FLAT_CORNER=slow FLAT_OUT=$(FLAT_OUT) sta -no_splash -exit scripts/clock_report.tcl
	FLAT_CORNER=fast FLAT_OUT=$(FLAT_OUT) sta -no_splash -exit scripts/clock_report.tcl
