# Hand-off views

# Sources of the views
# The defaults are the current build. Name copies to build from them instead,
# for example HANDOFF_TOP_RESULTS=build/copy/nyssa_bmu.
HANDOFF_OUT ?= build/handoff
HANDOFF_SLICE_RESULTS ?= build/band_slice/results/asap7/band_slice/base
HANDOFF_TOP_RESULTS ?= build/nyssa_bmu/results/asap7/nyssa_bmu/base
HANDOFF_SLICE_VIEWS ?= build/band_slice/views
HANDOFF_SIGNOFF ?= build/signoff
# Each OpenROAD session takes HANDOFF_CORES threads, so lower it under make -j.
HANDOFF_CORES ?= 4

HANDOFF_LEVELS = band_slice nyssa_bmu
HANDOFF_CORNERS = slow fast typical
HANDOFF_EARLY_CORNERS = slow fast
HANDOFF_MODES = func shift
HANDOFF_STAMPS = $(HANDOFF_OUT)/stamps
HANDOFF_SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# Settings of each level
handoff_results.band_slice = $(HANDOFF_SLICE_RESULTS)
handoff_results.nyssa_bmu = $(HANDOFF_TOP_RESULTS)
handoff_config.band_slice = flow/band_slice/config.mk
handoff_config.nyssa_bmu = flow/nyssa_bmu/config.mk
handoff_sdc_prefix.band_slice = SLICE
handoff_sdc_prefix.nyssa_bmu = NYSSA_BMU
handoff_supply_layer.nyssa_bmu = M9

# The stem of every rule below is LEVEL/LEVEL or LEVEL/LEVEL_CORNER (or _MODE)
handoff_level = $(patsubst %/,%,$(dir $*))
handoff_results = $(handoff_results.$(handoff_level))
handoff_variant = $(lastword $(subst _, ,$(notdir $*)))
handoff_sdc = constraints/$(handoff_level).sdc

# The top is timed against the partitions' own views of the same corner.
handoff_macro_libs = $(if $(filter nyssa_bmu,$(handoff_level)),$(HANDOFF_SLICE_VIEWS)/band_slice_$(1).lib,$(HANDOFF_SRAM_LIBS))

handoff_orfs = $(ORFS) DESIGN_CONFIG=$(handoff_config.$(handoff_level)) WORK_HOME=$(HANDOFF_OUT)/work/$(handoff_level) \
  BAND_SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) NUM_CORES=$(HANDOFF_CORES) run

# Keep the stamps, which make would otherwise delete as intermediate files
.PRECIOUS: $(HANDOFF_STAMPS)/%.gds.inputs $(HANDOFF_STAMPS)/%.v.inputs $(HANDOFF_STAMPS)/%.lef.inputs \
  $(HANDOFF_STAMPS)/%.spef.inputs $(HANDOFF_STAMPS)/%_parasitics.txt.inputs $(HANDOFF_STAMPS)/%.lib.inputs \
  $(HANDOFF_STAMPS)/%.sdc.inputs $(HANDOFF_STAMPS)/%.arcs.inputs

# Check that every input exists and is not empty, then stamp its content
define handoff_stamp
	@for input in $(1); do \
	  test -s $$input || { echo "handoff: missing or empty input $$input for $(notdir $@)"; exit 1; }; \
	done
	$(call content_stamp,$(1))
endef

# Check that an output exists and is not empty, then put it in place
define handoff_finish
	@test -s $(1).partial || { echo "handoff: no output $(1)"; rm -f $(1).partial; exit 1; }
	@mv $(1).partial $(1)
	@echo "handoff: wrote $(1)"
endef

# Every file of the hand-off
handoff_files = $(foreach level,$(1),$(addprefix $(HANDOFF_OUT)/$(level)/$(level), \
  .gds .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach corner,$(HANDOFF_EARLY_CORNERS),_$(corner)_early.lib) \
  _parasitics.txt $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) .arcs.txt))

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/$(level)/SHA256SUMS)
	@echo "handoff: views of $(HANDOFF_LEVELS) in $(HANDOFF_OUT)"

# make signoff builds the hand-off after its checks, whatever their outcome,
# because the hand-off goes on from the best routed database while sign-off
# is open.

# layout and netlist
$(HANDOFF_STAMPS)/%.gds.inputs: FORCE
	$(call handoff_stamp,$(handoff_results)/6_final.gds)

$(HANDOFF_OUT)/%.gds: $(HANDOFF_STAMPS)/%.gds.inputs
	$(call stamp_start)
	@mkdir -p $(dir $@)
	cp $(handoff_results)/6_final.gds $@.partial
	$(call handoff_finish,$@)
	$(call stamp_end)

$(HANDOFF_STAMPS)/%.v.inputs: FORCE
	$(call handoff_stamp,$(handoff_results)/6_final.v)

$(HANDOFF_OUT)/%.v: $(HANDOFF_STAMPS)/%.v.inputs
	$(call stamp_start)
	@mkdir -p $(dir $@)
	cp $(handoff_results)/6_final.v $@.partial
	$(call handoff_finish,$@)
	$(call stamp_end)

# abstract
$(HANDOFF_STAMPS)/%.lef.inputs: FORCE
	$(call handoff_stamp,$(handoff_results)/6_final.odb flow/handoff/abstract.tcl)

$(HANDOFF_OUT)/%.lef: $(HANDOFF_STAMPS)/%.lef.inputs
	$(call stamp_start)
	@mkdir -p $(dir $@)
	@echo "handoff: $(handoff_level) abstract"
	$(handoff_orfs) RUN_SCRIPT=flow/handoff/abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract \
	  HANDOFF_ODB=$(handoff_results)/6_final.odb HANDOFF_LEF=$@.partial \
	  HANDOFF_SUPPLY_LAYER=$(handoff_supply_layer.$(handoff_level)) > /dev/null
	$(call handoff_finish,$@)
	$(call stamp_end)

# Parasitics of every corner
# The kit has one set of extraction rules, so every corner gets the same
# extraction. The notes file says where each corner's copy comes from.
handoff_signoff = $(HANDOFF_SIGNOFF)/$(handoff_level)

$(HANDOFF_STAMPS)/%.spef.inputs: FORCE
	$(call handoff_stamp,$(handoff_results)/6_final.spef $(handoff_results)/6_final.odb flow/handoff/parasitics.sh \
	  $(wildcard $(handoff_signoff)/layout/final.odb $(handoff_signoff)/parasitics/*.spef))

$(HANDOFF_OUT)/%.spef: $(HANDOFF_STAMPS)/%.spef.inputs
	$(call stamp_start)
	@mkdir -p $(dir $@)
	bash flow/handoff/parasitics.sh copy $(handoff_level) $(handoff_results) $(handoff_signoff) $@ $(handoff_variant)
	$(call stamp_end)

$(HANDOFF_STAMPS)/%_parasitics.txt.inputs: FORCE $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/%_$(corner).spef)
	$(call handoff_stamp,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$*_$(corner).spef) flow/handoff/parasitics.sh)

$(HANDOFF_OUT)/%_parasitics.txt: $(HANDOFF_STAMPS)/%_parasitics.txt.inputs
	$(call stamp_start)
	bash flow/handoff/parasitics.sh notes $(handoff_level) $(handoff_results) $(handoff_signoff) $@
	@test -s $@ || { echo "handoff: no $@"; exit 1; }
	$(call stamp_end)

# Timing models, one openroad session a corner
# Each session reads mode func with scan_en free, so that the model keeps the
# scan arcs, and with sign-off's port drivers, so that the port budgets count
# from sign-off's register. The script clears the clock ports' drivers
# before it writes the model, and the data inputs keep theirs. The models
# read the flow's own extraction, which every corner's SPEF repeats.
$(HANDOFF_STAMPS)/%.lib.inputs: FORCE
	$(call handoff_stamp,$(handoff_results)/6_final.odb $(handoff_results)/6_final.spef $(handoff_sdc) \
	  $(call handoff_macro_libs,$(handoff_variant)) flow/handoff/timing_model.tcl)

$(HANDOFF_OUT)/%.lib: $(HANDOFF_STAMPS)/%.lib.inputs
	$(call stamp_start)
	@mkdir -p $(dir $@)
	@echo "handoff: $(handoff_level) $(handoff_variant) timing model"
	$(handoff_orfs) RUN_SCRIPT=flow/handoff/timing_model.tcl RUN_LOG_NAME_STEM=handoff_$(handoff_variant) \
	  HANDOFF_DESIGN=$(handoff_level) HANDOFF_CORNER=$(handoff_variant) \
	  HANDOFF_MACRO_LIBS="$(call handoff_macro_libs,$(handoff_variant))" \
	  HANDOFF_ODB=$(handoff_results)/6_final.odb HANDOFF_SPEF=$(handoff_results)/6_final.spef \
	  HANDOFF_SDC=$(handoff_sdc) HANDOFF_LIB=$@.partial SIGNOFF_MODE=func \
	  $(handoff_sdc_prefix.$(handoff_level))_PORT_DRIVERS=1 $(handoff_sdc_prefix.$(handoff_level))_SCAN_EN_FREE=1 \
	  $(if $(filter $(HANDOFF_EARLY_CORNERS),$(handoff_variant)),HANDOFF_EARLY_LIB=$(HANDOFF_OUT)/$*_early.lib.partial) > /dev/null
	$(call handoff_finish,$@)
	$(if $(filter $(HANDOFF_EARLY_CORNERS),$(handoff_variant)),$(call handoff_finish,$(HANDOFF_OUT)/$*_early.lib))
	$(call stamp_end)

# The sessions of the slow and fast corners also write the early side of their clock-to-output
$(HANDOFF_OUT)/%_slow_early.lib: $(HANDOFF_OUT)/%_slow.lib
	@test -s $@ || { echo "handoff: no $@, which the session of $(notdir $<) writes"; exit 1; }

$(HANDOFF_OUT)/%_fast_early.lib: $(HANDOFF_OUT)/%_fast.lib
	@test -s $@ || { echo "handoff: no $@, which the session of $(notdir $<) writes"; exit 1; }

# Constraints of each mode, as sign-off reads them
# The written file must name the reference registers of sign-off's constraints
# as read at the slow corner.
handoff_signoff_sdc = $(handoff_signoff)/timing/$(handoff_variant)/SS/effective.sdc

$(HANDOFF_STAMPS)/%.sdc.inputs: FORCE
	$(call handoff_stamp,$(handoff_results)/6_final.odb $(handoff_results)/6_final.spef $(handoff_sdc) \
	  $(call handoff_macro_libs,slow) flow/handoff/constraints.tcl scripts/clock_gate_liberty.py \
	  scripts/reference_pins.tcl $(handoff_signoff_sdc))

$(HANDOFF_OUT)/%.sdc: $(HANDOFF_STAMPS)/%.sdc.inputs
	$(call stamp_start)
	@mkdir -p $(dir $@)
	@echo "handoff: $(handoff_level) constraints of mode $(handoff_variant)"
	$(handoff_orfs) RUN_SCRIPT=flow/handoff/constraints.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(handoff_variant) \
	  HANDOFF_MACRO_LIBS="$(call handoff_macro_libs,slow)" \
	  HANDOFF_ODB=$(handoff_results)/6_final.odb HANDOFF_SPEF=$(handoff_results)/6_final.spef \
	  HANDOFF_SDC=$(handoff_sdc) HANDOFF_MODE_SDC=$@.partial SIGNOFF_MODE=$(handoff_variant) \
	  HANDOFF_LIBERTY_COPIES=$(abspath $(HANDOFF_OUT))/liberty HANDOFF_SIGNOFF_SDC=$(handoff_signoff_sdc) \
	  $(handoff_sdc_prefix.$(handoff_level))_PORT_DRIVERS=1 $(handoff_sdc_prefix.$(handoff_level))_SCAN_EN_FREE=0 > /dev/null
	$(call handoff_finish,$@)
	$(call stamp_end)

# Arcs of the timing models, one sta session a corner
$(HANDOFF_STAMPS)/%.arcs.inputs: FORCE $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/%_$(corner).lib)
	$(call handoff_stamp,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$*_$(corner).lib) \
	  flow/handoff/check_views.py flow/handoff/check_liberty.tcl)

$(HANDOFF_OUT)/%.arcs.txt: $(HANDOFF_STAMPS)/%.arcs.inputs
	$(call stamp_start)
	python3 flow/handoff/check_views.py --design $(handoff_level) --views $(dir $@) --out $@.partial
	$(call handoff_finish,$@)
	$(call stamp_end)

# Checksums of every file of a level
$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF_OUT)/$(level)/SHA256SUMS: $(call handoff_files,$(level))))
$(HANDOFF_OUT)/%/SHA256SUMS:
	cd $(dir $@) && sha256sum $(notdir $^) > SHA256SUMS.partial
	$(call handoff_finish,$@)

# Tables of doc/integration.rst, from the hand-off and the routed top
INTEGRATION_TABLES ?= doc/integration_tables.rst

.PHONY: integration-tables
integration-tables: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/$(level)/SHA256SUMS)
	openroad -python -no_splash -exit scripts/integration_tables.py --odb $(HANDOFF_TOP_RESULTS)/6_final.odb \
	  --handoff $(HANDOFF_OUT) --report $(HANDOFF_SIGNOFF)/nyssa_bmu/report.json --out $(INTEGRATION_TABLES).partial
	$(call handoff_finish,$(INTEGRATION_TABLES))

# Port timing of the top's models at chip level, at SS and FF
# The check reads the hand-off models and sign-off's timing folders as they
# stand and builds neither, so run it after make signoff.
model_ports_cells.slow = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
model_ports_cells.fast = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
model_ports = MODEL_PORTS_CORNER=$(1) MODEL_PORTS_CELLS="$(model_ports_cells.$(1))" \
  MODEL_PORTS_HANDOFF=$(HANDOFF_OUT) MODEL_PORTS_SIGNOFF=$(HANDOFF_SIGNOFF) \
  sta -no_splash -exit -threads 2 scripts/model_ports.tcl

.PHONY: model-ports
model-ports:
	@$(call model_ports,slow); slow=$$?; \
	$(call model_ports,fast); fast=$$?; \
	test $$slow -eq 0 -a $$fast -eq 0
