#!/usr/bin/env bash
# Bench list on the design and on each mutant judged equivalent, with every output hashed in every cycle and a
# probe beside the mutated register. Prints one line per run: verdict, output hash, probe counts.
# usage: scripts/mutant_trace.sh OUT_DIR THREADS [NAME ...]   (names of tests/mutants/*.patch, default all)
set -u
cd "$(dirname "$0")/.."
out=$1
threads=$2
shift 2
names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  names=($(cd tests/mutants && ls *.patch | sed 's/\.patch$//'))
fi

declare -A probe=(
  [ifg_product_valid_no_reset]=probe_ifg_product_valid.sv
  [ifg_valid_no_reset]=probe_ifg_valid.sv
  [reader_aft_pair_every_cycle]=probe_aft_pair.sv
  [reader_seq_bubble_no_reset]=probe_seq_bubble.sv
  [out_entry9_gate]=probe_entry9.sv
  [multilook_strip_start]=probe_strip_totals.sv
)

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
runs=$(python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
mkdir -p "$out"
printf '%s\n' \
  'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
  '  logic enable;' \
  '  always_latch if (!CLK) enable = GATE | SCE;' \
  '  assign GCLK = CLK & enable;' \
  'endmodule' > "$out/cells.sv"

# one build and the bench list; the design itself is the case "design"
trace() {
  local name=$1 dir=$out/$1 extra=""
  rm -rf "$dir" && mkdir -p "$dir"
  cp --parents $rtl "$dir"/
  if [ "$name" != design ]; then
    patch -s -p1 -d "$dir" < tests/mutants/$name.patch || { echo "$name: the patch does not apply"; return 1; }
    extra=tests/mutants/${probe[$name]}
  fi
  # assertions off, as in sign-off's mutant run
  verilator --binary --timing --no-assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j "$threads" \
    -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O1' --top-module ati_engine_tb -Mdir "$dir/obj" "$out/cells.sv" $macros \
    $(for f in $rtl; do echo "$dir/$f"; done) $bench tests/mutants/output_trace.sv $extra > "$dir/build.log" 2>&1 \
    || { echo "$name: no build, see $dir/build.log"; return 1; }
  for run in $runs; do
    local args=${run//,/ } log=$dir/${run//[=+,]/_}.log verdict=pass
    timeout 120 "$dir/obj/Vati_engine_tb" $args +period_ns=7.69 > "$log" 2>&1; local code=$?
    if [ $code -ne 0 ] || grep -q '%Error\|^Error\|BENCH FAIL' "$log" || [ "$(grep '^BENCH ' "$log" | tail -1)" != "BENCH PASS" ]; then
      verdict=FAIL
    fi
    printf '%s %s %s %s %s\n' "$name" "$run" "$verdict" "$(sed -n 's/^TRACE //p' "$log")" "$(sed -n 's/^PROBE //p' "$log")"
  done
}

trace design || exit 1
for name in "${names[@]}"; do
  trace "$name" || exit 1
done
