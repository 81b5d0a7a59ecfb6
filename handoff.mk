# HAND-OFF VIEWS
# Both levels' views for the chip, from their final databases, in
# $(HANDOFF). Every timing model is written in a session of its own, one level,
# mode and corner each, and so are each level's constraints for a mode. The
# top's models and constraints read the partition's models of the same mode.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_MODES := func_hr func_sv shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_ENV = FLOW_BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK)

handoff_layout = $(addprefix $(BUILD)/$(1)/,final.odb final.v final.spef final_slow.spef final_fast.spef)
handoff_models = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(mode)_$(corner).lib))
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)_$(mode).sdc)
handoff_physical = $(HANDOFF)/$(1).v $(HANDOFF)/$(1)_physical.v
handoff_spef = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef)
handoff_views = $(HANDOFF)/$(1).gds $(HANDOFF)/$(1).lef $(call handoff_models,$(1)) $(call handoff_sdc,$(1)) \
    $(call handoff_physical,$(1)) $(call handoff_spef,$(1)) $(HANDOFF)/$(1)_pins.txt

HANDOFF_NEEDS_trk_bank := $(call handoff_models,trk_ant)
HANDOFF_SDC_NEEDS_trk_ant := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/trk_bank_$(mode).correlator)
HANDOFF_SDC_NEEDS_trk_bank := $(call handoff_models,trk_ant)

# The models give back the insertion that the timer folds into the resets'
# recovery arcs, and the partition's pad the arcs that its lumped pin wires
# make optimistic.
HANDOFF_MODEL_SCRIPT_trk_ant := flow/handoff_models.tcl
HANDOFF_MODEL_SCRIPT_trk_bank := flow/handoff_models_top.tcl

define handoff_rules
$(HANDOFF_WORK)/$(1)_models.sum: FORCE $(BUILD)/$(1)/settings.digest $(BUILD)/$(1)/final.gds $(HANDOFF_NEEDS_$(1))
	$$(call stamp,$(call handoff_layout,$(1)) $(HANDOFF_NEEDS_$(1)) $(BUILD)/$(1)/settings.digest $(FLOW_FILES) constraints/$(1).sdc $(HANDOFF_MODEL_SCRIPT_$(1)))

$(call handoff_models,$(1)) &: $(HANDOFF_WORK)/$(1)_models.sum
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_VIEW=model SIGNOFF_MODE=$$$$mode FLOW_CORNER=$$$$corner FLOW_LEVEL=$(1) $(HANDOFF_ENV) \
	    $(PNR) -log $(HANDOFF_WORK)/$(1)_$$$${mode}_$$$$corner.log $(HANDOFF_MODEL_SCRIPT_$(1)) > /dev/null || exit 1; \
	  grep -h '^handoff:' $(HANDOFF_WORK)/$(1)_$$$${mode}_$$$$corner.log; \
	done; done

$(HANDOFF_WORK)/$(1)_physical.sum: FORCE $(BUILD)/$(1)/settings.digest $(BUILD)/$(1)/final.gds
	$$(call stamp,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/settings.digest flow/handoff_views.tcl)

$(call handoff_physical,$(1)) $(if $(filter trk_bank,$(1)),$(HANDOFF)/$(1).lef) &: $(HANDOFF_WORK)/$(1)_physical.sum
	HANDOFF_VIEW=physical FLOW_LEVEL=$(1) $(HANDOFF_ENV) $(PNR) -log $(HANDOFF_WORK)/$(1)_physical.log flow/handoff_views.tcl > /dev/null
	grep -h '^handoff:' $(HANDOFF_WORK)/$(1)_physical.log

$(HANDOFF_WORK)/$(1)_sdc.sum: FORCE $(BUILD)/$(1)/settings.digest $(BUILD)/$(1)/final.gds $(HANDOFF_SDC_NEEDS_$(1))
	$$(call stamp,$(call handoff_layout,$(1)) $(HANDOFF_SDC_NEEDS_$(1)) $(BUILD)/$(1)/settings.digest $(FLOW_FILES) constraints/$(1).sdc flow/handoff_sdc.tcl)

$(call handoff_sdc,$(1)) $(if $(filter trk_bank,$(1)),$(HANDOFF_SDC_NEEDS_trk_ant)) &: $(HANDOFF_WORK)/$(1)_sdc.sum
	for mode in $(HANDOFF_MODES); do \
	  SIGNOFF_MODE=$$$$mode FLOW_LEVEL=$(1) $(HANDOFF_ENV) \
	    $(PNR) -log $(HANDOFF_WORK)/$(1)_$$$${mode}_sdc.log flow/handoff_sdc.tcl > /dev/null || exit 1; \
	  grep -h '^handoff:' $(HANDOFF_WORK)/$(1)_$$$${mode}_sdc.log; \
	done

# The as-built pin order, checked against the interface on the way.
$(HANDOFF)/$(1)_pins.txt: $(BUILD)/$(1)/final.def scripts/pin_order.py
	@mkdir -p $$(@D)
	python3 scripts/pin_order.py $(1) $(BUILD)/$(1)/final.def $$@

# The flow writes the GDS with the partitions merged in, and the parasitics of
# every corner, in its final stage. The typical corner is the nominal
# extraction.
$(HANDOFF)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)_typ.spef: $(BUILD)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)_slow.spef $(HANDOFF)/$(1)_fast.spef: $(HANDOFF)/$(1)_%.spef: $(BUILD)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final_$$*.spef $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# The partition's abstract is the one that the top was built on.
$(HANDOFF)/trk_ant.lef: $(BUILD)/trk_ant/trk_ant.lef
	@mkdir -p $(@D)
	cp $< $@

# MANIFEST
HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(call handoff_views,$(level)))

# Each view names its release, and with HANDOFF_PREVIOUS, the manifest of the
# release before, a view equal to that release's keeps its release.
HANDOFF_RELEASE ?= 2.0
HANDOFF_PREVIOUS ?=

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --release $(HANDOFF_RELEASE) $(if $(HANDOFF_PREVIOUS),--previous $(HANDOFF_PREVIOUS)) \
	    --source $(BUILD)/trk_ant/final.odb --source $(BUILD)/trk_bank/final.odb $@ $(HANDOFF_VIEWS)

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.txt

# MODEL CHECK
# Modes and corners of the model check at both levels below.
MODEL_CHECK_MODES ?= $(HANDOFF_MODES)
MODEL_CHECK_CORNERS ?= $(HANDOFF_CORNERS)

# PORT TIMING AGAINST THE CHIP'S CONSTRAINTS
# The routed top on the partition's models, timed once with its own
# constraints and once with the hand-off constraints of the mode, in every mode
# and corner, and the worst slack of each port group under both, with the
# misses under the chip's constraints. The hand-off views must be written
# first.
PORT_TIMING_MODES ?= $(HANDOFF_MODES)
PORT_TIMING_CORNERS ?= $(HANDOFF_CORNERS)
PORT_TIMING_HANDOFF ?= $(HANDOFF)
PORT_TIMING_OUT ?= $(BUILD)/port_timing
PORT_TIMING_ENV = FLOW_BUILD=$(BUILD) PORT_TIMING_HANDOFF=$(PORT_TIMING_HANDOFF) PORT_TIMING_OUT=$(PORT_TIMING_OUT) \
    PORT_TIMING_MODES="$(PORT_TIMING_MODES)" PORT_TIMING_CORNERS="$(PORT_TIMING_CORNERS)"

.PHONY: port-timing
port-timing:
	mkdir -p $(PORT_TIMING_OUT)
	rm -f $(PORT_TIMING_OUT)/*.slack $(PORT_TIMING_OUT)/port_timing.txt
	status=0; for mode in $(PORT_TIMING_MODES); do for corner in $(PORT_TIMING_CORNERS); do for constraints in project handoff; do \
	  PORT_TIMING_CONSTRAINTS=$$constraints SIGNOFF_MODE=$$mode FLOW_CORNER=$$corner $(PORT_TIMING_ENV) \
	    $(PNR) -log $(PORT_TIMING_OUT)/$${constraints}_$${mode}_$$corner.log scripts/port_timing.tcl > /dev/null || status=1; \
	done; done; done; \
	grep -h '^FAIL' $(PORT_TIMING_OUT)/*.log; \
	PORT_TIMING_STEP=compare $(PORT_TIMING_ENV) tclsh scripts/port_timing.tcl || status=1; \
	exit $$status

# PARTITION ALONE UNDER ITS HAND-OFF CONSTRAINTS
# The routed partition with its own parasitics, timed under the constraints
# that the chip receives for it, in every mode and corner, with the worst
# setup and hold slack of each port. A miss no worse than the pending row
# partition_handoff_timing is reported as listed.
PARTITION_HANDOFF_OUT ?= $(BUILD)/partition_handoff
PARTITION_HANDOFF_PENDING ?= signoff/pending

.PHONY: partition-handoff-timing
partition-handoff-timing: $(call handoff_sdc,trk_ant) $(BUILD)/trk_ant/final.spef
	mkdir -p $(PARTITION_HANDOFF_OUT)
	rm -f $(PARTITION_HANDOFF_OUT)/*.txt
	status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  SIGNOFF_MODE=$$mode FLOW_CORNER=$$corner FLOW_BUILD=$(BUILD) PARTITION_HANDOFF_DIR=$(HANDOFF) \
	    PARTITION_HANDOFF_OUT=$(PARTITION_HANDOFF_OUT) PARTITION_HANDOFF_PENDING=$(PARTITION_HANDOFF_PENDING) \
	    $(PNR) -log $(PARTITION_HANDOFF_OUT)/$${mode}_$$corner.log scripts/partition_handoff_timing.tcl > /dev/null || status=1; \
	  grep -h '^FAIL\|^LISTED\|^partition_handoff' $(PARTITION_HANDOFF_OUT)/$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# The same check seen to fail: func_hr at the slow corner with an empty
# pending list.
.PHONY: partition-handoff-timing-bad
partition-handoff-timing-bad: $(call handoff_sdc,trk_ant) $(BUILD)/trk_ant/final.spef
	mkdir -p $(PARTITION_HANDOFF_OUT)_bad
	: > $(PARTITION_HANDOFF_OUT)_bad/pending
	if SIGNOFF_MODE=func_hr FLOW_CORNER=slow FLOW_BUILD=$(BUILD) PARTITION_HANDOFF_DIR=$(HANDOFF) \
	    PARTITION_HANDOFF_OUT=$(PARTITION_HANDOFF_OUT)_bad PARTITION_HANDOFF_PENDING=$(PARTITION_HANDOFF_OUT)_bad/pending \
	    $(PNR) -log $(PARTITION_HANDOFF_OUT)_bad/func_hr_slow.log scripts/partition_handoff_timing.tcl > /dev/null; then \
	  echo "partition_handoff: passed with an empty pending list"; exit 1; fi
	grep -q '^FAIL func_hr slow: .* misses setup' $(PARTITION_HANDOFF_OUT)_bad/func_hr_slow.log || { echo "partition_handoff: no miss named"; exit 1; }
	echo "partition_handoff: fails with an empty pending list, as it must"

# MODEL CHECK AT BOTH LEVELS
# The partition's models against flat timing of the top, and the top's own
# models against the routed top. The partition's sessions time the top on the
# partition's models and flat; the top's time a wrapper with the
# top's model in place of the block, with the hand-off constraints, against
# the routed top with the partitions' netlists and parasitics. One compare
# judges both levels, group by group and, at the top, port by port.
MODEL_CHECK_LEVELS_OUT ?= $(BUILD)/model_check_levels
MODEL_CHECK_LEVELS_REASONS ?= signoff/model_reasons
MODEL_CHECK_LEVELS_ENV = FLOW_BUILD=$(BUILD) MODEL_CHECK_MODELS=$(HANDOFF) \
    MODEL_CHECK_MODES="$(MODEL_CHECK_MODES)" MODEL_CHECK_CORNERS="$(MODEL_CHECK_CORNERS)"

.PHONY: model-check-levels
model-check-levels: $(call handoff_models,trk_ant) $(call handoff_models,trk_bank) $(call handoff_sdc,trk_bank) \
    $(BUILD)/trk_ant/final.spef $(BUILD)/trk_bank/final.spef
	mkdir -p $(MODEL_CHECK_LEVELS_OUT)/partition $(MODEL_CHECK_LEVELS_OUT)/top
	rm -f $(MODEL_CHECK_LEVELS_OUT)/partition/*.slack $(MODEL_CHECK_LEVELS_OUT)/top/*.slack
	status=0; for mode in $(MODEL_CHECK_MODES); do for corner in $(MODEL_CHECK_CORNERS); do for view in model flat; do \
	  MODEL_CHECK_VIEW=$$view SIGNOFF_MODE=$$mode FLOW_CORNER=$$corner $(MODEL_CHECK_LEVELS_ENV) MODEL_CHECK_OUT=$(MODEL_CHECK_LEVELS_OUT)/partition \
	    $(PNR) -log $(MODEL_CHECK_LEVELS_OUT)/partition/$${view}_$${mode}_$$corner.log scripts/model_check.tcl > /dev/null || status=1; \
	  MODEL_CHECK_VIEW=$$view SIGNOFF_MODE=$$mode FLOW_CORNER=$$corner $(MODEL_CHECK_LEVELS_ENV) MODEL_CHECK_OUT=$(MODEL_CHECK_LEVELS_OUT) \
	    $(PNR) -log $(MODEL_CHECK_LEVELS_OUT)/$${view}_$${mode}_$$corner.log scripts/model_check_levels.tcl > /dev/null || status=1; \
	done; done; done; \
	MODEL_CHECK_STEP=compare MODEL_CHECK_OUT=$(MODEL_CHECK_LEVELS_OUT) MODEL_CHECK_REASONS=$(MODEL_CHECK_LEVELS_REASONS) \
	  MODEL_CHECK_MODES="$(MODEL_CHECK_MODES)" MODEL_CHECK_CORNERS="$(MODEL_CHECK_CORNERS)" \
	  tclsh scripts/model_check_levels.tcl || status=1; exit $$status

# The check at both levels seen to fail: the top's model of func_hr at the
# slow corner with the setup arcs of a2_dump_valid 50 ps optimistic, timed
# again alone and compared with the flat slack of the last run.
MODEL_CHECK_LEVELS_BAD ?= $(BUILD)/model_check_levels_bad

.PHONY: model-check-levels-bad
model-check-levels-bad:
	rm -rf $(MODEL_CHECK_LEVELS_BAD)
	mkdir -p $(MODEL_CHECK_LEVELS_BAD)/partition $(MODEL_CHECK_LEVELS_BAD)/top
	awk -f tests/cases/model_top_fast_setup.awk $(HANDOFF)/trk_bank_func_hr_slow.lib > $(MODEL_CHECK_LEVELS_BAD)/trk_bank_func_hr_slow.lib
	cp $(MODEL_CHECK_LEVELS_OUT)/partition/model_func_hr_slow.slack $(MODEL_CHECK_LEVELS_OUT)/partition/flat_func_hr_slow.slack \
	    $(MODEL_CHECK_LEVELS_BAD)/partition/
	cp $(MODEL_CHECK_LEVELS_OUT)/top/flat_func_hr_slow.slack $(MODEL_CHECK_LEVELS_BAD)/top/
	MODEL_CHECK_VIEW=model SIGNOFF_MODE=func_hr FLOW_CORNER=slow $(MODEL_CHECK_LEVELS_ENV) MODEL_CHECK_OUT=$(MODEL_CHECK_LEVELS_BAD) \
	    MODEL_CHECK_TOP_LIB=$(MODEL_CHECK_LEVELS_BAD)/trk_bank_func_hr_slow.lib \
	    $(PNR) -log $(MODEL_CHECK_LEVELS_BAD)/model_func_hr_slow.log scripts/model_check_levels.tcl > /dev/null
	MODEL_CHECK_STEP=compare MODEL_CHECK_OUT=$(MODEL_CHECK_LEVELS_BAD) MODEL_CHECK_REASONS=$(MODEL_CHECK_LEVELS_REASONS) \
	    MODEL_CHECK_MODES=func_hr MODEL_CHECK_CORNERS=slow tclsh scripts/model_check_levels.tcl > $(MODEL_CHECK_LEVELS_BAD)/compare.log 2>&1; \
	code=$$?; cat $(MODEL_CHECK_LEVELS_BAD)/compare.log | grep '^FAIL'; \
	if [ $$code -ne 1 ]; then echo "FAIL the check gave exit $$code on the optimistic model, not 1"; exit 1; fi; \
	grep -q 'a2_dump_valid setup reads' $(MODEL_CHECK_LEVELS_BAD)/compare.log || { echo "FAIL the check did not name a2_dump_valid"; exit 1; }; \
	echo "PASS the check at both levels failed on the top model with one arc 50 ps optimistic"
