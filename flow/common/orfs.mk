# Flow driver

FLOW_HOME ?= /opt/orfs/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME)

# The platform config assigns DONT_USE_CELLS after the design config, so the
# list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Stamp a stage's inputs by content
# X.inputs holds the sha256sum of the stage's files and, when given, a line of
# settings. It is rewritten only when that content changes, so that a stage
# reruns after an edit and never after a mere touch. The lines carry + so
# that make -n runs them, and so lists only the stages that would run.
define content_stamp
	+@mkdir -p $(dir $@)
	+@{ sha256sum $(1)$(if $(2), && echo "$(2)"); } > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Stamp a stage with what it ran with
# A stage hashes its stamp's files again as its recipe starts (stamp_start)
# and keeps that content as its stamp once it succeeds (stamp_end), because
# make reaches a stamp as it walks the graph, which can be hours before a late
# stage runs. The stamp keeps the time at which the stage started, so that the
# stage's output stays newer.
stage_stamp = $(filter %.inputs,$^)
stamp_hash_line = '^[0-9a-f]{64}  '

define stamp_start
	@grep -E $(stamp_hash_line) $(stage_stamp) | cut -c 67- | xargs -r -d '\n' sha256sum > $(stage_stamp).started
	@grep -vE $(stamp_hash_line) $(stage_stamp) >> $(stage_stamp).started || true
endef

define stamp_end
	@if cmp -s $(stage_stamp).started $(stage_stamp); then rm $(stage_stamp).started; \
	else mv $(stage_stamp).started $(stage_stamp); echo "$(notdir $(stage_stamp)): inputs changed since make began, stamped as the stage read them"; fi
endef

.PHONY: FORCE
FORCE:
