#!/usr/bin/env bash
# four-state run of the rtl in icarus; pass +skip_reset as the first argument to see it fail
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/checks/xprop
fail() {
  echo "FAIL xprop_sim: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
rm -rf $work
mkdir -p $work

# behavioural clock gate, the kit has no model of it
cat > $work/ICGx1_ASAP7_75t_L.v <<'MODEL'
module ICGx1_ASAP7_75t_L(input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the rtl list from design.json"

# icarus stops at the first constructs it cannot parse; each error line is shown with its source
if ! iverilog -g2012 -s xprop_sim -o $work/xprop.vvp scripts/xprop_sim.sv \
    $work/ICGx1_ASAP7_75t_L.v rtl/macros/*.sv $files > $work/compile.log 2>&1; then
  grep -E 'error' $work/compile.log | while IFS=: read -r file line rest; do
    if [ -f "$file" ]; then
      echo "$file:$line:$rest"
      echo "    $(sed -n "${line}p" "$file" | sed 's/^ *//')"
    else
      echo "$file:$line:$rest"
    fi
  done
  fail "iverilog $(iverilog -V 2>&1 | head -1 | cut -d' ' -f4) cannot compile the rtl, see $work/compile.log"
fi

timeout 600 vvp -n $work/xprop.vvp "$@" > $work/sim.log 2>&1
status=$?
grep -E '^(unknown|XPROP)' $work/sim.log
[ $status -eq 0 ] || fail "vvp exited with $status"
verdict=$(grep -E '^XPROP ' $work/sim.log | tail -1)
case "$verdict" in
  "XPROP PASS"*) echo "PASS xprop_sim" ;;
  "") fail "no verdict in $work/sim.log" ;;
  *) fail "$verdict" ;;
esac
