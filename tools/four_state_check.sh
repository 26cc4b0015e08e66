#!/bin/sh
# Four-state run of the testbench in Poppy: fails when a control output of
# the block is unknown after reset.
#   tools/four_state_check.sh          the RTL of rtl/files_ihp.f, must pass
#   tools/four_state_check.sh --bad    the broken stand-in of tests/cases/xcheck_bad,
#                                  passes only when the check catches it
set -eu
cd "$(dirname "$0")/.."

list=rtl/files_ihp.f
expect=pass
if [ "${1:-}" = "--bad" ]; then
  list=tests/cases/xcheck_bad/files.f
  expect=fail
fi

work=build/tb/xcheck
mkdir -p "$work"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
{
  echo tb/sg13g2_slgcp_1.sv
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v; do
    echo "$sram/$model"
  done
  cat "$list"
  for file in fusion_blender_tb_pkg ahb_master frame_store_model sv_source out_sink port_monitor \
              fusion_blender_harness fusion_blender_tb; do
    echo "tb/$file.sv"
  done
} > "$work/files.f"

log=$work/$expect.log
status=0
poppy sim -f "$work/files.f" --top fusion_blender_tb -DFUNCTIONAL --timescale 1ns/1ps \
  --threads 4 --build-threads 4 --seed 1 +test=xcheck > "$log" 2>&1 || status=$?
verdict=$(grep -v '^$' "$log" | tail -1)

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "four-state run passed"
    exit 0
  fi
  echo "four-state run failed (exit $status): see $log"
  grep -m5 'ERROR\|rror' "$log" || true
  exit 1
fi

# The broken stand-in must be caught by the unknown-output check itself
if [ $status -ne 0 ] && grep -q 'unknown control output' "$log"; then
  echo "broken stand-in caught: $(grep -m1 'unknown control output' "$log")"
  exit 0
fi
echo "broken stand-in not caught (exit $status): see $log"
exit 1
