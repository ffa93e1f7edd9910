#!/bin/bash
# Frame sync latency and PCM queue probe.
#
#   tests/pcm_probe/run.sh OUT LANES [RUNS] [HALF_PERIODS]
#
# Copies the RTL and the bench into OUT/src_LANES with LANES set in dp_core, the +pcm_half=NS
# override of tests/mutant_probe/bench.patch applied, and tests/pcm_probe/monitor.svh included
# into the bench. Each bench run of RUNS (default: every run of design.json) runs at each half
# period of HALF_PERIODS in ns ("case" for the run's own clock, the default). For each run the
# summary gives the bench verdict, the least and greatest frame sync latency in clk cycles, from
# the pcm_clk edge that sampled the sync to the clk edge at which the sequencer takes the frame
# report, for syncs that start a frame at once, that are held behind step 4 or idle work, and
# that are overruns; the syncs whose frame was never reported; and the slots that the PCM queue
# dropped. Nothing is judged: exit 1 only when a build fails or a run's log cannot be read.
set -euo pipefail
[ $# -ge 2 ] || { echo "usage: $0 OUT LANES [RUNS] [HALF_PERIODS]" >&2; exit 2; }
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1; lanes=$2
[[ "$lanes" =~ ^[234]$ ]] || { echo "pcm_probe: LANES must be 2, 3 or 4" >&2; exit 2; }
cd "$root"
design() { python3 -c "import json; design = json.load(open('design.json')); $1"; }
runs=${3:-$(design 'print(" ".join(e[6:] for e in design["bench"]["plusargs"] if e.startswith("+test=") and " " not in e))')}
halves=${4:-case}
period=$(design 'print(design["clocks"][0]["period_ns"])')
jobs=${PROBE_JOBS:-4}

mkdir -p "$out"; out=$(cd "$out" && pwd)
src=$out/src_$lanes
rm -rf "$src"; mkdir -p "$src"
cp -r rtl tb tests design.json "$src/"
(cd "$src" && patch -s -p1 < "$root/tests/mutant_probe/bench.patch")
sed -i -E "s/^(\s*parameter int LANES = )[0-9]+/\1$lanes/" "$src/rtl/dp_core.sv"
grep -Eq "^\s*parameter int LANES = $lanes\b" "$src/rtl/dp_core.sv" \
  || { echo "pcm_probe: LANES not set in dp_core" >&2; exit 1; }
grep -q '^  // MAIN$' "$src/tb/laoag_dp_tb.sv" || { echo "pcm_probe: no MAIN mark in the bench" >&2; exit 1; }
sed -i 's|^  // MAIN$|`include "tests/pcm_probe/monitor.svh"\n&|' "$src/tb/laoag_dp_tb.sv"

tools/cell_models.sh "$out/cells.v" > "$out/cells.log" 2>&1 || { echo "pcm_probe: no cell models" >&2; exit 1; }
cat > "$out/clock_gates.v" <<'GATE'
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule
GATE
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$out/cells.v" "$out/clock_gates.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for size in 2048x64 1024x64 512x64; do models+=("$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v"); done
mapfile -t design_files < <(design 'print("\n".join(design["files"]))')
mapfile -t bench_files < <(design 'print("\n".join(design["bench"]["files"]))')
top=$(design 'print(design["bench"]["top"])')
cd "$src"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DPROBE --cc --main --exe --prefix Vbench \
  --top-module "$top" -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -I"$src/tb" -I"$src/rtl" -I"$src" --Mdir "$src/obj" \
  "${models[@]}" "${design_files[@]}" "${bench_files[@]}" > "$src/build.log" 2>&1 \
  && make -s -C "$src/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$src/build.log" 2>&1 \
  || { echo "pcm_probe: build failed, see $src/build.log" >&2; exit 1; }

cat > "$src/one.sh" <<ONE
#!/bin/bash
# one.sh RUN HALF
r=\$1; h=\$2; log=$src/\$r.\$h.log
if [ "\$h" = case ]; then a=(); else a=(+pcm_half=\$h); fi
cd $src
timeout 600 ./obj/bench +verilator+seed+1 +test=\$r +period_ns=$period "\${a[@]}" > \$log 2>&1 || true
grep -q '^MONITOR drops' \$log || { echo "\$r \$h UNREAD: no MONITOR drops line"; exit 0; }
if grep -qE 'BENCH FAIL|%Error|Assertion failed' \$log || [ "\$(grep -vE '^(- |\$)' \$log | grep -v '^MONITOR' | tail -1)" != "BENCH PASS" ]; then v=fail; else v=pass; fi
awk -v r=\$r -v h=\$h -v v=\$v -v l=$lanes '
  /^MONITOR latency/ { n[\$4]++; if (!(\$4 in lo) || \$3 < lo[\$4]) lo[\$4] = \$3; if (!(\$4 in hi) || \$3 > hi[\$4]) hi[\$4] = \$3 }
  /^MONITOR unreported/ { u++ }
  /^MONITOR drops/ { d = \$3 }
  /^MONITOR frame cycles/ { f++; c = \$4; rr = \$6; n_calls = \$8; a = \$10; w = \$12
    e = (n_calls > 0 ? 72 * rr + 8 * n_calls + 100 : 45) + 9 * a + 4 * w
    if (c != e) { x++; if (!xs) xs = sprintf(" first=%d/%d(r%s,c%d,a%d,w%d)", c, e, rr, n_calls, a, w) }
    if (a) fa++; if (w) fw++; if (!n_calls) fn++ }
  END { s = sprintf("%s %s LANES=%s bench=%s", r, h, l, v)
        split("started held overrun", k, " ")
        for (i = 1; i <= 3; i++) { o = k[i]; if (o in n) s = s sprintf(" %s=%d[%.3f..%.3f]", o, n[o], lo[o], hi[o]); else s = s " " o "=0" }
        print s sprintf(" unreported=%d drops=%d frames=%d idle=%d with_act=%d with_win=%d formula_misses=%d%s", u, d, f, fn, fa, fw, x, xs) }' \$log
ONE
chmod +x "$src/one.sh"
for r in $runs; do for h in $halves; do echo "$r $h"; done; done \
  | xargs -P "$jobs" -n 2 "$src/one.sh" > "$out/summary_$lanes.txt"
sort -o "$out/summary_$lanes.txt" "$out/summary_$lanes.txt"
cat "$out/summary_$lanes.txt"
if grep -q UNREAD "$out/summary_$lanes.txt"; then echo "pcm_probe: some runs could not be read" >&2; exit 1; fi
