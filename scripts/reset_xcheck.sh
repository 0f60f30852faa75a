#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_xcheck.sh : four-state reset check of the lane in Icarus
# ----------------------------------------------------------------------------
# Usage: scripts/reset_xcheck.sh [--netlist FILE] [--swap FILE]... [--tag NAME]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

# Paths given relative to the caller are taken from the project root after
# this, so they are made absolute first.
absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *)  echo "$PWD/$1" ;;
  esac
}

netlist=""
swaps=()
tag=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$(absolute "$2"); shift 2 ;;
    --swap)    swaps+=("$(absolute "$2")"); shift 2 ;;
    --tag)     tag="$2"; shift 2 ;;
    *)         echo "reset_xcheck: unknown argument $1" >&2; exit 2 ;;
  esac
done

cd "$root"

out_dir=build/own_checks
mkdir -p "$out_dir"

for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "RESET XCHECK FAIL: $tool not found"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

if [ -z "$netlist" ]; then
  [ -n "$tag" ] || tag=rtl
  mapfile -t design < <(python3 -c \
    'import json; print("\n".join(json.load(open("designs/sts_lane.json"))["files"]))')

  # A swapped file replaces the design file that holds the same module.
  for swap in "${swaps[@]+"${swaps[@]}"}"; do
    module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$swap" | head -1)
    kept=()
    found=0
    for file in "${design[@]}"; do
      if grep -q "^module ${module}\b" "$file"; then
        kept+=("$swap")
        found=1
      else
        kept+=("$file")
      fi
    done
    if [ "$found" -ne 1 ]; then
      echo "RESET XCHECK FAIL: no design file holds module $module of $swap"
      exit 1
    fi
    design=("${kept[@]}")
  done
  sources=(tests/icg_cell.sv sim/*.sv "${design[@]}")
else
  [ -n "$tag" ] || tag=$(basename "$netlist" .v)
  if [ "${#swaps[@]}" -gt 0 ]; then
    echo "reset_xcheck: --swap applies to the RTL only" >&2
    exit 2
  fi
  if [ ! -f "$netlist" ]; then
    echo "RESET XCHECK FAIL: no netlist $netlist"
    exit 1
  fi

  # The kit ships its cell models for RVT alone. Each netlist flavour gets a
  # renamed copy in the build area, with the UDPs and functions unchanged.
  kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
  cells="$out_dir/asap7_cells.v"
  : > "$cells"
  for flavour in R L SL; do
    for file in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$file" >> "$cells"
    done
  done

  # Physical cells such as taps have no function and no pins, and get an
  # empty module.
  stubs="$out_dir/reset_xcheck_${tag}.stubs.v"
  : > "$stubs"
  for cell in $(sed -n 's/^ *\([A-Za-z0-9_]*\) [^ ]* *();$/\1/p' "$netlist" | sort -u); do
    if ! grep -q "^module ${cell} " "$cells"; then
      printf 'module %s ();\nendmodule\n' "$cell" >> "$stubs"
    fi
  done
  sources=("$cells" "$stubs" sim/*.sv "$netlist")
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

image="$out_dir/reset_xcheck_${tag}.vvp"
log="$out_dir/reset_xcheck_${tag}.log"

if ! iverilog -g2012 -s reset_xcheck_tb -o "$image" tests/reset_xcheck_tb.sv "${sources[@]}" \
     > "$out_dir/reset_xcheck_${tag}.compile.log" 2>&1; then
  grep -v "sorry:" "$out_dir/reset_xcheck_${tag}.compile.log" | head -20 || true
  echo "RESET XCHECK FAIL: iverilog stopped, see $out_dir/reset_xcheck_${tag}.compile.log"
  exit 1
fi

status=0
timeout 1800 vvp -n "$image" > "$log" 2>&1 || status=$?
grep -v '\$finish called' "$log" | tail -20 || true

if [ "$status" -ne 0 ]; then
  echo "RESET XCHECK FAIL: vvp ended with status $status"
  exit 1
fi
if grep -q "FAIL" "$log" || ! grep -q "^RESET XCHECK PASS$" "$log"; then
  echo "RESET XCHECK FAIL ($tag)"
  exit 1
fi
echo "RESET XCHECK PASS ($tag)"
