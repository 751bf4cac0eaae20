#!/usr/bin/env bash
# Cell models for netlist simulation

set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:?usage: cell_models.sh OUTPUT}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
files=$(ls "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$kit"/empty.v)

# Skip the cells that models/ gives
own=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' models/*.sv | sort -u | tr '\n' ' ')

# Copy the RVT models under the LVT and SLVT names. The kit ships RVT models
# alone, and a cell's function is the same in every Vt.
mkdir -p "$(dirname "$out")"
for vt in L SL; do
  for file in $files; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file"
  done
done | awk -v own=" $own " '
  $1 == "module" {
    name = $2
    sub(/[ (;].*/, "", name)
    skip = index(own, " " name " ") > 0
  }
  !skip { print }
  skip && $1 == "endmodule" { skip = 0 }
' > "$out.tmp"
mv "$out.tmp" "$out"
echo "cells: $(grep -c '^module' "$out") models for L and SL in $out, own models kept for: ${own% }"
