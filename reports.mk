# HAND-OFF REPORTS
# These read finished layouts and logs and never build one, so their inputs
# are no prerequisites here: each script fails on a missing file itself.

# AS-BUILT PIN ORDER
# Each level's pins from its final DEF, checked against the interface.
PIN_ORDER_DEF_trk_ant ?= $(BUILD)/trk_ant/final.def
PIN_ORDER_DEF_trk_bank ?= $(BUILD)/trk_bank/final.def
PIN_ORDER_OUT ?= runs

.PHONY: pin-order insertion-report insertion-arrivals switching-report reports-bad-cases
pin-order:
	status=0; \
	python3 scripts/pin_order.py trk_ant $(PIN_ORDER_DEF_trk_ant) $(PIN_ORDER_OUT)/pins_trk_ant.txt || status=1; \
	python3 scripts/pin_order.py trk_bank $(PIN_ORDER_DEF_trk_bank) $(PIN_ORDER_OUT)/pins_trk_bank.txt || status=1; \
	exit $$status

# MODE-TO-MODE INSERTION
# The routed top with the partition's netlist and parasitics in its four
# places, one session per mode and corner, then the report from the four
# arrival files. INSERTION_PARTITION names the folder of the partition's
# final netlist and parasitics.
INSERTION_OUT ?= $(BUILD)/insertion
INSERTION_PARTITION ?= $(BUILD)/trk_ant
INSERTION_REPORT ?= runs/insertion_report.txt

insertion-arrivals:
	mkdir -p $(INSERTION_OUT)
	status=0; for corner in slow fast; do for mode in func_hr func_sv; do \
	  INSERTION_STEP=arrivals SIGNOFF_MODE=$$mode FLOW_CORNER=$$corner FLOW_BUILD=$(BUILD) INSERTION_OUT=$(INSERTION_OUT) \
	    FLAT_PARTITION_NETLIST=$(INSERTION_PARTITION)/final.v FLAT_PARTITION_SPEF=$(INSERTION_PARTITION)/final_$$corner.spef \
	    $(PNR) -log $(INSERTION_OUT)/insertion_$${mode}_$$corner.log scripts/insertion_report.tcl > /dev/null || status=1; \
	  tail -n 1 $(INSERTION_OUT)/insertion_$${mode}_$$corner.log; \
	done; done; exit $$status

insertion-report: insertion-arrivals
	INSERTION_STEP=report INSERTION_OUT=$(INSERTION_OUT) INSERTION_REPORT=$(INSERTION_REPORT) tclsh scripts/insertion_report.tcl

# SWITCHING TEST REPORT
# One RTL run, one netlist run and the hub at the slow, typical and fast
# corners, from the folders that the switching targets write.
SWITCHING_LOGS ?= $(BUILD)/switching
SWITCHING_REPORT ?= $(BUILD)/switching/report.txt

SWITCHING_ARGUMENTS = --rtl $(SWITCHING_LOGS)/rtl/run.log --netlist $(SWITCHING_LOGS)/netlist/run.log \
    --hub slow=$(SWITCHING_LOGS)/hub_timing/run_slow.log --hub typ=$(SWITCHING_LOGS)/hub_timing/run_typ.log \
    --hub fast=$(SWITCHING_LOGS)/hub_timing/run_fast.log

switching-report:
	python3 tests/switching/report.py $(SWITCHING_ARGUMENTS) --out $(SWITCHING_REPORT)

# BAD CASES
# Each report once on a bad input, where it must fail with the exit code of
# the fault and name it: two north pins swapped in a copy of the top's DEF,
# a macro clock pin dropped from one arrival file, one sink 0.3 ns late in
# func_sv, a missing corner, a missing hub log, a test log without its state
# comparison, one with a slip flag after the first rate change and one
# with a line the report does not know. The insertion
# cases read the arrival files that insertion-arrivals wrote, and a later
# --rtl or --netlist replaces the one in SWITCHING_ARGUMENTS.
REPORTS_BAD ?= $(BUILD)/reports_bad_cases

define must_fail
	$(2) > $(REPORTS_BAD)/last.log 2>&1; code=$$?; \
	if [ $$code -ne $(1) ]; then echo "FAIL exit $$code, not $(1): $(2)"; tail -n 5 $(REPORTS_BAD)/last.log; exit 1; fi; \
	grep -q -- "$(3)" $(REPORTS_BAD)/last.log || { echo "FAIL no '$(3)' from: $(2)"; tail -n 5 $(REPORTS_BAD)/last.log; exit 1; }; \
	echo "PASS failed with exit $$code: $(2)"
endef

reports-bad-cases:
	rm -rf $(REPORTS_BAD)
	mkdir -p $(REPORTS_BAD)/missing_sink $(REPORTS_BAD)/late_sink $(REPORTS_BAD)/missing_corner
	awk -f tests/cases/pins_swap_north.awk $(PIN_ORDER_DEF_trk_bank) $(PIN_ORDER_DEF_trk_bank) > $(REPORTS_BAD)/pins_swap_north.def
	@$(call must_fail,1,python3 scripts/pin_order.py trk_bank $(REPORTS_BAD)/pins_swap_north.def $(REPORTS_BAD)/pins_swap_north.txt,north edge position 2 .*: a0_dump_ready. expected a0_dump_valid)
	cp $(INSERTION_OUT)/insertion_*.txt $(REPORTS_BAD)/missing_sink/
	awk -f tests/cases/insertion_drop_macro.awk $(INSERTION_OUT)/insertion_func_sv_fast.txt > $(REPORTS_BAD)/missing_sink/insertion_func_sv_fast.txt
	@$(call must_fail,1,env INSERTION_STEP=report INSERTION_OUT=$(REPORTS_BAD)/missing_sink INSERTION_REPORT=$(REPORTS_BAD)/missing_sink.txt tclsh scripts/insertion_report.tcl,u_s4.u_ram0.u_macro/A_CLK (TCLK_T) has no arrival in func_sv fast)
	cp $(INSERTION_OUT)/insertion_*.txt $(REPORTS_BAD)/late_sink/
	awk -f tests/cases/insertion_late_sink.awk $(INSERTION_OUT)/insertion_func_sv_slow.txt > $(REPORTS_BAD)/late_sink/insertion_func_sv_slow.txt
	@$(call must_fail,1,env INSERTION_STEP=report INSERTION_OUT=$(REPORTS_BAD)/late_sink INSERTION_REPORT=$(REPORTS_BAD)/late_sink.txt tclsh scripts/insertion_report.tcl,FAIL mode difference u_ant2/.* apart at the slow corner)
	cp $(INSERTION_OUT)/insertion_*_slow.txt $(REPORTS_BAD)/missing_corner/
	@$(call must_fail,1,env INSERTION_STEP=report INSERTION_OUT=$(REPORTS_BAD)/missing_corner INSERTION_REPORT=$(REPORTS_BAD)/missing_corner.txt tclsh scripts/insertion_report.tcl,no arrivals of func_hr at the fast corner)
	@$(call must_fail,2,python3 tests/switching/report.py $(SWITCHING_ARGUMENTS) --hub typ=$(REPORTS_BAD)/run_typ.log --out $(REPORTS_BAD)/switching.txt,no log of the hub at the typ corner)
	sed -f tests/cases/switching_log_no_state.sed $(SWITCHING_LOGS)/rtl/run.log > $(REPORTS_BAD)/no_state.log
	@$(call must_fail,2,python3 tests/switching/report.py $(SWITCHING_ARGUMENTS) --rtl $(REPORTS_BAD)/no_state.log --out $(REPORTS_BAD)/switching.txt,no_state.log: no state line)
	sed -f tests/cases/switching_late_slip.sed $(SWITCHING_LOGS)/rtl/run.log > $(REPORTS_BAD)/late_slip.log
	grep -q 'channel 22 in the record .*after change 1' $(REPORTS_BAD)/late_slip.log || { echo "FAIL the late slip case changed no line"; exit 1; }
	@$(call must_fail,1,python3 tests/switching/report.py $(SWITCHING_ARGUMENTS) --rtl $(REPORTS_BAD)/late_slip.log --out $(REPORTS_BAD)/switching.txt,channel 22.*after change 1. a miss)
	sed -f tests/cases/switching_log_stray.sed $(SWITCHING_LOGS)/netlist/run.log > $(REPORTS_BAD)/stray.log
	@$(call must_fail,2,python3 tests/switching/report.py $(SWITCHING_ARGUMENTS) --netlist $(REPORTS_BAD)/stray.log --out $(REPORTS_BAD)/switching.txt,unparsed line .*stray.log:[0-9]*: note: antenna 1 channel 7 lost lock)
