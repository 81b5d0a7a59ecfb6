include tools/tools.mk

BUILD := build
LEVELS := trk_ant trk_bank
# Packages are read ahead of the modules that import them.
RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
# The flow's settings count by their digest for each level (flow/settings_digest.tcl).
FLOW_FILES := flow/spef_scale.py tools/tools.mk

.PHONY: all synth floorplan place picture check timing cts route final views report clean FORCE
all: place

# HAND-OFF AND REPORTS
include reports.mk
include handoff.mk

# CONTENT STAMPS
# A stage's stamp is rewritten only when the checksums of its inputs change, so a
# stage reruns on new content and never on a new date alone.
# The new sum goes to a file of the shell's own, since makes that run side by
# side can stamp the same stage at once.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi
endef

# STAGES PER LEVEL
define level_rules
$(BUILD)/$(1)/settings.digest: FORCE
	@mkdir -p $$(@D)
	@tclsh flow/settings_digest.tcl $(1) > $$@.$$$$$$$$.new && if cmp -s $$@.$$$$$$$$.new $$@; then rm -f $$@.$$$$$$$$.new; else mv -f $$@.$$$$$$$$.new $$@; fi

$(BUILD)/$(1)/synth.sum: FORCE
	$$(call stamp,$(RTL) tools/synth.tcl constraints/$(1).sdc)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	$(SYNTH) $(1) $(BUILD)/$(1) $(SYNTH_THREADS) $(RTL) > $(BUILD)/$(1)/synth.log 2>&1

$(BUILD)/$(1)/floorplan.sum: FORCE $(BUILD)/$(1)/settings.digest $(BUILD)/$(1)/synth.v $(FLOORPLAN_NEEDS_$(1))
	$$(call stamp,$(BUILD)/$(1)/synth.v $(FLOORPLAN_NEEDS_$(1)) $(BUILD)/$(1)/settings.digest $(FLOW_FILES) constraints/$(1).sdc flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sum
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) $(PNR) -log $(BUILD)/$(1)/floorplan.log flow/floorplan.tcl

$(BUILD)/$(1)/place.sum: FORCE $(BUILD)/$(1)/settings.digest $(BUILD)/$(1)/floorplan.odb
	$$(call stamp,$(BUILD)/$(1)/floorplan.odb $(BUILD)/$(1)/settings.digest $(FLOW_FILES) constraints/$(1).sdc flow/place.tcl flow/scan.tcl)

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

# CLOCK TREE, ROUTING AND FINAL STAGES PER LEVEL
# Each stage starts from the database of the one before. The reports time
# every mode at the slow and fast corners, one session each, after the tree
# and, where it is newer, on the final database.
REPORT_MODES := func_hr func_sv shift
REPORT_CORNERS := slow fast

define route_rules
$(BUILD)/$(1)/cts.sum: FORCE $(BUILD)/$(1)/settings.digest $(BUILD)/$(1)/placed.odb $(REPAIR_NEEDS_$(1))
	$$(call stamp,$(BUILD)/$(1)/placed.odb $(REPAIR_NEEDS_$(1)) $(BUILD)/$(1)/settings.digest $(FLOW_FILES) constraints/$(1).sdc flow/cts.tcl flow/shift_hold.tcl)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sum
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) $(PNR) -log $(BUILD)/$(1)/cts.log flow/cts.tcl
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) $(PNR) -log $(BUILD)/$(1)/shift_hold.log flow/shift_hold.tcl

$(BUILD)/$(1)/route.sum: FORCE $(BUILD)/$(1)/settings.digest $(BUILD)/$(1)/cts.odb $(REPAIR_NEEDS_$(1))
	$$(call stamp,$(BUILD)/$(1)/cts.odb $(REPAIR_NEEDS_$(1)) $(BUILD)/$(1)/settings.digest $(FLOW_FILES) constraints/$(1).sdc flow/route.tcl $(CLOCK_LEVELS_$(1)))

$(BUILD)/$(1)/routed.odb: $(BUILD)/$(1)/route.sum
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) $(PNR) -log $(BUILD)/$(1)/route.log flow/route.tcl

$(BUILD)/$(1)/eco.sum: FORCE $(BUILD)/$(1)/settings.digest $(BUILD)/$(1)/routed.odb
	$$(call stamp,$(BUILD)/$(1)/routed.odb $(BUILD)/$(1)/settings.digest $(FLOW_FILES) constraints/$(1).sdc flow/eco.tcl $(CLOCK_LEVELS_$(1)))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sum
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) $(PNR) -log $(BUILD)/$(1)/eco.log flow/eco.tcl

$(BUILD)/$(1)/final.sum: FORCE $(BUILD)/$(1)/settings.digest $(BUILD)/$(1)/eco.odb $(FINAL_NEEDS_$(1))
	$$(call stamp,$(BUILD)/$(1)/eco.odb $(FINAL_NEEDS_$(1)) $(BUILD)/$(1)/settings.digest $(FLOW_FILES) constraints/$(1).sdc flow/final.tcl flow/gds.py)

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.spef &: $(BUILD)/$(1)/final.sum
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) $(PNR) -log $(BUILD)/$(1)/final.log flow/final.tcl

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def flow/picture.tcl
	FLOW_STAGE=final FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/$(1)/picture_final.log flow/picture.tcl

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1) report-$(1)
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/routed.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
final-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png

report-$(1): $(BUILD)/$(1)/cts.odb
	rm -f $(BUILD)/$(1)/report_*.log
	for stage in cts final; do \
	  [ $$$$stage = cts ] || [ $(BUILD)/$(1)/$$$$stage.odb -nt $(BUILD)/$(1)/cts.odb ] || continue; \
	  for mode in $(REPORT_MODES); do for corner in $(REPORT_CORNERS); do \
	  FLOW_STAGE=$$$$stage SIGNOFF_MODE=$$$$mode FLOW_CORNER=$$$$corner FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD) \
	    $(PNR) -log $(BUILD)/$(1)/report_$$$${stage}_$$$${mode}_$$$$corner.log flow/report.tcl > /dev/null || exit 1; \
	done; done; done
	grep -h "^$(1) " $(BUILD)/$(1)/report_*.log | sort > $(BUILD)/$(1)/report.txt
	cat $(BUILD)/$(1)/report.txt
endef

# PARTITION ABSTRACT
# The top is floorplanned and placed on the partition's LEF and timing views,
# written from its routed database one corner a session, and its GDS takes
# the partition's.
FLOORPLAN_NEEDS_trk_bank := $(BUILD)/trk_ant/trk_ant.lef $(BUILD)/trk_ant/trk_ant_slow.lib $(BUILD)/trk_ant/trk_ant_fast.lib
FINAL_NEEDS_trk_bank := $(BUILD)/trk_ant/final.gds
# The top's route and ECO stages also level its clock chains.
CLOCK_LEVELS_trk_bank := flow/clock_levels.tcl
REPAIR_NEEDS_trk_bank := $(BUILD)/trk_ant/trk_ant_slow.insertion $(BUILD)/trk_ant/trk_ant_fast.insertion

$(BUILD)/trk_ant/abstract.sum: FORCE $(BUILD)/trk_ant/settings.digest $(BUILD)/trk_ant/final.odb
	$(call stamp,$(BUILD)/trk_ant/final.odb $(BUILD)/trk_ant/final.spef $(BUILD)/trk_ant/settings.digest $(FLOW_FILES) constraints/trk_ant.sdc flow/abstract.tcl)

$(BUILD)/trk_ant/trk_ant.lef $(BUILD)/trk_ant/trk_ant_slow.lib $(BUILD)/trk_ant/trk_ant_fast.lib $(BUILD)/trk_ant/trk_ant_typ.lib $(BUILD)/trk_ant/trk_ant_slow.insertion $(BUILD)/trk_ant/trk_ant_fast.insertion &: $(BUILD)/trk_ant/abstract.sum
	for corner in slow fast typ; do \
	  FLOW_CORNER=$$corner FLOW_LEVEL=trk_ant FLOW_BUILD=$(BUILD) $(PNR) -log $(BUILD)/trk_ant/abstract_$$corner.log flow/abstract.tcl || exit 1; \
	done

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))


# WHOLE FLOW
# Levels run one after the other, partition first, each with the thread counts
# pinned in the tools' include.
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
picture: $(addprefix picture-,$(LEVELS))
check: $(addprefix check-,$(LEVELS))
timing: $(addprefix timing-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))
views: $(BUILD)/trk_ant/trk_ant.lef $(BUILD)/trk_ant/trk_ant_typ.lib
report: $(addprefix report-,$(LEVELS))

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:

# SIGN-OFF
# Both levels to GDS from what is committed, the sign-off command on the
# partition and then on the top, which reads the partition's passing run on the
# very GDS that it merges, and the project's own checks on the same layouts
# beside the top's run. Every step runs, and the target fails if any of them
# failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run. The top's
# DRC runs the kit deck's extra rules in six parts, which take over an hour
# each, so sign-off gets ten cores and the own checks beside it four threads.
# The workload's activity for the IR split is simulated beside the partition's
# run.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 10
OWN_STEPS := flat-timing clock-tree ir-split switching switching-netlist hub-timing xprop scan-shift-final equiv bad-cases \
    pin-order insertion-report switching-report reports-bad-cases handoff model-check-levels model-check-levels-bad \
    port-timing partition-handoff-timing partition-handoff-timing-bad power-report cn0-load-check cn0-load-check-bad cn0-hold-check gating-check gating-check-bad gate-report s4-normalize-proof s4-normalize-proof-bad s4-survivor-check unit-benches \
    service-activity service-power service-power-check service-power-check-bad wide-space-bad
.PHONY: signoff signoff-trk_ant signoff-trk_bank switching-netlist hub-timing scan-shift-final
signoff: final views
	status=0; \
	{ $(MAKE) --no-print-directory ir-activity > $(BUILD)/ir_activity.log 2>&1; echo $$? > $(BUILD)/ir_activity.status; } & \
	activity=$$!; \
	$(MAKE) --no-print-directory signoff-trk_ant || { echo "signoff: signoff-trk_ant failed"; status=1; }; \
	wait $$activity; cat $(BUILD)/ir_activity.log; \
	[ "$$(cat $(BUILD)/ir_activity.status)" = 0 ] || { echo "signoff: ir-activity failed"; status=1; }; \
	{ $(MAKE) --no-print-directory signoff-trk_bank > $(BUILD)/signoff_trk_bank.log 2>&1; echo $$? > $(BUILD)/signoff_trk_bank.status; } & \
	for step in $(OWN_STEPS); do $(MAKE) --no-print-directory $$step PNR_THREADS=4 || { echo "signoff: $$step failed"; status=1; }; done; \
	wait; cat $(BUILD)/signoff_trk_bank.log; \
	[ "$$(cat $(BUILD)/signoff_trk_bank.status)" = 0 ] || { echo "signoff: signoff-trk_bank failed"; status=1; }; \
	exit $$status

signoff-trk_ant: $(BUILD)/trk_ant/final.gds
	signoff run signoff/trk_ant.toml --out $(BUILD)/signoff/trk_ant -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-trk_bank: $(BUILD)/trk_bank/final.gds
	signoff run signoff/trk_bank.toml --out $(BUILD)/signoff/trk_bank -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

switching-netlist: $(BUILD)/trk_ant/final.gds $(BUILD)/trk_bank/final.gds
	bash tests/switching/run.sh --netlist $(BUILD)/trk_bank/final.v --netlist $(BUILD)/trk_ant/final.v

# The clock hub cut from the routed top and simulated with its delays at the
# slow and fast corners, for the phases at the five mux outputs.
hub-timing: $(BUILD)/trk_bank/final.gds
	bash tests/switching/hub_timing.sh --def $(BUILD)/trk_bank/final.def --netlist $(BUILD)/trk_bank/final.v \
	    --spef $(BUILD)/trk_bank/final.spef --views $(BUILD)

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=final

# CLOCK GATES IN THE LAYOUT
# Each gate of the final layouts with its place, registers, tree buffers
# below it, its distance from its registers' centre and their span.
.PHONY: gate-report
gate-report: $(BUILD)/trk_ant/final.gds $(BUILD)/trk_bank/final.gds
	for level in $(LEVELS); do \
	  FLOW_LEVEL=$$level FLOW_BUILD=$(BUILD) $(PNR) -log $(BUILD)/$$level/gate_report.log scripts/gate_report.tcl > /dev/null || exit 1; \
	  grep -h '^gate_report' $(BUILD)/$$level/gate_report.log; \
	done

# CLOCK GATES ON THE RTL
# The bench's run list with a checker bound to every clock gate, which
# requires each gated clock to pulse exactly when the gating plan's
# condition holds, and again with one gate held open, where every run must
# fail.
.PHONY: gating-check gating-check-bad
gating-check:
	bash tests/gating/run.sh

gating-check-bad:
	bash tests/gating/run.sh --bad

# S4 NORMALIZATION
# The S4 unit normalizes each energy total a step after its sum. An
# equivalence proof holds the split form equal to the single-step form, and
# fails on a copy that takes each exponent one position off.
.PHONY: s4-normalize-proof s4-normalize-proof-bad
s4-normalize-proof:
	bash tools/equiv_s4_normalize.sh

s4-normalize-proof-bad:
	mkdir -p $(BUILD)/s4_normalize
	sed -f tests/cases/s4_normalize_bad.sed rtl/trk_s4_normalize.sv > $(BUILD)/s4_normalize/bad.sv
	cmp -s rtl/trk_s4_normalize.sv $(BUILD)/s4_normalize/bad.sv && { echo "s4 normalize: the bad case changed nothing"; exit 1; } || true
	if bash tools/equiv_s4_normalize.sh $(BUILD)/s4_normalize/bad.sv; then \
	  echo "s4 normalize: the proof passed on the bad copy"; exit 1; \
	else echo "s4 normalize: the proof fails on the bad copy, as it must"; fi

# The survivor of the general mutant draw in the S4 normalization, which the
# S4 unit's own bench must catch.
.PHONY: s4-survivor-check
s4-survivor-check:
	sh tests/unit/s4/survivor.sh

# UNIT BENCHES
# The S4 unit's bench and those of the AHB slave, the rate sequencer, the
# packer, the write bus and hresetn across the crossings into TCLK_T.
.PHONY: unit-benches
unit-benches:
	sh tests/unit/s4/run.sh
	sh tests/unit/top/run_ahb_slave.sh
	sh tests/unit/top/run_rate_seq.sh
	sh tests/unit/top/run_repairs.sh

# C/N0 LOAD TIMING
# The bench's run list with the checker of the estimator's two-cycle path
# bound into every estimator, and again on a copy whose logarithms load a
# cycle late, where every run must fail. The sign-off bench may not reach
# inside the design, so the checker is the project's own.
.PHONY: cn0-load-check cn0-load-check-bad cn0-hold-check
cn0-load-check:
	bash tests/cn0_load/run.sh

cn0-load-check-bad:
	bash tests/cn0_load/run.sh --bad

# C/N0 HOLD BETWEEN THE LOADS
# The routed partition's netlist with the estimator's load held at 0: the
# timer must find no path from the logarithm registers to cn0, so that cn0
# keeps its value at the edge inside the two-cycle path. With load at 1 the
# same check must fail.
cn0-hold-check: $(BUILD)/trk_ant/final.gds
	mkdir -p $(BUILD)/cn0_hold
	(SIGNOFF_MODE=func_hr FLOW_LEVEL=trk_ant FLOW_BUILD=$(BUILD) CN0_HOLD_NETLIST=$(BUILD)/trk_ant/final.v \
	    $(PNR) -log $(BUILD)/cn0_hold/check.log scripts/cn0_hold_check.tcl > /dev/null); \
	status=$$?; grep -h '^PASS\|^FAIL\|^cn0_hold' $(BUILD)/cn0_hold/check.log; [ $$status -eq 0 ]
	(SIGNOFF_MODE=func_hr FLOW_LEVEL=trk_ant FLOW_BUILD=$(BUILD) CN0_HOLD_NETLIST=$(BUILD)/trk_ant/final.v CN0_HOLD_LEVEL=1 \
	    $(PNR) -log $(BUILD)/cn0_hold/bad.log scripts/cn0_hold_check.tcl > /dev/null); \
	status=$$?; grep -q '^FAIL u_eng0: with load at 1 the logarithms reach' $(BUILD)/cn0_hold/bad.log && [ $$status -eq 1 ] \
	  || { echo "FAIL the check passed with load held at 1"; exit 1; }; \
	echo "PASS the check failed with load held at 1"

# SPACE BESIDE WIDE LINES
# The kit's rules for the space beside wide metal lines (signoff/wide_space.drc,
# which sign-off also runs as an own deck) on both levels' GDS, and on a small
# layout with one break of TM2.bR and one of M2.e, where the deck must find
# exactly those.
.PHONY: wide-space wide-space-bad
wide-space: $(BUILD)/trk_ant/final.gds $(BUILD)/trk_bank/final.gds
	WIDE_SPACE_BUILD=$(BUILD) bash tests/own_checks/wide_space.sh

wide-space-bad:
	WIDE_SPACE_BUILD=$(BUILD) bash tests/own_checks/wide_space.sh --bad

# RELEASE REBUILD
# A release rebuilt from its own commit (scripts/releases.txt) in a clean
# clone under $(BUILD)/release-RELEASE, with that commit's make signoff. Its
# figures are then held to the release's record (2%, and 2% of the period for
# a slack) and its GDS to the recorded checksums (runs/release_gds.sha256).
# The comparison is seen to fail on a record with one slack moved by 0.2 ns.
RELEASE ?=
.PHONY: rebuild-release rebuild-compare-bad
rebuild-release:
	@[ -n "$(RELEASE)" ] || { echo "rebuild-release: give RELEASE=1.0, 1.1 or 1.2"; exit 1; }
	bash scripts/rebuild_release.sh $(RELEASE)

rebuild-compare-bad:
	mkdir -p $(BUILD)/rebuild_bad
	git show 36ae938:runs/signoff.csv > $(BUILD)/rebuild_bad/record.csv
	awk -f tests/cases/record_slack_moved.awk $(BUILD)/rebuild_bad/record.csv > $(BUILD)/rebuild_bad/rebuilt.csv
	python3 scripts/compare_release.py $(BUILD)/rebuild_bad/rebuilt.csv $(BUILD)/rebuild_bad/record.csv \
	    runs/release_gds.sha256 1.2 $(BUILD)/rebuild_bad trk_ant-eco2 trk_bank-eco2 > $(BUILD)/rebuild_bad/compare.txt; \
	code=$$?; grep '^MISS' $(BUILD)/rebuild_bad/compare.txt; \
	[ $$code -eq 1 ] && grep -q '^MISS trk_ant-eco2 setup_slack_ns' $(BUILD)/rebuild_bad/compare.txt \
	  || { echo "FAIL the comparison did not fail on the moved slack"; exit 1; }; \
	echo "PASS the comparison failed on a slack moved by 0.2 ns"

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash scripts/ci.sh

# OWN CHECKS
# The switching test on the RTL, or on netlists with
# SWITCHING_ARGS="--netlist TOP.v --netlist PARTITION.v", and the four-state run.
.PHONY: switching xprop
switching:
	bash tests/switching/run.sh $(SWITCHING_ARGS)

xprop:
	bash tools/xprop.sh

# EQUIVALENCE
# The last netlist of each level against the RTL.
.PHONY: equiv equiv-trk_ant equiv-trk_bank
equiv: equiv-trk_ant equiv-trk_bank

equiv-trk_ant: $(BUILD)/trk_ant/final.gds
	bash tools/equiv.sh trk_ant $(BUILD)/trk_ant/final.v

equiv-trk_bank: $(BUILD)/trk_bank/final.gds
	bash tools/equiv.sh trk_bank $(BUILD)/trk_bank/final.v

# FLAT TIMING AND CLOCK TREE
# The top with the partition's netlist and parasitics in its four places, in
# every mode and corner, and the clock insertion, skew and mode-to-mode
# difference at every sink. FLAT_TOP_ESTIMATE names a database whose
# parasitics are estimated instead, before the top is routed.
FLAT_TOP_ESTIMATE ?=
FLAT_ENV = FLOW_BUILD=$(BUILD) FLAT_TOP_ESTIMATE=$(FLAT_TOP_ESTIMATE)
.PHONY: flat-timing clock-tree bad-cases
flat-timing: $(BUILD)/trk_ant/final.spef $(BUILD)/trk_bank/final.spef
	mkdir -p $(BUILD)/flat
	status=0; for corner in $(REPORT_CORNERS); do for mode in $(REPORT_MODES); do \
	  SIGNOFF_MODE=$$mode FLOW_CORNER=$$corner $(FLAT_ENV) $(PNR) -log $(BUILD)/flat/flat_$${mode}_$$corner.log scripts/flat_timing.tcl > /dev/null || status=1; \
	done; done; grep -h '^flat trk_bank \|^gates \|^FAIL' $(BUILD)/flat/flat_*.log; exit $$status

clock-tree: $(BUILD)/trk_ant/final.spef $(BUILD)/trk_bank/final.spef
	mkdir -p $(BUILD)/flat
	status=0; for corner in $(REPORT_CORNERS); do for level in trk_ant trk_bank; do \
	  for mode in $(REPORT_MODES); do \
	    CLOCK_LEVEL=$$level SIGNOFF_MODE=$$mode FLOW_CORNER=$$corner $(FLAT_ENV) $(PNR) -log $(BUILD)/flat/clock_$${level}_$${mode}_$$corner.log scripts/clock_tree_check.tcl > /dev/null || status=1; \
	  done; \
	  CLOCK_STEP=compare CLOCK_LEVEL=$$level FLOW_CORNER=$$corner FLOW_BUILD=$(BUILD) $(PNR) -log $(BUILD)/flat/clock_$${level}_compare_$$corner.log scripts/clock_tree_check.tcl > /dev/null || status=1; \
	done; done; grep -h '^PASS\|^FAIL\|^INFO' $(BUILD)/flat/clock_*.log; exit $$status

# IR DROP SPLIT
# The partition's static drop and the top's at the partitions' pins and its
# own cells, summed per rail at the slow corner.
# The activity is the workload's, simulated on the routed netlists of both
# levels (scripts/ir_activity.sh), and is simulated again when the netlists,
# the bench or the script change.
IR_TOP_DEF ?= $(BUILD)/trk_bank/final.def
IR_ACTIVITY := $(BUILD)/ir_activity/workload.saif
.PHONY: ir-split ir-activity
$(BUILD)/ir_activity/activity.sum: FORCE $(BUILD)/trk_bank/final.gds $(BUILD)/trk_ant/final.gds
	$(call stamp,$(BUILD)/trk_bank/final.v $(BUILD)/trk_ant/final.v scripts/ir_activity.sh design.json $(sort $(wildcard tb/*.sv)) $(sort $(wildcard rtl/*_pkg.sv)) tools/tools.mk)

$(IR_ACTIVITY): $(BUILD)/ir_activity/activity.sum
	SIM_VERILATE="$(SIM_VERILATE)" IR_ACTIVITY_OUT=$(BUILD)/ir_activity bash scripts/ir_activity.sh $(BUILD)/trk_bank/final.v $(BUILD)/trk_ant/final.v

ir-activity: $(IR_ACTIVITY)

ir-split: $(BUILD)/trk_ant/final.def $(BUILD)/trk_ant/trk_ant.lef $(IR_TOP_DEF) $(IR_ACTIVITY)
	IR_TOP_DEF=$(IR_TOP_DEF) IR_ACTIVITY=$(IR_ACTIVITY) FLOW_BUILD=$(BUILD) IR_SPLIT_OUT=$(BUILD)/ir_split $(OPENROAD) -threads 2 scripts/ir_split.tcl

# POWER PER MODE
# Power of the routed block, read flat, on the testbench's activity: the
# workload in func_hr and the survey run in func_sv, simulated on the routed
# netlists of both levels (scripts/power_activity.sh). The top's typical SPEF
# is its nominal extraction, copied at the typical corner's scale of 1.0.
POWER_ACTIVITY := $(BUILD)/power_activity
POWER_CORNERS := typ slow
.PHONY: power-activity power-report
$(POWER_ACTIVITY)/activity.sum: FORCE $(BUILD)/trk_bank/final.gds $(BUILD)/trk_ant/final.gds
	$(call stamp,$(BUILD)/trk_bank/final.v $(BUILD)/trk_ant/final.v scripts/power_activity.sh design.json $(sort $(wildcard tb/*.sv model/*.sv rtl/*_pkg.sv)) tools/tools.mk)

$(POWER_ACTIVITY)/workload.saif $(POWER_ACTIVITY)/survey.saif &: $(POWER_ACTIVITY)/activity.sum
	SIM_VERILATE="$(SIM_VERILATE)" POWER_ACTIVITY_OUT=$(POWER_ACTIVITY) bash scripts/power_activity.sh $(BUILD)/trk_bank/final.v $(BUILD)/trk_ant/final.v

power-activity: $(POWER_ACTIVITY)/workload.saif

$(BUILD)/power/trk_bank_final_typ.spef: $(BUILD)/trk_bank/final.spef
	mkdir -p $(@D)
	python3 flow/spef_scale.py $< $@ 1.0

power-report: private PNR_THREADS := 4
power-report: $(POWER_ACTIVITY)/workload.saif $(BUILD)/trk_ant/final.spef $(BUILD)/trk_bank/final.spef $(BUILD)/trk_ant/trk_ant_typ.lib \
    $(BUILD)/power/trk_bank_final_typ.spef
	mkdir -p $(BUILD)/power
	status=0; for corner in $(POWER_CORNERS); do for mode in func_hr func_sv; do \
	  top_spef=$(BUILD)/trk_bank/final_$$corner.spef; [ $$corner != typ ] || top_spef=$(BUILD)/power/trk_bank_final_typ.spef; \
	  SIGNOFF_MODE=$$mode FLOW_CORNER=$$corner FLOW_BUILD=$(BUILD) POWER_TOP_SPEF=$$top_spef \
	    $(PNR) -log $(BUILD)/power/power_$${mode}_$$corner.log scripts/power_report.tcl > /dev/null || status=1; \
	done; done; \
	grep -h '^FAIL' $(BUILD)/power/power_*.log; \
	awk 'BEGIN { printf "%-8s %-6s %8s %10s %8s %8s %8s %8s %9s\n", "mode", "corner", "clock", "registers", "logic", "macros", "leakage", "total", "SAIF nets" } \
	  $$1 == "power" && $$16 == "mW" { printf "%-8s %-6s %8s %10s %8s %8s %8s %8s %9s\n", $$2, $$3, $$5, $$7, $$9, $$11, $$13, $$15, $$18 }' \
	  $(foreach corner,$(POWER_CORNERS),$(BUILD)/power/power_func_hr_$(corner).log $(BUILD)/power/power_func_sv_$(corner).log) \
	  > $(BUILD)/power/power.txt; \
	echo "power in mW:"; cat $(BUILD)/power/power.txt; exit $$status

# SERVICE POWER
# Power of the routed block as a station runs it: 1 ms epochs at each mode's
# clock, every channel in high rate and the L1 channels in survey, with the
# gain solver every 100 epochs. The harness in tests/power/ simulates three
# windows a mode on the routed netlists (an idle stretch, ten epochs with one
# solver pass and ten without), each window is timed for power flat at the
# typical and slow corners, and scripts/service_power.py weights them to the
# 1 ms epoch and shares the power out by unit as the integration notes state.
# SERVICE_LAYOUT names the folder that holds the two levels' final views
# (another release's build, for example), SERVICE_RELEASE the release.
SERVICE_LAYOUT ?= $(BUILD)
SERVICE_RELEASE ?= 2.0
SERVICE_ACTIVITY ?= $(BUILD)/service_activity/$(SERVICE_RELEASE)
SERVICE_OUT ?= $(BUILD)/service_power/$(SERVICE_RELEASE)
SERVICE_WINDOWS := hr_idle hr_epochs_g10 hr_epochs_g1000 sv_idle sv_epochs_g10 sv_epochs_g1000
SERVICE_CORNERS := typ slow
SERVICE_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
.PHONY: service-activity service-power
service-activity:
	SIM_VERILATE="$(SIM_VERILATE)" bash tests/power/run.sh $(SERVICE_LAYOUT)/trk_bank/final.v $(SERVICE_LAYOUT)/trk_ant/final.v \
	    $(SERVICE_ACTIVITY)

service-power: private PNR_THREADS := 4
service-power:
	mkdir -p $(SERVICE_OUT)
	[ -s $(SERVICE_ACTIVITY)/windows.txt ] || { echo "FAIL no windows at $(SERVICE_ACTIVITY)/windows.txt (make service-activity)"; exit 1; }
	python3 flow/spef_scale.py $(SERVICE_LAYOUT)/trk_bank/final.spef $(SERVICE_OUT)/trk_bank_final_typ.spef 1.0
	status=0; for corner in $(SERVICE_CORNERS); do for window in $(SERVICE_WINDOWS); do \
	  line=$$(awk -v w=$$window '$$1 == w' $(SERVICE_ACTIVITY)/windows.txt); \
	  [ -n "$$line" ] || { echo "FAIL window $$window not in $(SERVICE_ACTIVITY)/windows.txt"; status=1; continue; }; \
	  mode=func_$$(echo $$line | cut -d' ' -f2); saif=$$(echo $$line | cut -d' ' -f6); \
	  top_spef=$(SERVICE_LAYOUT)/trk_bank/final_$$corner.spef; [ $$corner != typ ] || top_spef=$(SERVICE_OUT)/trk_bank_final_typ.spef; \
	  SERVICE_WINDOW=$$window SIGNOFF_MODE=$$mode FLOW_CORNER=$$corner FLOW_BUILD=$(SERVICE_LAYOUT) SERVICE_OUT=$(SERVICE_OUT) \
	    SERVICE_TOP_SPEF=$$top_spef SERVICE_SAIF=$$saif \
	    $(PNR) -log $(SERVICE_OUT)/$${window}_$$corner.log scripts/service_power.tcl > /dev/null || status=1; \
	  grep -h '^service_power\|^FAIL' $(SERVICE_OUT)/$${window}_$$corner.log; \
	done; done; \
	for corner in $(SERVICE_CORNERS); do \
	  python3 scripts/service_power.py --windows $(SERVICE_ACTIVITY)/windows.txt --power-dir $(SERVICE_OUT) --corner $$corner \
	    --top $(SERVICE_LAYOUT)/trk_bank/final.v --partition $(SERVICE_LAYOUT)/trk_ant/final.v \
	    $(addprefix --liberty ,$(SERVICE_LIBERTY)) --release $(SERVICE_RELEASE) --out $(SERVICE_OUT)/service_$$corner.txt || status=1; \
	done; exit $$status

# The service power against release 1.2's (runs/service_power_1_2.txt): survey
# at most half, high rate no higher. It is seen to fail on a table whose
# survey total is three times the figure.
SERVICE_REFERENCE := runs/service_power_1_2.txt
.PHONY: service-power-check service-power-check-bad
service-power-check:
	cat $(SERVICE_OUT)/service_typ.txt $(SERVICE_OUT)/service_slow.txt > $(SERVICE_OUT)/service.txt
	python3 scripts/check_service_power.py $(SERVICE_OUT)/service.txt $(SERVICE_REFERENCE) signoff/pending

service-power-check-bad:
	mkdir -p $(BUILD)/service_power_bad
	awk -f tests/cases/service_power_survey_high.awk $(SERVICE_REFERENCE) > $(BUILD)/service_power_bad/service.txt
	python3 scripts/check_service_power.py $(BUILD)/service_power_bad/service.txt $(SERVICE_REFERENCE) signoff/pending \
	    > $(BUILD)/service_power_bad/check.txt; code=$$?; cat $(BUILD)/service_power_bad/check.txt; \
	[ $$code -eq 1 ] && grep -q '^FAIL func_sv' $(BUILD)/service_power_bad/check.txt \
	  || { echo "FAIL the check passed a survey figure three times the reference"; exit 1; }; \
	echo "PASS the check failed on a survey figure three times the reference"

# Each own check once on a bad input, where it must fail.
bad-cases: $(IR_ACTIVITY)
	PNR="$(PNR)" IR_TOP_DEF=$(IR_TOP_DEF) IR_ACTIVITY=$(IR_ACTIVITY) $(FLAT_ENV) bash tests/own_checks/run_bad_cases.sh

# SCAN SHIFT
# Shifts a pattern through every chain of the partition, and of the top with
# the partition's netlist in its four blocks. SCAN_STAGE names the layout
# (placed, or a later stage's DEF beside its database).
SCAN_STAGE ?= placed

.PHONY: scan-shift
scan-shift: $(BUILD)/trk_ant/$(SCAN_STAGE).odb $(BUILD)/trk_bank/$(SCAN_STAGE).odb
	SCAN_BUILD=$(BUILD)/scan tclsh scripts/scan_shift.tcl trk_ant $(BUILD)/trk_ant/$(SCAN_STAGE).def
	SCAN_BUILD=$(BUILD)/scan tclsh scripts/scan_shift.tcl trk_bank $(BUILD)/trk_bank/$(SCAN_STAGE).def $(BUILD)/trk_ant/$(SCAN_STAGE).def
