#!/bin/bash
set -u
cd "$(dirname "$0")/.."
synth=${1:-build/flow/synth.v}
scan=${2:-build/flow/place.v}
build=build/own/selftest
mkdir -p "$build"
broken=0

# expect pass|fail NAME PATTERN COMMAND...
# A good input must pass. A bad input must fail, with the line that names its fault.
expect() {
  local want=$1 name=$2 pattern=$3
  shift 3
  local log=$build/$name.log
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
  local ok=0
  if [[ $want == pass ]]; then
    [[ $status -eq 0 && $verdict == PASS* ]] && grep -qE "$pattern" "$log" && ok=1
  else
    [[ $status -ne 0 ]] && grep -qE "$pattern" "$log" && ok=1
  fi
  if [[ $ok -eq 1 ]]; then
    printf 'ok      %-30s expected %s (%3d s): %s\n' "$name" "$want" $((SECONDS - start)) "$verdict"
  else
    printf 'BROKEN  %-30s expected %s, exit %d: %s\n' "$name" "$want" "$status" "${verdict:-no verdict}"
    broken=$((broken + 1))
  fi
}

# BAD INPUTS
if ! python3 tests/selftest_inputs.py "$synth" "$scan" "$build" > "$build/inputs.log" 2>&1; then
  cat "$build/inputs.log"
  echo "FAIL selftests: bad inputs could not be made"
  exit 1
fi

# ISOLATION
expect pass isolation_synth '' python3 tests/check_isolation.py "$synth"
expect pass isolation_scan '' python3 tests/check_isolation.py "$scan"
expect pass isolation_buffer_before_clamp 'flow buffers followed: 1' \
  python3 tests/check_isolation.py "$build/buffer_before_clamp.v"
expect fail isolation_bypassed '^FAIL isolation: 1 unclamped nets' \
  python3 tests/check_isolation.py "$build/clamp_bypassed.v"
expect fail isolation_flow_buffer 'flow buffers followed: 1' \
  python3 tests/check_isolation.py "$build/clamp_bypassed_flow_buffer.v"
expect fail isolation_enable_tied 'FAIL isolation: 0 unclamped nets leave u_sw, 1 clamp enables' \
  python3 tests/check_isolation.py "$build/clamp_enable_tied.v"
expect fail isolation_enable_inverted 'estimate.g_bit.28.* does not clamp while isolate is set' \
  python3 tests/check_isolation.py "$build/clamp_enable_inverted.v"
expect fail isolation_unparsed 'unexpected character' python3 tests/check_isolation.py "$build/unparsed.v"
expect fail isolation_missing 'could not run' python3 tests/check_isolation.py "$build/missing.v"

# Supplies: the first switched register moved to VDD takes its data from a VDD_SW cell.
supplies=${scan%.v}.supplies
awk '!moved && $1 ~ /^u_sw\..*\$_DFF_P_$/ { $2 = "VDD"; moved = 1 } { print }' "$supplies" > "$build/supplies_moved.supplies"
expect pass isolation_supplies 'switched-supply outputs reach other supplies' \
  python3 tests/check_isolation.py "$scan" "$supplies"
expect fail isolation_supply_moved 'FAIL isolation: 0 unclamped nets .*, [1-9][0-9]* switched-supply outputs reach' \
  python3 tests/check_isolation.py "$scan" "$build/supplies_moved.supplies"
expect fail isolation_supply_missing 'could not run' \
  python3 tests/check_isolation.py "$scan" "$build/missing.supplies"

# UPF
# The hand-off's UPF, written for the placed netlist, must fit it. The bad copies name a hierarchy, the sequencer's
# register as the clamp enable and new AND cells as the flat netlist lacks them, drop one clamp, or hold a
# command that the reader does not know.
upf=$build/bte.upf
python3 flow/handoff_upf.py flow/bte.upf "$scan" "$supplies" "$upf" > "$build/upf_written.log" 2>&1 || { cat "$build/upf_written.log"; broken=$((broken + 1)); }
sed -e 's#-isolation_signal u_aon.clamp_enable#-isolation_signal u_aon/u_seq/isolate#' "$upf" > "$build/upf_signal.upf"
{ sed -e 's#^create_power_domain PD_SW -supply {primary SS_SW}$#create_power_domain PD_SW -elements {u_sw} -supply {primary SS_SW}#' \
    -e '/^# FLAT NETLIST$/,$d' "$upf"
  echo 'use_interface_cell clamp_and -strategy iso_sw_outputs -domain PD_SW -lib_cells {sg13g2_and2_1}'; } > "$build/upf_hierarchy.upf"
grep -v 'u_clamp_egress.g_bit\[3\]\.' "$upf" > "$build/upf_clamp_dropped.upf"
{ cat "$upf"; echo 'set_retention ret_sw -domain PD_SW'; } > "$build/upf_unknown.upf"
expect pass upf_placed 'PD_SW [0-9]+ elements, 100 inputs reached from PD_SW outside it, 100 isolation instances' \
  python3 tests/check_upf.py "$upf" "$scan" "$supplies"
expect fail upf_signal '^FAIL .*isolation signal u_aon/u_seq/isolate matches no net' \
  python3 tests/check_upf.py "$build/upf_signal.upf" "$scan" "$supplies"
expect fail upf_hierarchy '^FAIL PD_SW: element u_sw matches no instance' \
  python3 tests/check_upf.py "$build/upf_hierarchy.upf" "$scan" "$supplies"
expect fail upf_new_cells '^FAIL line [0-9]+: use_interface_cell clamp_and asks for new isolation cells' \
  python3 tests/check_upf.py "$build/upf_hierarchy.upf" "$scan" "$supplies"
expect fail upf_clamp_dropped '^FAIL net .* to u_aon.u_clamp_egress.g_bit.3..g_and.u_clamp/A leaves PD_SW without' \
  python3 tests/check_upf.py "$build/upf_clamp_dropped.upf" "$scan" "$supplies"
expect fail upf_unknown '^FAIL .*command set_retention is not read' \
  python3 tests/check_upf.py "$build/upf_unknown.upf" "$scan" "$supplies"
expect fail upf_missing '^FAIL .*No such file' python3 tests/check_upf.py "$build/missing.upf" "$scan" "$supplies"

# POWER CYCLE
expect pass xsim_power_good '' env XSIM_BUILD="$build/xsim_power_good" tests/xsim_power/run.sh "$synth" power_down
expect fail xsim_power_bypassed '^ERROR .*X on always-on' \
  env XSIM_BUILD="$build/xsim_power_bypassed" tests/xsim_power/run.sh "$build/clamp_bypassed.v" power_down
expect fail xsim_power_wrong_record '^ERROR .*burst 2 record' \
  env XSIM_BUILD="$build/xsim_power_good" XSIM_PLUSARGS="+expected=$build/expected_wrong.hex" \
  tests/xsim_power/run.sh "$synth" power_down
expect fail xsim_power_no_vectors 'FAIL xsim_power: test vectors in .* could not be read' \
  env XSIM_BUILD="$build/xsim_power_good" XSIM_PLUSARGS="+cases=$build/no_cases" \
  tests/xsim_power/run.sh "$synth" power_down
expect fail xsim_power_missing '^FAIL xsim_power' tests/xsim_power/run.sh "$build/missing.v"

# RESET
expect pass xsim_reset_good '' env XSIM_BUILD="$build/xsim_reset_good" tests/xsim_reset/run.sh "$synth"
expect fail xsim_reset_no_reset '^FAIL xsim_reset pwr_good=1: control outputs X' \
  env XSIM_BUILD="$build/xsim_reset_bad" tests/xsim_reset/run.sh "$build/pwr_dn_ready_no_reset.v"
expect fail xsim_reset_no_simulator '^FAIL xsim_reset' \
  env PATH=/usr/bin:/bin XSIM_BUILD="$build/xsim_reset_tool" tests/xsim_reset/run.sh "$synth"

# SCAN SHIFT
expect pass scan_good '' env SCAN_BUILD="$build/scan_good" tests/scan_shift/run.sh "$scan"
expect fail scan_reset_bypass '^ERROR chain 8:' \
  env SCAN_BUILD="$build/scan_reset" tests/scan_shift/run.sh "$build/reset_bypass_removed.v"
expect fail scan_gate_test_enable '^ERROR chain [0-7]:' \
  env SCAN_BUILD="$build/scan_gate" tests/scan_shift/run.sh "$build/gate_test_enable_tied.v"
expect fail scan_chain_cut 'chain 9 after .* reaches nothing' \
  env SCAN_BUILD="$build/scan_cut" tests/scan_shift/run.sh "$build/chain_cut.v"
expect fail scan_unstitched 'chain 0 after scan_in\[0\] reaches nothing' \
  env SCAN_BUILD="$build/scan_unstitched" tests/scan_shift/run.sh "$synth"

# SRAM CLOCK SKEW
# The report case holds one row at the limit exactly. The broken copies raise a branch-metric row over it, and drop
# a row.
skew_report=tests/cases/sram_skew_report.txt
awk '$1 == "u_sw.u_est.u_bm[1].u_macro" && $2 == "fast" { $12 = "+0.250"; $15 = "0.250"; $17 = "OVER" }
  /^worst/ { $2 = "0.250" } { print }' "$skew_report" > "$build/sram_skew_raised.txt"
awk 'NR != 5' "$skew_report" > "$build/sram_skew_dropped.txt"
{ echo "u_sw.u_pool.u_buf[0].u_macro typical clock 3.100 ns"; cat "$skew_report"; } > "$build/sram_skew_unparsed.txt"
expect pass sram_skew_good 'worst 0.200 ns, 12 SRAMs' python3 tests/check_sram_skew.py "$skew_report"
expect fail sram_skew_raised '^FAIL u_sw.u_est.u_bm\[1\].u_macro fast: skew 0.250 ns over 0.200 ns' \
  python3 tests/check_sram_skew.py "$build/sram_skew_raised.txt"
expect fail sram_skew_dropped '^FAIL u_sw.u_est.u_bm\[2\].u_macro slow: no row' \
  python3 tests/check_sram_skew.py "$build/sram_skew_dropped.txt"
expect fail sram_skew_unparsed 'unread line' python3 tests/check_sram_skew.py "$build/sram_skew_unparsed.txt"
expect fail sram_skew_missing 'could not run' python3 tests/check_sram_skew.py "$build/missing_sram_skew.txt"

if [[ $broken -eq 0 ]]; then
  echo "PASS selftests: every check passed its good input and failed every bad one"
else
  echo "FAIL selftests: $broken cases did not behave"
  exit 1
fi
