include tools/tools.mk

BUILD := build
LEVELS := trk_ant trk_bank
# Packages are read ahead of the modules that import them.
RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
FLOW := flow/settings.tcl tools/tools.mk

.PHONY: all synth floorplan place picture check timing clean FORCE
all: place

# CONTENT STAMPS
# A stage's stamp is rewritten only when the checksums of its inputs change, so a
# stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# STAGES PER LEVEL
define level_rules
$(BUILD)/$(1)/synth.sum: FORCE
	$$(call stamp,$(RTL) tools/synth.tcl constraints/$(1).sdc)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	$(SYNTH) $(1) $(BUILD)/$(1) $(SYNTH_THREADS) $(RTL) > $(BUILD)/$(1)/synth.log 2>&1

$(BUILD)/$(1)/floorplan.sum: FORCE $(BUILD)/$(1)/synth.v $(FLOORPLAN_NEEDS_$(1))
	$$(call stamp,$(BUILD)/$(1)/synth.v $(FLOORPLAN_NEEDS_$(1)) $(FLOW) constraints/$(1).sdc flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sum
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) $(PNR) -log $(BUILD)/$(1)/floorplan.log flow/floorplan.tcl

$(BUILD)/$(1)/place.sum: FORCE $(BUILD)/$(1)/floorplan.odb
	$$(call stamp,$(BUILD)/$(1)/floorplan.odb $(FLOW) constraints/$(1).sdc flow/place.tcl flow/scan.tcl)

$(BUILD)/$(1)/placed.odb: $(BUILD)/$(1)/place.sum
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) $(PNR) -log $(BUILD)/$(1)/place.log flow/place.tcl

$(BUILD)/$(1)/picture.sum: FORCE $(BUILD)/$(1)/placed.odb
	$$(call stamp,$(BUILD)/$(1)/placed.def flow/picture.tcl)

$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/picture.sum
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/$(1)/picture.log flow/picture.tcl

.PHONY: synth-$(1) floorplan-$(1) place-$(1) picture-$(1) check-$(1) timing-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/placed.odb
picture-$(1): $(BUILD)/$(1)/placed.png

check-$(1): $(BUILD)/$(1)/placed.odb
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) CHECK_DEF=$(BUILD)/$(1)/placed.def $(OPENROAD) scripts/check_floorplan.tcl

timing-$(1): $(BUILD)/$(1)/placed.odb
	for mode in func_hr func_sv shift; do \
	  SIGNOFF_MODE=$$$$mode FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) $(PNR) -log $(BUILD)/$(1)/timing_$$$$mode.log flow/timing.tcl || exit 1; \
	done
endef

# PARTITION ABSTRACT
# The top is floorplanned and placed on the partition's LEF and timing views,
# written from its placed database one corner a session.
FLOORPLAN_NEEDS_trk_bank := $(BUILD)/trk_ant/trk_ant.lef $(BUILD)/trk_ant/trk_ant_slow.lib $(BUILD)/trk_ant/trk_ant_fast.lib

$(BUILD)/trk_ant/abstract.sum: FORCE $(BUILD)/trk_ant/placed.odb
	$(call stamp,$(BUILD)/trk_ant/placed.odb $(FLOW) constraints/trk_ant.sdc flow/abstract.tcl)

$(BUILD)/trk_ant/trk_ant.lef $(BUILD)/trk_ant/trk_ant_slow.lib $(BUILD)/trk_ant/trk_ant_fast.lib $(BUILD)/trk_ant/trk_ant_typ.lib &: $(BUILD)/trk_ant/abstract.sum
	for corner in slow fast typ; do \
	  FLOW_CORNER=$$corner FLOW_LEVEL=trk_ant FLOW_BUILD=$(BUILD) $(PNR) -log $(BUILD)/trk_ant/abstract_$$corner.log flow/abstract.tcl || exit 1; \
	done

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# WHOLE FLOW
# Levels run one after the other, partition first, each with the thread counts
# pinned in the tools' include.
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
picture: $(addprefix picture-,$(LEVELS))
check: $(addprefix check-,$(LEVELS))
timing: $(addprefix timing-,$(LEVELS))

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash scripts/ci.sh
