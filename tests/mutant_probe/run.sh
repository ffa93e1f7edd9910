#!/bin/sh
# Replays sign-off mutants at faster PCM clocks than the cases' own.
#
#   tests/mutant_probe/run.sh MUTANTS_DIR OUT MUTANT [CASES] [HALF_PERIODS]
#
# MUTANTS_DIR is the mutants folder of a whole sign-off run of this commit (it holds the
# mutated netlist, mutated.v, and the bench's cell models, bench0/models.sv). The bench is
# copied into OUT with bench.patch applied (a +pcm_half=NS override of the case's PCM half
# period, a +trace=FILE dump of every change of the host outputs with its clk cycle, and
# PROBE counters), built twice with Verilator: on the mutated netlist, where
# +signoff_mutant=N turns one mutant on, and on the RTL with PROBE defined. Each case runs
# at each half period without and with the mutant; a line per run gives the bench verdicts,
# whether the host output traces are the same, and the counters of the RTL run: slot
# pushes lost to a full PCM queue, cycles with the queue full, and the cycles in which
# mutant 21's extra read would take the call-state port from a sample write.
# Exit 1 when a build or run cannot be read; differences are reported, not judged.
set -eu
[ $# -ge 3 ] || { echo "usage: $0 MUTANTS_DIR OUT MUTANT [CASES] [HALF_PERIODS]" >&2; exit 2; }
mutants=$(cd "$1" && pwd); out=$2; mutant=$3
cases=${4:-"eq_single eq_neighbours roll reuse lanes_any bulk480 window workload"}
halves=${5:-"case 40 30 25 20 16 13 11 9 7 6"}
jobs=${PROBE_JOBS:-4}
root=$(cd "$(dirname "$0")/../.." && pwd)
for f in mutated.v nets.v bench0/models.sv; do
  [ -f "$mutants/$f" ] || { echo "FAIL: $mutants/$f is missing" >&2; exit 1; }
done
rm -rf "$out"; mkdir -p "$out/src" "$out/runs"
out=$(cd "$out" && pwd)
cp -r "$root/rtl" "$root/tb" "$root/tests" "$out/src/"
(cd "$out/src" && patch -s -p1 < "$root/tests/mutant_probe/bench.patch")
ls "$mutants"/rtl*.sv > /dev/null 2>&1 && cp "$mutants"/rtl*.sv "$out/src/" || true
rtl="sync_bit reset_sync core_reset clock_gate clock_mux sram_512x64 sram_1024x64 sram_2048x64 sine_rom
     pcm_port spi_port regs host_port bank_port lms_lane echo_stage eq_stage call_seq dp_core"
opts="--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD
      -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench --top-module laoag_dp_tb -o bench
      --x-initial unique --x-assign unique --output-groups 4 -Itb -Irtl -I."
tbfiles="tb/pcm_source.sv tb/spi_master.sv tb/host_checker.sv tb/laoag_dp_tb.sv"
cd "$out/src"
files_mut="$mutants/bench0/models.sv"
for m in $rtl; do files_mut="$files_mut rtl/$m.sv"; done
files_mut="$files_mut $(ls rtl*.sv 2>/dev/null | tr '\n' ' ') $mutants/nets.v $mutants/mutated.v"
files_rtl="$mutants/bench0/models.sv"
for m in $rtl laoag_dp; do files_rtl="$files_rtl rtl/$m.sv"; done
verilator $opts --Mdir "$out/mut" $files_mut $tbfiles > "$out/build_mut.log" 2>&1 \
  && make -s -C "$out/mut" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build_mut.log" 2>&1 \
  || { echo "FAIL: build on the mutated netlist, see $out/build_mut.log" >&2; exit 1; }
verilator $opts -DPROBE --Mdir "$out/probe" $files_rtl $tbfiles > "$out/build_probe.log" 2>&1 \
  && make -s -C "$out/probe" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build_probe.log" 2>&1 \
  || { echo "FAIL: build of the RTL with probes, see $out/build_probe.log" >&2; exit 1; }

cat > "$out/one.sh" <<ONE
#!/bin/sh
# one.sh CASE HALF: the run without the mutant, with it, and the RTL with probes
c=\$1; h=\$2; d=$out/runs/\$c.\$h
if [ "\$h" = case ]; then a=""; else a="+pcm_half=\$h"; fi
cd $out/src
common="+verilator+seed+1 +verilator+rand+reset+1 +test=\$c +period_ns=11.428 \$a"
$out/mut/bench \$common +trace=\$d.plain > \$d.plain.log 2>&1
$out/mut/bench \$common +signoff_mutant=$mutant +trace=\$d.mutant > \$d.mutant.log 2>&1
$out/probe/bench \$common +trace=\$d.probe > \$d.probe.log 2>&1
for f in \$d.plain \$d.mutant \$d.probe; do
  grep -q '^END failures' \$f || { echo "\$c \$h UNREAD: \$f has no END line"; exit 0; }
done
pass() { if grep -q 'BENCH PASS' \$1; then echo pass; else echo fail; fi; }
if cmp -s \$d.plain \$d.mutant; then same=same; else same=DIFFER; fi
counts=\$(grep '^PROBE' \$d.probe | cut -d' ' -f2-)
[ -n "\$counts" ] || { echo "\$c \$h UNREAD: no PROBE line in \$d.probe"; exit 0; }
echo "\$c \$h plain=\$(pass \$d.plain.log) mutant=\$(pass \$d.mutant.log) rtl=\$(pass \$d.probe.log) outputs=\$same \$counts"
ONE
chmod +x "$out/one.sh"
for c in $cases; do for h in $halves; do echo "$c $h"; done; done \
  | xargs -P "$jobs" -n 2 "$out/one.sh" | sort -k1,1 -k2,2n > "$out/summary.txt"
cat "$out/summary.txt"
if grep -q UNREAD "$out/summary.txt"; then echo "FAIL: some runs could not be read"; exit 1; fi
echo "mutant $mutant: $(grep -c 'outputs=DIFFER' "$out/summary.txt") of $(wc -l < "$out/summary.txt") runs changed the host outputs"
