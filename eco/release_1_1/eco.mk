# RELEASE 1.1 ECOS
# Release 1.0 is built in $(BUILD) by the stages above and stays as it is. The
# ECOs of release 1.1 start from its final databases and write $(ECO): the
# partition's functional ECO for the C/N0 estimate and the top's clock ECO at
# the hub. The RTL, model, bench and specification changes are the patches in
# eco/, applied in order to a copy of the project in $(ECO)/src, which the
# ECOs' synthesis, sign-off configurations and own checks read.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# The copy's stamp leaves out runs/, which the sign-off records and the
# reports write during a run.
ECO_SOURCES := $(shell find . -path ./build -prune -o -path ./.git -prune -o -path ./runs -prune -o -type f -print | sort)
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

# PATCHED COPY
$(ECO)/src.sum: FORCE
	$(call stamp,$(ECO_SOURCES))

$(ECO_SRC)/patched: $(ECO)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	rsync -a --exclude /build --exclude /.git ./ $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	ln -s .. $(ECO_SRC)/build
	touch $@

# PARTITION: C/N0 ESTIMATE
# The patched copy is synthesized as release 1.0 was, and its new cones
# replace the old ones in the partition's 1.0 final database.
$(ECO)/trk_ant/synth.sum: FORCE $(ECO_SRC)/patched
	$(call stamp,$(ECO_RTL) tools/synth.tcl constraints/trk_ant.sdc)

$(ECO)/trk_ant/synth.v: $(ECO)/trk_ant/synth.sum
	$(SYNTH) trk_ant $(ECO)/trk_ant $(SYNTH_THREADS) $(ECO_RTL) > $(ECO)/trk_ant/synth.log 2>&1

$(ECO)/trk_ant/eco.sum: FORCE $(BUILD)/trk_ant/final.gds $(ECO)/trk_ant/synth.v
	$(call stamp,$(BUILD)/trk_ant/final.odb $(BUILD)/trk_ant/final.spef $(ECO)/trk_ant/synth.v \
	    $(BUILD)/trk_ant/settings.digest $(FLOW_FILES) constraints/trk_ant.sdc flow/eco/cn0.tcl)

$(ECO)/trk_ant/eco.odb: $(ECO)/trk_ant/eco.sum
	FLOW_LEVEL=trk_ant FLOW_BUILD=$(BUILD) ECO_START=$(BUILD)/trk_ant/final.odb ECO_NETLIST=$(ECO)/trk_ant/synth.v \
	    ECO_DIR=$(ECO)/trk_ant $(PNR) -log $(ECO)/trk_ant/eco.log flow/eco/cn0.tcl
	grep -h '^eco' $(ECO)/trk_ant/eco.log

# TOP: CLOCK HUB
# The top's 1.0 final database with the hub's cells changed, on the ECO
# partition's views. The stage repairs nothing, so it times func_hr.
$(ECO)/trk_bank/eco.sum: FORCE $(BUILD)/trk_bank/final.gds $(ECO)/trk_ant/trk_ant_slow.lib
	$(call stamp,$(BUILD)/trk_bank/final.odb $(BUILD)/trk_bank/final.spef $(ECO)/trk_ant/trk_ant.lef \
	    $(ECO)/trk_ant/trk_ant_slow.lib $(ECO)/trk_ant/trk_ant_fast.lib $(BUILD)/trk_bank/settings.digest \
	    $(FLOW_FILES) constraints/trk_bank.sdc flow/eco/hub.tcl)

$(ECO)/trk_bank/eco.odb: $(ECO)/trk_bank/eco.sum
	SIGNOFF_MODE=func_hr FLOW_LEVEL=trk_bank FLOW_BUILD=$(ECO) ECO_START=$(BUILD)/trk_bank/final.odb \
	    ECO_DIR=$(ECO)/trk_bank $(PNR) -log $(ECO)/trk_bank/eco.log flow/eco/hub.tcl
	grep -h '^hub' $(ECO)/trk_bank/eco.log

# FINAL STAGE AND VIEWS
# The 1.0 final stage and abstract, run on $(ECO) as their build folder: the
# top then reads the ECO partition's LEF and Liberty and merges its GDS. The
# final stage repairs nothing, so it reads the constraints in func_hr: read
# without a mode they leave scan_mode free, which no mode of the design does
# (the constraints notes, the flow's own mode).
define eco_final_rules
$(ECO)/$(1)/settings.digest: $(BUILD)/$(1)/settings.digest
	@mkdir -p $$(@D)
	cp $$< $$@

$(ECO)/$(1)/final.sum: FORCE $(ECO)/$(1)/eco.odb $(ECO)/$(1)/settings.digest $(2)
	$$(call stamp,$(ECO)/$(1)/eco.odb $(2) $(ECO)/$(1)/settings.digest $(FLOW_FILES) constraints/$(1).sdc flow/final.tcl flow/gds.py)

$(ECO)/$(1)/final.odb $(ECO)/$(1)/final.def $(ECO)/$(1)/final.gds $(ECO)/$(1)/final.spef $(ECO)/$(1)/final.v &: $(ECO)/$(1)/final.sum
	SIGNOFF_MODE=func_hr FLOW_LEVEL=$(1) FLOW_BUILD=$(ECO) $(PNR) -log $(ECO)/$(1)/final.log flow/final.tcl

$(ECO)/$(1)/final.png: $(ECO)/$(1)/final.def flow/picture.tcl
	FLOW_STAGE=final FLOW_LEVEL=$(1) FLOW_BUILD=$(ECO) $(OPENROAD) -log $(ECO)/$(1)/picture_final.log flow/picture.tcl
endef
$(eval $(call eco_final_rules,trk_ant,))
$(eval $(call eco_final_rules,trk_bank,$(ECO)/trk_ant/final.gds $(ECO)/trk_ant/trk_ant.lef))

$(ECO)/trk_ant/abstract.sum: FORCE $(ECO)/trk_ant/final.gds
	$(call stamp,$(ECO)/trk_ant/final.odb $(ECO)/trk_ant/final.spef $(ECO)/trk_ant/settings.digest $(FLOW_FILES) \
	    constraints/trk_ant.sdc flow/abstract.tcl)

$(ECO)/trk_ant/trk_ant.lef $(ECO)/trk_ant/trk_ant_slow.lib $(ECO)/trk_ant/trk_ant_fast.lib $(ECO)/trk_ant/trk_ant_typ.lib &: $(ECO)/trk_ant/abstract.sum
	for corner in slow fast typ; do \
	  FLOW_CORNER=$$corner FLOW_LEVEL=trk_ant FLOW_BUILD=$(ECO) $(PNR) -log $(ECO)/trk_ant/abstract_$$corner.log flow/abstract.tcl || exit 1; \
	done

# The final slack of each level in every mode and corner, one session each,
# as sign-off reads it.
.PHONY: report-eco
report-eco: eco
	for level in $(LEVELS); do for mode in $(REPORT_MODES); do for corner in $(REPORT_CORNERS); do \
	  FLOW_STAGE=final SIGNOFF_MODE=$$mode FLOW_CORNER=$$corner FLOW_LEVEL=$$level FLOW_BUILD=$(ECO) \
	    $(PNR) -log $(ECO)/$$level/report_final_$${mode}_$$corner.log flow/report.tcl > /dev/null || exit 1; \
	done; done; \
	grep -h "^$$level final " $(ECO)/$$level/report_final_*.log | sort > $(ECO)/$$level/report.txt; \
	cat $(ECO)/$$level/report.txt; done

.PHONY: eco eco-trk_ant eco-trk_bank
eco-trk_ant: $(ECO)/trk_ant/final.gds $(ECO)/trk_ant/final.png $(ECO)/trk_ant/trk_ant_typ.lib
eco-trk_bank: $(ECO)/trk_bank/final.gds $(ECO)/trk_bank/final.png
eco: eco-trk_ant eco-trk_bank

# SIGN-OFF OF THE ECOS
# The sign-off command on the ECO partition, then on the ECO top, which reads
# the partition's passing run, and beside it the project's own checks, run in
# the patched copy on the ECO layouts: its build folder is a link to $(ECO).
# The workload's and the survey run's activity on the ECO netlists are
# simulated beside the sign-off runs, and the IR split and the power report
# that read them come last.
# The partition's models of release 1.1 come from flow/eco/handoff_models.tcl,
# and the model check reads the reasons of release 1.1.
# The hand-off of release 1.1 is built among them, for the model check and
# the port timing against the chip's constraints, and its manifest marks the
# views that equal release 1.0's.
ECO_OWN_STEPS := flat-timing clock-tree switching switching-netlist hub-timing xprop scan-shift-final equiv \
    pin-order insertion-report switching-report handoff model-check port-timing
ECO_ACTIVITY_STEPS := ir-split power-report
# Reports in the copy name the project's own commit, and RUN names the run.
RUN ?=
ECO_MAKE = GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) \
    $(MAKE) --no-print-directory -C $(ECO_SRC) ECO_LAYOUT=1 HANDOFF_RELEASE=1.1 $(if $(RUN),INSERTION_RUN=$(RUN)) \
    HANDOFF_PREVIOUS=$(abspath $(HANDOFF)/MANIFEST.txt) \
    HANDOFF_MODEL_SCRIPT_trk_ant=flow/eco/handoff_models.tcl MODEL_CHECK_REASONS=signoff/model_reasons_1_1

.PHONY: signoff-eco signoff-trk_ant_eco signoff-trk_bank_eco equiv-eco eco-own-checks
signoff-eco: eco $(HANDOFF)/MANIFEST.txt
	status=0; \
	{ $(ECO_MAKE) ir-activity > $(ECO)/ir_activity.log 2>&1; echo $$? > $(ECO)/ir_activity.status; } & \
	ir_activity=$$!; \
	{ $(ECO_MAKE) power-activity > $(ECO)/power_activity.log 2>&1; echo $$? > $(ECO)/power_activity.status; } & \
	power_activity=$$!; \
	$(MAKE) --no-print-directory signoff-trk_ant_eco || { echo "signoff: signoff-trk_ant_eco failed"; status=1; }; \
	{ $(MAKE) --no-print-directory signoff-trk_bank_eco > $(ECO)/signoff_trk_bank_eco.log 2>&1; echo $$? > $(ECO)/signoff_trk_bank_eco.status; } & \
	for step in $(ECO_OWN_STEPS); do \
	  $(ECO_MAKE) $$step PNR_THREADS=4 || { echo "signoff: eco $$step failed"; status=1; }; \
	done; \
	wait $$ir_activity $$power_activity; cat $(ECO)/ir_activity.log $(ECO)/power_activity.log; \
	for step in $(ECO_ACTIVITY_STEPS); do \
	  $(ECO_MAKE) $$step PNR_THREADS=4 || { echo "signoff: eco $$step failed"; status=1; }; \
	done; \
	wait; cat $(ECO)/signoff_trk_bank_eco.log; \
	for job in ir_activity power_activity signoff_trk_bank_eco; do \
	  [ "$$(cat $(ECO)/$$job.status)" = 0 ] || { echo "signoff: eco $$job failed"; status=1; }; \
	done; \
	exit $$status

# The own checks alone, for a run between layouts.
eco-own-checks: eco $(HANDOFF)/MANIFEST.txt
	status=0; for step in $(ECO_OWN_STEPS) $(ECO_ACTIVITY_STEPS); do \
	  $(ECO_MAKE) $$step PNR_THREADS=4 || { echo "signoff: eco $$step failed"; status=1; }; \
	done; exit $$status

signoff-trk_ant_eco: $(ECO)/trk_ant/final.gds
	signoff run signoff/trk_ant_eco.toml --out $(BUILD)/signoff/trk_ant_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-trk_bank_eco: $(ECO)/trk_bank/final.gds
	signoff run signoff/trk_bank_eco.toml --out $(BUILD)/signoff/trk_bank_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Each ECO netlist against its RTL: the partition's against the patched copy.
equiv-eco: $(ECO)/trk_ant/final.gds $(ECO)/trk_bank/final.gds
	bash tools/equiv.sh --rtl $(ECO_SRC)/rtl trk_ant $(ECO)/trk_ant/final.v $(ECO)/equiv/trk_ant
	bash tools/equiv.sh --rtl $(ECO_SRC)/rtl trk_bank $(ECO)/trk_bank/final.v $(ECO)/equiv/trk_bank

# HAND-OFF OF RELEASE 1.1
# The hand-off rules of the patched copy on the ECO layouts. make handoff
# builds release 1.0's views in $(HANDOFF) and then release 1.1's in
# $(ECO)/handoff.
.PHONY: handoff-eco
handoff: handoff-eco
handoff-eco: eco $(HANDOFF)/MANIFEST.txt
	$(ECO_MAKE) handoff
