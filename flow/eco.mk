# Timing ECO on the routed databases

# Repair margins
# Setup and hold margins are in ps above sign-off's own uncertainty, slew and load margins in percent of
# the Liberty limit. The hold buffers are capped at a share of the cells.
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 3
ECO_SLEW_MARGIN ?= 0
ECO_CAP_MARGIN ?= 0
ECO_HOLD_BUFFER_PERCENT ?= 5
ECO_CORES ?= 4
# The top's ECO routes alone on the machine, and on four threads its route took 117 minutes.
TOP_ECO_CORES ?= 14
ECO_SCRIPT = flow/nyssa_bmu/eco.tcl
ECO_SETTINGS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
  ECO_HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT)

# Top level limits
# The top's repair aims 20% under the slew limit, since its routed nets came out up to 14% slower than the
# repair's estimate (35 pins over in the fourth pass). Clock pins over 55 ps at SS get their leaf split, and
# hold at the partition edges is repaired against 20 ps of uncertainty, 12 ps over the SDC's (eco.tcl gives
# the reasons). The sizing of partition input drivers (ECO_INPUT_SLEW) is off: in the run that had it at
# 200 ps (248 drivers up to x8), the ECO's detailed route restarted once for DRT-1231 and then stalled at
# about 1,310 violations from its 3rd optimization iteration. Which of the two caused the stall was not isolated
# (fifth pass, runs/nyssa_bmu_closure.rst).
TOP_ECO_SETTINGS = $(filter-out ECO_SLEW_MARGIN=%,$(ECO_SETTINGS)) ECO_SLEW_MARGIN=20 ECO_CLOCK_SLEW=55 \
  ECO_INPUT_SLEW=0 ECO_EDGE_HOLD_UNCERTAINTY=20

# Stamp the script and the margins
# $(1) the level's settings
define eco_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(ECO_SCRIPT) flow/nyssa_bmu/net_names.tcl; echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run the three sessions of the ECO
# The repair and the check run only when the measurement leaves a list of repairs.
# $(1) the level's ORFS command, $(2) its results folder, $(3) its threads, $(4) its settings
define eco_run
	$(1) NUM_CORES=$(3) $(4) ECO_STEP=measure run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_measure
	if test -f $(2)/5_4_eco.todo; then \
	  $(1) NUM_CORES=$(3) $(4) ECO_STEP=repair run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_repair && \
	  $(1) NUM_CORES=$(3) $(4) ECO_STEP=check run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_check; \
	fi
endef

# band_slice
$(SLICE_STAMPS)/eco.inputs: FORCE
	$(call eco_stamp,$(ECO_SETTINGS))

$(SLICE_STAMPS)/eco.done: $(SLICE_STAMPS)/eco.inputs $(SLICE_STAMPS)/route.done
	@echo "band_slice: timing ECO on the routed database"
	$(call eco_run,$(SLICE_ORFS),$(SLICE_RESULTS),$(ECO_CORES),$(ECO_SETTINGS))
	@touch $@

# nyssa_bmu
$(TOP_STAMPS)/eco.inputs: FORCE
	$(call eco_stamp,$(TOP_ECO_SETTINGS))

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.inputs $(TOP_STAMPS)/route.done
	@echo "nyssa_bmu: timing ECO on the routed database"
	$(call eco_run,$(TOP_FLOW_ORFS) ECO_SDC=$(abspath constraints/nyssa_bmu.sdc),$(TOP_RESULTS),$(TOP_ECO_CORES),$(TOP_ECO_SETTINGS))
	@touch $@

.PHONY: timing-eco-band_slice timing-eco-nyssa_bmu
timing-eco-band_slice: $(SLICE_STAMPS)/eco.done
	@cat $(SLICE_REPORTS)/5_4_eco.rpt

timing-eco-nyssa_bmu: $(TOP_STAMPS)/eco.done
	@cat $(TOP_BUILD)/reports/asap7/nyssa_bmu/base/5_4_eco.rpt
