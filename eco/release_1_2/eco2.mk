# RELEASE 1.2 ECOS
# Release 1.1's ECO databases (eco.mk) are the start of release 1.2: a second
# functional ECO in the partition for the C/N0 accuracy, and an ECO at the
# top's output ports for hold under the chip's shift constraints. The patches
# in eco/1_2/ go on a copy of the project after those of release 1.1, and every
# stage and check of release 1.2 runs in that copy, whose build/ is a link to
# $(ECO2). Release 1.1's databases are read from $(ECO) and never written.
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/1_2/*.patch))
ECO2_RTL = $(patsubst $(ECO2_SRC)/%,%,$(sort $(wildcard $(ECO2_SRC)/rtl/*_pkg.sv)) \
    $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO2_SRC)/rtl/*.sv))))
ECO1_DIR := $(abspath $(ECO))
ECO2_IN_COPY := cd $(abspath $(ECO2_SRC)) && FLOW_BUILD=build

# PATCHED COPY
$(ECO2)/src.sum: FORCE
	$(call stamp,$(ECO_SOURCES))

$(ECO2_SRC)/patched: $(ECO2)/src.sum
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	rsync -a --exclude /build --exclude /.git ./ $(ECO2_SRC)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; patch -p1 -s -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	ln -s .. $(ECO2_SRC)/build
	touch $@

# PARTITION: C/N0 ACCURACY
# The twice-patched RTL is synthesized as release 1.0 was, against one cycle:
# the estimate's new logic then keeps the second cycle of its two-cycle path
# (the copy's constraints) for the wires of its place in free rows. Its new cone replaces
# release 1.1's in the 1.1 final database, in high-rate mode, and each mode is
# then timed afresh and repaired on the ECO's own cells (flow/eco/mode_repair.tcl).
ECO2_MODE_ORDER := func_sv shift func_hr

$(ECO2)/trk_ant/synth.sum: FORCE $(ECO2_SRC)/patched
	$(call stamp,$(addprefix $(ECO2_SRC)/,$(ECO2_RTL)) tools/synth.tcl constraints/trk_ant.sdc)

$(ECO2)/trk_ant/synth.v: $(ECO2)/trk_ant/synth.sum
	$(SYNTH) trk_ant $(ECO2)/trk_ant $(SYNTH_THREADS) $(addprefix $(ECO2_SRC)/,$(ECO2_RTL)) > $(ECO2)/trk_ant/synth.log 2>&1

$(ECO2)/trk_ant/eco.sum: FORCE $(ECO)/trk_ant/final.gds $(ECO2)/trk_ant/synth.v
	$(call stamp,$(ECO)/trk_ant/final.odb $(ECO)/trk_ant/final.spef $(ECO2)/trk_ant/synth.v \
	    $(BUILD)/trk_ant/settings.digest $(FLOW_FILES) $(ECO2_SRC)/constraints/trk_ant.sdc \
	    $(ECO2_SRC)/flow/eco/cn0_accuracy.tcl $(ECO2_SRC)/flow/eco/mode_repair.tcl)

$(ECO2)/trk_ant/eco.odb: $(ECO2)/trk_ant/eco.sum
	$(ECO2_IN_COPY) SIGNOFF_MODE=func_hr FLOW_LEVEL=trk_ant ECO_START=$(ECO1_DIR)/trk_ant/final.odb \
	    ECO_NETLIST=build/trk_ant/synth.v ECO_DIR=build/trk_ant $(PNR) -log build/trk_ant/eco.log flow/eco/cn0_accuracy.tcl
	for mode in $(ECO2_MODE_ORDER); do \
	  $(ECO2_IN_COPY) SIGNOFF_MODE=$$mode FLOW_LEVEL=trk_ant ECO_DIR=build/trk_ant ECO_PREFIX=eco2_cn0_ \
	    $(PNR) -log build/trk_ant/mode_repair_$$mode.log flow/eco/mode_repair.tcl || exit 1; \
	done
	grep -h '^eco\|^mode_repair' $(ECO2)/trk_ant/eco.log $(foreach mode,$(ECO2_MODE_ORDER),$(ECO2)/trk_ant/mode_repair_$(mode).log)

# TOP: OUTPUT HOLD IN SHIFT
# Delay cells at the output ports that miss hold against the chip's correlator
# clock, on release 1.1's top with the release 1.2 partition's views, one mode
# a session (func_hr first, for the functional insertion that shift is timed
# against), and then each mode timed afresh and repaired on the ECO's own cells.
$(ECO2)/trk_bank/eco.sum: FORCE $(ECO)/trk_bank/final.gds $(ECO2)/trk_ant/trk_ant_slow.lib
	$(call stamp,$(ECO)/trk_bank/final.odb $(ECO)/trk_bank/final.spef $(ECO2)/trk_ant/trk_ant.lef \
	    $(ECO2)/trk_ant/trk_ant_slow.lib $(ECO2)/trk_ant/trk_ant_fast.lib $(BUILD)/trk_bank/settings.digest \
	    $(FLOW_FILES) $(ECO2_SRC)/constraints/trk_bank.sdc $(ECO2_SRC)/flow/eco/port_hold.tcl $(ECO2_SRC)/flow/eco/mode_repair.tcl)

$(ECO2)/trk_bank/eco.odb: $(ECO2)/trk_bank/eco.sum
	start=$(ECO1_DIR)/trk_bank/final.odb; \
	for mode in func_hr func_sv shift; do \
	  $(ECO2_IN_COPY) SIGNOFF_MODE=$$mode FLOW_LEVEL=trk_bank ECO_START=$$start ECO_DIR=build/trk_bank \
	    $(PNR) -log build/trk_bank/port_hold_$$mode.log flow/eco/port_hold.tcl || exit 1; \
	  start=$(abspath $(ECO2))/trk_bank/eco.odb; \
	done
	for mode in $(ECO2_MODE_ORDER); do \
	  $(ECO2_IN_COPY) SIGNOFF_MODE=$$mode FLOW_LEVEL=trk_bank ECO_DIR=build/trk_bank ECO_PREFIX=port_hold_ \
	    $(PNR) -log build/trk_bank/mode_repair_$$mode.log flow/eco/mode_repair.tcl || exit 1; \
	done
	grep -h '^port_hold\|^mode_repair' $(foreach mode,func_hr func_sv shift,$(ECO2)/trk_bank/port_hold_$(mode).log) \
	    $(foreach mode,$(ECO2_MODE_ORDER),$(ECO2)/trk_bank/mode_repair_$(mode).log)

# FINAL STAGE AND VIEWS
# The 1.0 final stage and abstract, run in the copy on $(ECO2). The final
# stage repairs nothing and reads the constraints in func_hr.
define eco2_final_rules
$(ECO2)/$(1)/settings.digest: $(BUILD)/$(1)/settings.digest
	@mkdir -p $$(@D)
	cp $$< $$@

$(ECO2)/$(1)/final.sum: FORCE $(ECO2)/$(1)/eco.odb $(ECO2)/$(1)/settings.digest $(2)
	$$(call stamp,$(ECO2)/$(1)/eco.odb $(2) $(ECO2)/$(1)/settings.digest $(FLOW_FILES) $(ECO2_SRC)/constraints/$(1).sdc \
	    $(ECO2_SRC)/flow/final.tcl $(ECO2_SRC)/flow/gds.py)

$(ECO2)/$(1)/final.odb $(ECO2)/$(1)/final.def $(ECO2)/$(1)/final.gds $(ECO2)/$(1)/final.spef $(ECO2)/$(1)/final.v &: $(ECO2)/$(1)/final.sum
	$(ECO2_IN_COPY) SIGNOFF_MODE=func_hr FLOW_LEVEL=$(1) $(PNR) -log build/$(1)/final.log flow/final.tcl

$(ECO2)/$(1)/final.png: $(ECO2)/$(1)/final.def
	$(ECO2_IN_COPY) FLOW_STAGE=final FLOW_LEVEL=$(1) $(OPENROAD) -log build/$(1)/picture_final.log flow/picture.tcl
endef
$(eval $(call eco2_final_rules,trk_ant,))
$(eval $(call eco2_final_rules,trk_bank,$(ECO2)/trk_ant/final.gds $(ECO2)/trk_ant/trk_ant.lef))

$(ECO2)/trk_ant/abstract.sum: FORCE $(ECO2)/trk_ant/final.gds
	$(call stamp,$(ECO2)/trk_ant/final.odb $(ECO2)/trk_ant/final.spef $(ECO2)/trk_ant/settings.digest $(FLOW_FILES) \
	    $(ECO2_SRC)/constraints/trk_ant.sdc $(ECO2_SRC)/flow/abstract.tcl)

$(ECO2)/trk_ant/trk_ant.lef $(ECO2)/trk_ant/trk_ant_slow.lib $(ECO2)/trk_ant/trk_ant_fast.lib $(ECO2)/trk_ant/trk_ant_typ.lib &: $(ECO2)/trk_ant/abstract.sum
	for corner in slow fast typ; do \
	  $(ECO2_IN_COPY) FLOW_CORNER=$$corner FLOW_LEVEL=trk_ant $(PNR) -log build/trk_ant/abstract_$$corner.log flow/abstract.tcl || exit 1; \
	done

# The final slack of each level in every mode and corner, one session each.
.PHONY: report-eco2
report-eco2: eco2
	for level in $(LEVELS); do for mode in $(REPORT_MODES); do for corner in $(REPORT_CORNERS); do \
	  ($(ECO2_IN_COPY) FLOW_STAGE=final SIGNOFF_MODE=$$mode FLOW_CORNER=$$corner FLOW_LEVEL=$$level \
	    $(PNR) -log build/$$level/report_final_$${mode}_$$corner.log flow/report.tcl > /dev/null) || exit 1; \
	done; done; \
	grep -h "^$$level final " $(ECO2)/$$level/report_final_*.log | sort > $(ECO2)/$$level/report.txt; \
	cat $(ECO2)/$$level/report.txt; done

.PHONY: eco2 eco2-trk_ant eco2-trk_bank
eco2-trk_ant: $(ECO2)/trk_ant/final.gds $(ECO2)/trk_ant/final.png $(ECO2)/trk_ant/trk_ant_typ.lib
eco2-trk_bank: $(ECO2)/trk_bank/final.gds $(ECO2)/trk_bank/final.png
eco2: eco2-trk_ant eco2-trk_bank

# SIGN-OFF OF RELEASE 1.2
# The sign-off command on the 1.2 partition and then on the 1.2 top, which
# reads the partition's passing run, and the project's own checks in the copy
# on the 1.2 layouts beside them. The workload's and the survey run's
# activity on the 1.2 netlists are simulated beside the sign-off runs.
# The top's models are written with the insertion given back on its resets,
# and the model check covers both levels. Release 1.1's hand-off is built
# first, so that the manifest marks the views that equal release 1.1's.
ECO2_OWN_STEPS := flat-timing clock-tree switching switching-netlist hub-timing xprop scan-shift-final equiv \
    pin-order insertion-report switching-report handoff model-check-levels model-check-levels-bad port-timing
ECO2_ACTIVITY_STEPS := ir-split power-report
ECO2_MAIN_STEPS := cn0-load-check cn0-load-check-bad cn0-hold-check
ECO2_MAKE = GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) \
    $(MAKE) --no-print-directory -C $(ECO2_SRC) ECO_LAYOUT=1 HANDOFF_RELEASE=1.2 $(if $(RUN),INSERTION_RUN=$(RUN)) \
    HANDOFF_PREVIOUS=$(abspath $(ECO)/handoff/MANIFEST.txt) \
    HANDOFF_MODEL_SCRIPT_trk_ant=flow/eco/handoff_models.tcl HANDOFF_MODEL_SCRIPT_trk_bank=flow/eco/handoff_models_top.tcl \
    MODEL_CHECK_LEVELS_REASONS=signoff/model_reasons_1_2

.PHONY: signoff-eco2 signoff-trk_ant_eco2 signoff-trk_bank_eco2 equiv-eco2 eco2-own-checks
signoff-eco2: eco2 handoff-eco
	status=0; \
	{ $(ECO2_MAKE) ir-activity > $(ECO2)/ir_activity.log 2>&1; echo $$? > $(ECO2)/ir_activity.status; } & \
	ir_activity=$$!; \
	{ $(ECO2_MAKE) power-activity > $(ECO2)/power_activity.log 2>&1; echo $$? > $(ECO2)/power_activity.status; } & \
	power_activity=$$!; \
	$(MAKE) --no-print-directory signoff-trk_ant_eco2 || { echo "signoff: signoff-trk_ant_eco2 failed"; status=1; }; \
	{ $(MAKE) --no-print-directory signoff-trk_bank_eco2 > $(ECO2)/signoff_trk_bank_eco2.log 2>&1; echo $$? > $(ECO2)/signoff_trk_bank_eco2.status; } & \
	for step in $(ECO2_OWN_STEPS); do \
	  $(ECO2_MAKE) $$step PNR_THREADS=4 || { echo "signoff: eco2 $$step failed"; status=1; }; \
	done; \
	for step in $(ECO2_MAIN_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: eco2 $$step failed"; status=1; }; \
	done; \
	wait $$ir_activity $$power_activity; cat $(ECO2)/ir_activity.log $(ECO2)/power_activity.log; \
	for step in $(ECO2_ACTIVITY_STEPS); do \
	  $(ECO2_MAKE) $$step PNR_THREADS=4 || { echo "signoff: eco2 $$step failed"; status=1; }; \
	done; \
	wait; cat $(ECO2)/signoff_trk_bank_eco2.log; \
	for job in ir_activity power_activity signoff_trk_bank_eco2; do \
	  [ "$$(cat $(ECO2)/$$job.status)" = 0 ] || { echo "signoff: eco2 $$job failed"; status=1; }; \
	done; \
	exit $$status

# The own checks alone, for a run between layouts.
eco2-own-checks: eco2 handoff-eco
	status=0; for step in $(ECO2_OWN_STEPS) $(ECO2_ACTIVITY_STEPS); do \
	  $(ECO2_MAKE) $$step PNR_THREADS=4 || { echo "signoff: eco2 $$step failed"; status=1; }; \
	done; \
	for step in $(ECO2_MAIN_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: eco2 $$step failed"; status=1; }; \
	done; exit $$status

signoff-trk_ant_eco2: $(ECO2)/trk_ant/final.gds
	signoff run signoff/trk_ant_eco2.toml --out $(BUILD)/signoff/trk_ant_eco2 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-trk_bank_eco2: $(ECO2)/trk_bank/final.gds
	signoff run signoff/trk_bank_eco2.toml --out $(BUILD)/signoff/trk_bank_eco2 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Each ECO netlist against the twice-patched RTL.
equiv-eco2: $(ECO2)/trk_ant/final.gds $(ECO2)/trk_bank/final.gds
	bash tools/equiv.sh --rtl $(ECO2_SRC)/rtl trk_ant $(ECO2)/trk_ant/final.v $(ECO2)/equiv/trk_ant
	bash tools/equiv.sh --rtl $(ECO2_SRC)/rtl trk_bank $(ECO2)/trk_bank/final.v $(ECO2)/equiv/trk_bank

# C/N0 LOAD TIMING
# The bench's run list on the twice-patched RTL with the checker of the
# estimator's two-cycle path bound into every estimator, and again on a copy
# whose logarithms load a cycle late, where every run must fail. The sign-off
# bench may not reach inside the design, so the checker is the project's own.
.PHONY: cn0-load-check cn0-load-check-bad
cn0-load-check: $(ECO2_SRC)/patched
	cd $(ECO2_SRC) && bash tests/cn0_load/run.sh

cn0-load-check-bad: $(ECO2_SRC)/patched
	cd $(ECO2_SRC) && bash tests/cn0_load/run.sh --bad

# C/N0 HOLD BETWEEN THE LOADS
# The routed partition's netlist with the estimator's load held at 0: the
# timer must find no path from the logarithm registers to cn0, so that cn0
# keeps its value at the edge inside the two-cycle path. With load at 1 the
# same check must fail.
.PHONY: cn0-hold-check
cn0-hold-check: $(ECO2)/trk_ant/final.gds
	mkdir -p $(ECO2)/cn0_hold
	($(ECO2_IN_COPY) SIGNOFF_MODE=func_hr FLOW_LEVEL=trk_ant CN0_HOLD_NETLIST=build/trk_ant/final.v \
	    $(PNR) -log build/cn0_hold/check.log scripts/cn0_hold_check.tcl > /dev/null); \
	status=$$?; grep -h '^PASS\|^FAIL\|^cn0_hold' $(ECO2)/cn0_hold/check.log; [ $$status -eq 0 ]
	($(ECO2_IN_COPY) SIGNOFF_MODE=func_hr FLOW_LEVEL=trk_ant CN0_HOLD_NETLIST=build/trk_ant/final.v CN0_HOLD_LEVEL=1 \
	    $(PNR) -log build/cn0_hold/bad.log scripts/cn0_hold_check.tcl > /dev/null); \
	status=$$?; grep -q '^FAIL u_eng0: with load at 1 the logarithms reach' $(ECO2)/cn0_hold/bad.log && [ $$status -eq 1 ] \
	  || { echo "FAIL the check passed with load held at 1"; exit 1; }; \
	echo "PASS the check failed with load held at 1"

# The C/N0 mutant's proof on release 1.1's estimator. Release 1.2's estimator
# has no such adder.
.PHONY: mutant-proofs-1.1
mutant-proofs-1.1: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) ECO_LAYOUT=1 mutant-proofs

# HAND-OFF OF RELEASE 1.2
.PHONY: handoff-eco2
handoff: handoff-eco2
handoff-eco2: eco2 handoff-eco
	$(ECO2_MAKE) handoff
