#!/usr/bin/env bash
# every bench run against a copy of the rtl whose GROUPS default is changed
# usage: scripts/bench_groups.sh [GROUPS [RTL_FOLDER]], by default 48 and rtl
set -uo pipefail
cd "$(dirname "$0")/.."

groups=${1:-48}
source_rtl=${2:-rtl}
work=build/bench-groups

fail() {
  echo "FAIL bench_groups: $*"
  exit 1
}

for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f design.json ] || fail "no design.json"
[ -f $source_rtl/kittiwake_trq.sv ] || fail "no $source_rtl/kittiwake_trq.sv"

rm -rf $work
mkdir -p $work
cp -r $source_rtl $work/rtl
sed -i -E "s/(parameter int GROUPS = )[0-9]+/\1$groups/" $work/rtl/kittiwake_trq.sv
grep -q "parameter int GROUPS = $groups\$" $work/rtl/kittiwake_trq.sv || fail "no GROUPS default set to $groups"

# rtl/ in the design list is the copy; the bench files stay where they are
read_design() {
  python3 -c "import json; d = json.load(open('design.json')); $1"
}
rtl_files=$(read_design 'print(" ".join(d["files"]))' | sed "s#rtl/#$work/rtl/#g") || fail "cannot read the rtl list"
bench_files=$(read_design 'print(" ".join(d["bench"]["files"]))') || fail "cannot read the bench list"
bench_top=$(read_design 'print(d["bench"]["top"])') || fail "cannot read the bench top"
period=$(read_design 'print(d["clocks"][0]["period_ns"])') || fail "cannot read the clock period"
mapfile -t runs < <(read_design 'print("\n".join(d["bench"]["plusargs"]))')
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in design.json"
for file in $rtl_files $bench_files $work/rtl/macros/*.sv; do
  [ -f $file ] || fail "missing $file"
done

# behavioural clock gate, the kit has no model of it
cat > $work/ICGx1_ASAP7_75t_L.sv <<'MODEL'
module ICGx1_ASAP7_75t_L(input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module $bench_top -Mdir $work/obj -o bench \
  $work/ICGx1_ASAP7_75t_L.sv $work/rtl/macros/*.sv $rtl_files $bench_files > $work/build.log 2>&1 \
  || fail "verilator cannot build the bench, see $work/build.log"

# the last line that the bench itself prints must be BENCH PASS; lines from verilator begin with "- "
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$work/run.$name.log"
  timeout 600 $work/obj/bench $run +period_ns=$period > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, last line '$last', see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
