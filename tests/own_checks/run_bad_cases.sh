#!/usr/bin/env bash
# Run as: bash tests/own_checks/run_bad_cases.sh (from the repository's root)
set -uo pipefail
out=${BAD_CASES_BUILD:-build/bad_cases}
mkdir -p "$out"
status=0

# A bad case passes when its check fails, with the exit code given where the
# check has one for the fault itself, so that a check that cannot run is not
# taken for one that caught the fault.
must_fail() {
    local code=$1
    shift
    local result=0
    "$@" > "$out/last.log" 2>&1 || result=$?
    if [ "$result" -eq 0 ]; then
        echo "FAIL passed on a bad input: $*"
        status=1
    elif [ "$code" != any ] && [ "$result" -ne "$code" ]; then
        echo "FAIL exit $result, not $code: $*"
        tail -n 5 "$out/last.log"
        status=1
    else
        echo "PASS failed with exit $result: $*"
    fi
}

# The log of the last case must show why it failed.
must_show() {
    if ! grep -q -- "$1" "$out/last.log"; then
        echo "FAIL the last case did not print '$1'"
        tail -n 5 "$out/last.log"
        status=1
    fi
}

# EQUIVALENCE
# The routed partition with its first two-input NAND turned into a NOR.
partition=${BAD_CASES_PARTITION:-build/trk_ant/final.v}
sed -f tests/cases/equiv_nand_to_nor.sed "$partition" > "$out/equiv_nand_to_nor.v" || status=1
cmp -s "$partition" "$out/equiv_nand_to_nor.v" && { echo "FAIL the NAND to NOR case changed nothing"; status=1; }
must_fail 1 bash tools/equiv.sh trk_ant "$out/equiv_nand_to_nor.v" "$out/equiv_nand_to_nor"
must_fail 5 bash tools/equiv.sh trk_ant "$out/missing.v" "$out/equiv_missing"

# SWITCHING
# An RTL copy whose clock muxes enable CLKH without waiting for the CLKS
# enable to drop, so that both clocks reach the outputs in a change back to
# high rate.
rm -rf "$out/switching_rtl"
mkdir -p "$out/switching_rtl"
cp rtl/*.sv "$out/switching_rtl/" || status=1
sed -i -f tests/cases/switching_cross_enable.sed "$out/switching_rtl/trk_clock_mux.sv" || status=1
cmp -s rtl/trk_clock_mux.sv "$out/switching_rtl/trk_clock_mux.sv" && { echo "FAIL the cross enable case changed nothing"; status=1; }
must_fail 1 env SWITCHING_NAME=cross_enable bash tests/switching/run.sh --rtl "$out/switching_rtl"

# The top's netlist with the same fault in the mux of antenna 2 alone.
top=${BAD_CASES_TOP:-build/trk_bank/final.v}
sed -f tests/cases/switching_cross_enable_a2.sed "$top" > "$out/switching_cross_enable_a2.v" || status=1
cmp -s "$top" "$out/switching_cross_enable_a2.v" && { echo "FAIL the antenna 2 cross enable case changed nothing"; status=1; }
must_fail 1 env SWITCHING_NAME=cross_enable_a2 bash tests/switching/run.sh --netlist "$out/switching_cross_enable_a2.v" \
    --netlist "$partition"

# The same fault in the hub alone with the layout's delays, at the fast
# corner too.
must_fail 1 env SWITCHING_NAME=cross_enable_a2 bash tests/switching/hub_timing.sh --def "${top%.v}.def" \
    --netlist "$out/switching_cross_enable_a2.v"

# FLAT TIMING AND CLOCK TREE
# PNR names the command that runs a layout script. The pending case needs
# negative slack in func_hr at the slow corner, which the routed top no longer
# has (+0.105 ns in run r8), so it reads the estimate of the placed top, which
# has no clock tree yet and reads far negative (-75 ns in run r8).
pnr=${PNR:-openroad -threads 4 -no_splash -exit}
must_fail 1 env SIGNOFF_MODE=func_hr FLOW_CORNER=slow FLAT_OUT="$out" FLAT_TOP_ESTIMATE= \
    FLAT_TOP_SPEF=tests/cases/flat_empty.spef $pnr scripts/flat_timing.tcl
must_show "FLAT_TOP_SPEF: no readable input"
must_fail 1 env SIGNOFF_MODE=func_hr FLOW_CORNER=slow FLAT_OUT="$out" FLAT_TOP_ESTIMATE="${FLOW_BUILD:-build}/trk_bank/placed.odb" \
    FLAT_PENDING=tests/cases/flat_pending_other_mode $pnr scripts/flat_timing.tcl
must_show "func_hr_slow: .* not listed in tests/cases/flat_pending_other_mode"
must_fail 1 env CLOCK_LEVEL=trk_ant SIGNOFF_MODE=func_hr FLOW_CORNER=slow FLAT_OUT="$out" \
    FLAT_PARTITION_SPEF=tests/cases/clock_missing.spef $pnr scripts/clock_tree_check.tcl
must_show "FLAT_PARTITION_SPEF: no readable input"
must_fail 1 env CLOCK_STEP=compare CLOCK_ARRIVALS_HR=tests/cases/clock_arrivals_func_hr.txt \
    CLOCK_ARRIVALS_SV=tests/cases/clock_arrivals_func_sv.txt $pnr scripts/clock_tree_check.tcl
must_show "FAIL mode difference trk_bank slow: .* 1 over 0.15 ns"
must_fail 1 env CLOCK_STEP=compare CLOCK_ARRIVALS_HR=tests/cases/clock_arrivals_func_hr.txt \
    CLOCK_ARRIVALS_SV=tests/cases/clock_arrivals_func_sv_missing.txt $pnr scripts/clock_tree_check.tcl
must_show "no arrival of u_s4.u_ram0.u_macro/CLK TCLK_T in func_sv"

# FLOORPLAN AND IR SPLIT
# The top's placed layout with u_ant2 moved east, and the routed partition with
# its rails cut from TopMetal1 outside its west edge (see the awk files). Both
# read the layouts under FLOW_BUILD, and the IR split takes the top's layout
# from IR_TOP_DEF while the top does not route, and the workload's SAIF from
# IR_ACTIVITY or under FLOW_BUILD.
build=${FLOW_BUILD:-build}
awk -f tests/cases/floorplan_wide_channel.awk "$build/trk_bank/placed.def" > "$out/floorplan_wide_channel.def" || status=1
cmp -s "$build/trk_bank/placed.def" "$out/floorplan_wide_channel.def" && { echo "FAIL the wide channel case changed nothing"; status=1; }
must_fail 1 env FLOW_LEVEL=trk_bank CHECK_DEF="$out/floorplan_wide_channel.def" $pnr scripts/check_floorplan.tcl
must_show "FAIL channel u_ant1 to u_ant2: "
awk -f tests/cases/ir_cut_vias.awk "$build/trk_ant/final.def" > "$out/ir_cut_vias.def" || status=1
cmp -s "$build/trk_ant/final.def" "$out/ir_cut_vias.def" && { echo "FAIL the cut vias case changed nothing"; status=1; }
ln -sf "$(realpath "$build/trk_ant/final.spef")" "$out/ir_cut_vias.spef" || status=1
must_fail 1 env IR_PARTITION_DEF="$out/ir_cut_vias.def" IR_SPLIT_OUT="$out/ir_cut_vias" $pnr scripts/ir_split.tcl
must_show "^FAIL  *VDD  *partition  "
must_fail 1 env IR_PARTITION_DEF="$out/ir_missing.def" IR_SPLIT_OUT="$out/ir_missing" $pnr scripts/ir_split.tcl
must_show "FAIL cannot read $out/ir_missing.def"

# The IR split without its activity, and with the workload's SAIF stretched
# to the whole run (see the awk file).
must_fail 1 env IR_ACTIVITY="$out/ir_missing.saif" IR_SPLIT_OUT="$out/ir_missing_activity" $pnr scripts/ir_split.tcl
must_show "FAIL cannot read activity $out/ir_missing.saif"
activity=${IR_ACTIVITY:-$build/ir_activity/workload.saif}
awk -f tests/cases/ir_saif_whole_run.awk "$activity" > "$out/ir_saif_whole_run.saif" || status=1
cmp -s "$activity" "$out/ir_saif_whole_run.saif" && { echo "FAIL the whole run case changed nothing"; status=1; }
must_fail 1 env IR_ACTIVITY="$out/ir_saif_whole_run.saif" IR_SPLIT_OUT="$out/ir_saif_whole_run" $pnr scripts/ir_split.tcl
must_show "FAIL trk_ant: clock TCLK toggled .* times a second in the SAIF"

exit $status
