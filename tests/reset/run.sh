#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/whittling_chn/checks/reset}
mkdir -p "$out"

# Build the top with the macro models and the testbench, from the design list (DESIGN, else design.json)
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN:-design.json}") || exit 1
echo "reset: compiling whittling_chn with Icarus into $out"
if ! iverilog -g2012 -gsupported-assertions -o "$out/reset_tb.vvp" -s reset_tb \
    $files macros/*.v tests/reset/reset_tb.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "FAIL: the reset testbench does not compile"
  exit 1
fi

# Simulate a few hundred dsp cycles
echo "reset: simulating"
start=$SECONDS
vvp -n "$out/reset_tb.vvp" | tee "$out/reset.log"
echo "reset: simulated in $((SECONDS - start)) s"

# Count the signal checks, and the RTL assertions as one more check
summary=$(grep -E "^\[reset\] [0-9]+ passed, [0-9]+ failed$" "$out/reset.log")
if [ -z "$summary" ]; then
  echo "FAIL: the simulation ended without its summary"
  exit 1
fi
read -r passed failed < <(echo "$summary" | sed -E 's/.* ([0-9]+) passed, ([0-9]+) failed/\1 \2/')
assertions=$(grep -c "^ERROR:" "$out/reset.log")
if [ "$assertions" -eq 0 ]; then
  echo "PASS RTL assertions: none failed"
  passed=$((passed + 1))
else
  echo "FAIL RTL assertions: $assertions failed"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
