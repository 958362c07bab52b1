#!/bin/bash
# usage: run_own_check.sh flat_timing|gray_bus|clock_targets LEVEL MODE CORNER REPORT [SDC]
#        run_own_check.sh targets LEVEL start|final - REPORT [ODB_EDIT]
set -u

check=$1
level=$2
mode=$3
corner=$4
report=$5
extra=${6:-}
log=${report%.txt}.log

: "${FLOW_HOME:=/opt/orfs/flow}"
: "${BUILD:=build}"
: "${OWN_SCRATCH:=$BUILD/own_checks}"
: "${OWN_TIMEOUT:=2400}"
: "${OWN_THREADS:=2}"
: "${OWN_PARTITION_NETLIST:=$BUILD/module_receiver/6_final.v}"
: "${OWN_PARTITION_SPEF:=$BUILD/module_receiver/6_final.spef}"
: "${OWN_PARTITION_START:=$BUILD/module_receiver/2_5_scan_swap.odb}"
: "${OWN_PARTITION_FINAL:=$BUILD/module_receiver/6_final.odb}"
: "${OWN_TOP_NETLIST:=$BUILD/salmon_gbx/6_final.v}"
: "${OWN_TOP_SPEF:=$BUILD/salmon_gbx/6_final.spef}"
: "${OWN_TOP_START:=$BUILD/salmon_gbx/2_2_scan_swap.odb}"
: "${OWN_TOP_FINAL:=$BUILD/salmon_gbx/6_final.odb}"
export FLOW_HOME OWN_SCRATCH

name="$check.$level.$mode.$corner"
mkdir -p "$(dirname "$report")" "$OWN_SCRATCH"
rm -f "$report" "$log"

fail() {
  printf 'FAIL  %-46s %s\n' "$name" "$1"
  exit 1
}

case $level in
  module_receiver)
    netlists=$OWN_PARTITION_NETLIST
    parasitics=".:$OWN_PARTITION_SPEF"
    sdc="constraints/module_receiver_$mode.sdc"
    start_db=$OWN_PARTITION_START
    final_db=$OWN_PARTITION_FINAL;;
  salmon_gbx)
    netlists="$OWN_TOP_NETLIST $OWN_PARTITION_NETLIST"
    parasitics=".:$OWN_TOP_SPEF u_receiver_*:$OWN_PARTITION_SPEF"
    sdc="constraints/salmon_gbx_$mode.sdc scripts/flat_salmon_gbx_$mode.sdc"
    # the functional constraints on the cells of the shift clock stage
    if [ "$mode" = func ]; then sdc="$sdc constraints/salmon_gbx_func_final.sdc"; fi
    start_db=$OWN_TOP_START
    final_db=$OWN_TOP_FINAL;;
  *) fail "unknown level $level";;
esac

case $check in
  targets)
    tool=openroad
    case $mode in
      start) database=$start_db;;
      final) database=$final_db;;
      *) fail "unknown stage $mode";;
    esac
    command=(env CHECK_STAGE="$mode" CHECK_DATABASE="$database" CHECK_EDIT="$extra" OWN_REPORT="$report"
      openroad -no_init -no_splash -threads "$OWN_THREADS" -exit scripts/check_targets.tcl);;
  flat_timing|gray_bus|clock_targets)
    tool=sta
    script=scripts/$check.tcl
    [ "$check" = gray_bus ] && script=scripts/gray_bus_report.tcl
    command=(env OWN_REPORT="$report" OWN_PATHS="${report%.txt}.paths"
      FLAT_DESIGN="$level" FLAT_MODE="$mode" FLAT_CORNER="$corner"
      FLAT_NETLISTS="$netlists" FLAT_SPEF="$parasitics" FLAT_SDC="$sdc $extra"
      sta -no_init -no_splash -threads "$OWN_THREADS" -exit "$script");;
  *) fail "unknown check $check";;
esac

command -v "$tool" > /dev/null || fail "$tool not found"
command -v timeout > /dev/null || fail "timeout not found"

# The tool must end with status 0, and its report must close with the
# summary line and no failure.
start=$(date +%s)
status=0
timeout "$OWN_TIMEOUT" "${command[@]}" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E '^[a-z_]+: [0-9]+ checks, [0-9]+ failed$' "$report" 2>/dev/null | tail -n 1)
first=$(grep -m1 '^FAIL  ' "$log")
[ $status -eq 124 ] && fail "timed out after $OWN_TIMEOUT s, log $log"
[ -z "$summary" ] && fail "no summary in the report, exit $status, ${first:-log $log}"
[ $status -ne 0 ] && fail "$summary, exit $status, first: ${first:-none} ($seconds s)"
echo "$summary" | grep -q ' 0 failed$' || fail "$summary, but exit 0 ($seconds s)"
printf 'pass  %-46s %s (%s s)\n' "$name" "$summary" "$seconds"
