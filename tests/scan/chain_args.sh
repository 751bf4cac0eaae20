#!/usr/bin/env bash
# Chain lengths for the scan shift testbench

set -euo pipefail

usage="usage: chain_args.sh REPORT NETLIST OUTPUT"
report=${1:?$usage}
netlist=${2:?$usage}
out=${3:?$usage}
chains=8

for file in "$report" "$netlist"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL $file not found"
    exit 1
  fi
done

# Read each chain's length from the report
mkdir -p "$(dirname "$out")"
if ! awk -v chains=$chains '
  $1 ~ /^[0-9]+$/ && ($2 == "clk" || $2 == "pclk") && $3 ~ /^[0-9]+$/ {
    if ($1 in flops) {
      printf "SCAN FAIL chain %d listed twice in the report\n", $1 > "/dev/stderr"
      bad = 1
    }
    flops[$1] = $3
  }
  END {
    for (chain = 0; chain < chains; chain++) {
      if (chain in flops) {
        printf "+chain%d=%d\n", chain, flops[chain]
      } else {
        printf "SCAN FAIL chain %d missing from the report\n", chain > "/dev/stderr"
        bad = 1
      }
    }
    exit bad
  }
' "$report" > "$out"; then
  exit 1
fi

# Compare with the scan flip-flops of the netlist
reported=$(awk -F= '{ total += $2 } END { print total + 0 }' "$out")
flops=$(grep -cE '^\s*SDF[HL]x[0-9a-z]+_ASAP7_75t_(R|L|SL) ' "$netlist" || true)
echo "scan: $reported flip-flops in the chain report, $flops scan flip-flops in $netlist"
if [ "$reported" -ne "$flops" ]; then
  echo "SCAN FAIL the report's chains hold $reported flip-flops, the netlist has $flops"
  exit 1
fi
