#!/usr/bin/env bash
# Clock controller simulation
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/whittling_chn/checks/occ}
mkdir -p "$out"

# Build the controller alone with its testbench, taking the RTL files from the design list (DESIGN, else design.json)
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN:-design.json}") || exit 1
echo "occ: compiling chn_occ with Icarus into $out"
if ! iverilog -g2012 -gsupported-assertions -o "$out/occ_tb.vvp" -s occ_tb \
    $files tests/occ/occ_tb.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "FAIL: the controller testbench does not compile"
  exit 1
fi

# Run the controller once at each functional period
passed=0
failed=0
for run in dsp:0.889 pkt:1.0; do
  domain=${run%%:*}
  period=${run##*:}
  echo "occ: $domain controller, functional period $period ns"
  vvp -n "$out/occ_tb.vvp" +domain="$domain" +period_ns="$period" | tee "$out/$domain.log"
  summary=$(grep -E "^\[occ $domain\] [0-9]+ passed, [0-9]+ failed$" "$out/$domain.log")
  if [ -z "$summary" ]; then
    echo "FAIL: the $domain run ended without its summary"
    failed=$((failed + 1))
    continue
  fi
  read -r run_passed run_failed < <(echo "$summary" | sed -E 's/.* ([0-9]+) passed, ([0-9]+) failed/\1 \2/')
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
