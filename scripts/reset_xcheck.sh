#!/usr/bin/env bash
# ==============================================================
# reset_xcheck.sh  Four-state reset check in Icarus Verilog
# ==============================================================
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/reset_xcheck.sh [--out DIR] [--patch FILE]" >&2
  exit 2
}

fail() {
  echo "reset-xcheck: $*" >&2
  echo "RESET XCHECK FAILED ($*)" >> "$summary"
  exit 1
}

out=build/xcheck/design
patch_file=""
while [ $# -gt 0 ]; do
  case "$1" in
    --out)          [ $# -ge 2 ] || usage; out="$2"; shift 2 ;;
    --patch)        [ $# -ge 2 ] || usage; patch_file="$2"; shift 2 ;;
    *)              usage ;;
  esac
done

mkdir -p "$out"
summary="$out/summary.log"
: > "$summary"

# --------------------------------------------------------------
# Tools and files
# --------------------------------------------------------------

for tool in python3 yosys iverilog vvp patch timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

: "${PDK_ROOT:=/opt/pdk}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
macro_wrappers=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
)
macro_cores=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
cell_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
cell_liberty="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
bench=tb/reset_xcheck_tb.sv

top=$(python3 -c "import json; print(json.load(open('design.json'))['top'])") \
  || fail "design.json has no top"
read -r -a rtl <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")" \
  || fail "design.json has no file list"
[ ${#rtl[@]} -gt 0 ] || fail "design.json lists no RTL files"

for file in "${rtl[@]}" "$bench" "${macro_wrappers[@]}" "${macro_cores[@]}" "${cell_models[@]}" \
            "$cell_liberty" ${patch_file:+"$patch_file"}; do
  [ -f "$file" ] || fail "missing file $file"
done

# --------------------------------------------------------------
# RTL copy, with the patch of a bad case
# --------------------------------------------------------------

rm -rf "$out/src"
for file in "${rtl[@]}"; do
  install -D -m 644 "$file" "$out/src/$file"
done

if [ -n "$patch_file" ]; then
  patch -p1 --batch --forward -d "$out/src" < "$patch_file" > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; fail "patch $patch_file does not apply"; }
  echo "patched with $patch_file"
fi

# --------------------------------------------------------------
# Netlist for Icarus
# --------------------------------------------------------------

# Icarus reads neither the concurrent assertions nor the variable selects
# of nested packed arrays in the RTL, so slang elaborates it to a plain
# netlist. Processes become registers and multiplexers, registers keep no
# start value, and constants are not propagated.
sources=("${rtl[@]/#/$out/src/}")
echo "netlist: yosys read_slang, $top"
timeout 600 yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib -DFUNCTIONAL ${macro_wrappers[*]};
  read_liberty -lib $cell_liberty;
  read_slang -j 2 --top $top --ignore-assertions ${sources[*]};
  hierarchy -top $top;
  proc;
  bwmuxmap;
  opt_clean;
  write_verilog -noattr $out/$top.v" > /dev/null 2>&1 \
  || { tail -20 "$out/yosys.log"; fail "yosys could not write the netlist"; }

if grep -qE '^\s*initial\b|^\s*reg\b[^;]*=' "$out/$top.v"; then
  fail "netlist gives registers a start value"
fi

# --------------------------------------------------------------
# Compile
# --------------------------------------------------------------

# The kit cell models carry specify paths that Icarus skips with a
# "sorry" note each, which is harmless since no timing is simulated.
echo "compile: iverilog -g2012"
timeout 600 iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$out/xcheck.vvp" \
  "$bench" "$out/$top.v" "${macro_wrappers[@]}" "${macro_cores[@]}" "${cell_models[@]}" \
  > "$out/iverilog.log" 2>&1 \
  || { grep -v "ifnone with an edge-sensitive path" "$out/iverilog.log" | head -40; fail "iverilog could not compile the bench"; }
grep -v "ifnone with an edge-sensitive path" "$out/iverilog.log" || true

# --------------------------------------------------------------
# Runs
# --------------------------------------------------------------

verdict=0
for payload in x zero; do
  log="$out/sim_$payload.log"
  echo "run: idle payload $payload"
  set +e
  timeout 600 vvp -n "$out/xcheck.vvp" "+idle_payload=$payload" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  set -e

  grep -E '^(Reset X check|PASS|FAIL|RESET XCHECK)' "$log" >> "$summary" || true
  if [ "$status" -eq 0 ] && grep -q '^RESET XCHECK PASSED' "$log"; then
    continue
  fi
  if ! grep -q '^RESET XCHECK' "$log"; then
    echo "RESET XCHECK FAILED (run with idle payload $payload ended without a verdict, status $status)" \
      | tee -a "$summary"
  fi
  verdict=1
done

if [ "$verdict" -ne 0 ]; then
  echo "reset-xcheck: FAILED, see $out"
  exit 1
fi
echo "reset-xcheck: PASSED with idle payload x and zero"
