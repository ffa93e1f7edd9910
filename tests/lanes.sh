#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: tests/lanes.sh [--random-starts N] LANES RUN..." >&2
  echo "       tests/lanes.sh --build-only LANES" >&2
  echo "  LANES is 2, 3 or 4; each RUN is a bench run of design.json, such as workload, or all" >&2
  echo "  --random-starts N runs each RUN from N random start states (seeds 1 to N), in which" >&2
  echo "  every register, memory word and uninitialised bench variable starts random" >&2
  echo "  --build-only builds the bench in build/lanes/lanes_LANES/obj and runs nothing" >&2
  exit 1
}

# ARGUMENTS
starts=0
build_only=0
if [ "${1:-}" = --build-only ] && [ $# -eq 2 ]; then
  build_only=1
  shift
  set -- "$1" all
elif [ "${1:-}" = --random-starts ]; then
  if [ $# -lt 2 ] || [[ ! "$2" =~ ^[1-9][0-9]*$ ]]; then
    echo "lanes.sh: --random-starts needs a count of 1 or more" >&2
    usage
  fi
  starts=$2
  shift 2
fi
if [ $# -lt 2 ]; then
  usage
fi
lanes=$1
shift
if [[ ! "$lanes" =~ ^[234]$ ]]; then
  echo "lanes.sh: LANES must be 2, 3 or 4, not '$lanes'" >&2
  usage
fi

design() {
  python3 -c "import json; design = json.load(open('design.json')); $1"
}

known_runs=$(design 'print("\n".join(e[6:] for e in design["bench"]["plusargs"] if e.startswith("+test=") and " " not in e))')
if [ $# -eq 1 ] && [ "$1" = all ]; then
  mapfile -t runs < <(printf '%s\n' $known_runs)
  set -- "${runs[@]}"
fi
for run in "$@"; do
  if ! grep -qx -- "$run" <<< "$known_runs"; then
    echo "lanes.sh: no bench run named '$run'; the runs are: $(echo $known_runs)" >&2
    exit 1
  fi
done

# DESIGN COPY
build=build/lanes
work=$build/lanes_$lanes
mkdir -p "$work"
sed -E "s/^(\s*parameter int LANES = )[0-9]+/\1$lanes/" rtl/dp_core.sv > "$work/dp_core.sv"
if [ "$(diff rtl/dp_core.sv "$work/dp_core.sv" | grep -c '^>' || true)" -gt 1 ] \
   || ! grep -Eq "^\s*parameter int LANES = $lanes\b" "$work/dp_core.sv"; then
  echo "lanes.sh: the LANES default of rtl/dp_core.sv was not found as 'parameter int LANES = N'" >&2
  exit 1
fi

# CELL MODELS
# The kit's cells from Liberty, plus the clock gate, which Liberty gives no function.
if ! tools/cell_models.sh "$build/cells.v" > "$build/cells.log" 2>&1; then
  cat "$build/cells.log" >&2
  echo "lanes.sh: no cell models, see $build/cells.log" >&2
  exit 1
fi
cat > "$build/clock_gates.v" <<'EOF'
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule
EOF

mapfile -t design_files < <(design 'print("\n".join(design["files"]))')
mapfile -t bench_files < <(design 'print("\n".join(design["bench"]["files"]))')
period=$(design 'print(design["clocks"][0]["period_ns"])')
top=$(design 'print(design["bench"]["top"])')

sources=()
for name in "${design_files[@]}"; do
  if [ "$name" = rtl/dp_core.sv ]; then
    sources+=("$work/dp_core.sv")
  else
    sources+=("$name")
  fi
done

missing=""
for cell in $(grep -ho '\bsg13g2_[A-Za-z0-9_]*' "${sources[@]}" | sort -u); do
  if ! grep -qE "^module $cell\b" "$build/cells.v" "$build/clock_gates.v"; then
    missing="$missing $cell"
  fi
done
if [ -n "$missing" ]; then
  echo "lanes.sh: no simulation model for kit cells:$missing" >&2
  exit 1
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$build/cells.v" "$build/clock_gates.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for size in 2048x64 1024x64 512x64; do
  models+=("$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done

# BUILD
# The same Verilator options and C++ optimisation as the sign-off bench.
version=$(verilator --version)
if [[ ! "$version" =~ ^Verilator\ 5\. ]]; then
  echo "lanes.sh: Verilator 5 is needed, found '$version'" >&2
  exit 1
fi
options=(--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
         -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench
         --top-module "$top" -o bench --x-initial unique --x-assign unique --output-groups 4
         --output-split-cfuncs 1000 -I"$root/tb" -I"$root/rtl" -I"$root")
stamp=$(cat "${models[@]}" "${sources[@]}" "${bench_files[@]}" | sha256sum | cut -d' ' -f1)
stamp="$stamp $version ${options[*]}"
if [ -x "$work/obj/bench" ] && [ "$(cat "$work/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "build: LANES=$lanes, up to date in $work"
else
  echo "build: LANES=$lanes in $work"
  rm -rf "$work/obj" "$work/stamp"
  if ! verilator "${options[@]}" --Mdir "$work/obj" "${models[@]}" "${sources[@]}" "${bench_files[@]}" \
         > "$work/build.log" 2>&1 \
     || ! make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1; then
    grep -m 5 -E '%Error|error:' "$work/build.log" >&2 || tail -5 "$work/build.log" >&2
    echo "lanes.sh: build failed, see $work/build.log" >&2
    exit 1
  fi
  echo "$stamp" > "$work/stamp"
fi
if [ $build_only -eq 1 ]; then
  exit 0
fi

# RUNS
# A run passes as in the sign-off: exit 0, last line of its own BENCH PASS, and no
# BENCH FAIL, %Error or failed assertion. From a random start, +verilator+rand+reset+2 makes
# the start state random and the seed chooses it.
if [ "$starts" -eq 0 ]; then
  jobs=("$@")
else
  jobs=()
  for run in "$@"; do
    for seed in $(seq 1 "$starts"); do
      jobs+=("$run:$seed")
    done
  done
fi
passed=0
failed=0
for job in "${jobs[@]}"; do
  run=${job%%:*}
  if [ "$job" = "$run" ]; then
    seed=1
    start_args=()
    log=$work/$run.log
  else
    seed=${job#*:}
    start_args=(+verilator+rand+reset+2)
    log=$work/$run.random$seed.log
  fi
  start=$(date +%s.%N)
  status=0
  timeout 300 prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$work/obj/bench" "${start_args[@]}" +verilator+seed+$seed "+test=$run" "+period_ns=$period" > "$log" 2>&1 || status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
  last=$(grep -vE '^(- |$)' "$log" | tail -1 || true)
  figure=$(grep -m 1 -oE '^FIGURE lanes [0-9]+' "$log" | cut -d' ' -f3 || true)
  problem=$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' "$log" || true)
  if [ $status -ne 0 ] && [ -z "$problem" ]; then
    problem="exit status $status"
  fi
  if [ -z "$problem" ] && [ "$last" != "BENCH PASS" ]; then
    problem="last line is '$last'"
  fi
  if [ -z "$problem" ] && [ -n "$figure" ] && [ "$figure" != "$lanes" ]; then
    problem="ID gives LANES = $figure"
  fi
  if [ -z "$problem" ]; then
    passed=$((passed + 1))
    printf 'PASS %-12s LANES=%s %6.1f s\n' "$job" "$lanes" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-12s LANES=%s %6.1f s  %s\n' "$job" "$lanes" "$seconds" "${problem:0:300}"
  fi
done

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  exit 1
fi
