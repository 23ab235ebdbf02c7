#!/usr/bin/env bash
set -euo pipefail

if [[ -z ${SIM_RUN:-} ]]; then
  echo "xcheck: SIM_RUN names no simulator"
  exit 1
fi
if [[ $# -lt 1 ]]; then
  echo "usage: scripts/xcheck.sh WORK_DIR [PLUSARG...]"
  exit 1
fi
work=$1
shift

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_2P_256x32_c2_bm_bist
rtl=${RTL_FILES:-rtl/gmp_pkg.sv $(ls rtl/*.sv | grep -v -x rtl/gmp_pkg.sv)}

# the clock gate and the SRAM come from the kit's models
mkdir -p "$work"
{
  echo "+define+FUNCTIONAL"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "-v $kit/sg13g2_sram/verilog/$sram.v"
  for file in $rtl; do
    echo "$file"
  done
  echo "tests/xcheck_tb.sv"
} > "$work/files.f"

for file in $(grep -v '^[-+]' "$work/files.f") $(grep '^-v ' "$work/files.f" | cut -d' ' -f2); do
  if [[ ! -f $file ]]; then
    echo "xcheck: $file is missing"
    exit 1
  fi
done

start=$SECONDS
status=0
$SIM_RUN -f "$work/files.f" "$@" > "$work/xcheck.log" 2>&1 || status=$?
grep -E '^XCHECK' "$work/xcheck.log" || true
echo "xcheck: simulator exit $status after $((SECONDS - start)) s, log in $work/xcheck.log"

if [[ $status -ne 0 ]] || ! grep -q '^XCHECK PASS' "$work/xcheck.log" || grep -q '^XCHECK FAIL' "$work/xcheck.log"; then
  echo "xcheck: FAIL"
  exit 1
fi
echo "xcheck: PASS"
