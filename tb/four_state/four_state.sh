#!/bin/sh
# usage: tb/four_state/four_state.sh OUT_DIR [REPLACEMENT.v ...]
# A replacement file stands in for the design file of the same name.
set -u

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

out=${1:?output folder}
shift
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$flow_home/platforms/asap7/verilog
timeout_s=${FOUR_STATE_TIMEOUT:-300}

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in design.json tb/four_state/tlr_four_state_tb.sv tb/models/fakeram7_128x64.v \
  tb/models/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_L.v \
  $kit_models/fakeram_256x128.v $kit_models/fakeram7_256x32.v "$@"; do
  test -f "$file" || fail "$file missing"
done

rm -rf "$out"
mkdir -p "$out/models"

# design files, with replacements by name
python3 - "$out/files.txt" "$@" << 'EOF' || fail "design file list"
import json, os, sys
files = json.load(open("design.json"))["files"]
for replacement in sys.argv[2:]:
    name = os.path.basename(replacement)
    matches = [i for i, f in enumerate(files) if os.path.basename(f) == name]
    if not matches:
        sys.exit(f"{replacement} replaces no design file")
    files[matches[0]] = replacement
open(sys.argv[1], "w").write("\n".join(files) + "\n")
EOF

# the kit's cache macro models OR a write into the old word, so the run uses plain-write copies.
# Their specify blocks go too, because Icarus cannot read the edge-sensitive path.
for macro in fakeram_256x128 fakeram7_256x32; do
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^ *specify/,/^ *endspecify/d' $kit_models/$macro.v > "$out/models/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/models/$macro.v" || fail "$macro: write not made plain"
done

iverilog -g2012 -o "$out/four_state.vvp" -s tlr_four_state_tb \
  tb/four_state/tlr_four_state_tb.sv $(cat "$out/files.txt") \
  tb/models/fakeram7_128x64.v tb/models/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_L.v \
  "$out/models/fakeram_256x128.v" "$out/models/fakeram7_256x32.v" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; fail "iverilog"; }

timeout $timeout_s vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1
status=$?
tail -n 25 "$out/sim.log"
test $status -eq 0 || fail "vvp exit status $status"
grep -q 'FOUR-STATE FAIL' "$out/sim.log" && exit 1
grep -q '^warning: ce_in=1' "$out/sim.log" && fail "unknown write enable or address at an enabled cache macro"
grep -q '^FOUR-STATE PASS$' "$out/sim.log" || fail "no verdict in $out/sim.log"
exit 0
