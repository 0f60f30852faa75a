#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_xcheck.sh : four-state reset check of a level in Icarus
# ----------------------------------------------------------------------------
# Usage: scripts/reset_xcheck.sh [--level sts_lane|sts_top] [--netlist FILE]...
#                                [--swap FILE]... [--tag NAME]
# A top netlist is given first, then the lane's.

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

level=sts_lane
netlists=()
swaps=()
tag=""
while [ $# -gt 0 ]; do
  case "$1" in
    --level)   level="$2"; shift 2 ;;
    --netlist) netlists+=("$(absolute "$2")"); shift 2 ;;
    --swap)    swaps+=("$(absolute "$2")"); shift 2 ;;
    --tag)     tag="$2"; shift 2 ;;
    *)         echo "reset_xcheck: unknown argument $1" >&2; exit 2 ;;
  esac
done

# Bench, file prefix and netlist count of each level
case "$level" in
  sts_lane) bench_top=reset_xcheck_tb;     prefix=reset_xcheck;     wanted=1 ;;
  sts_top)  bench_top=reset_xcheck_top_tb; prefix=reset_xcheck_top; wanted=2 ;;
  *)        echo "reset_xcheck: unknown level $level" >&2; exit 2 ;;
esac
bench=tests/$bench_top.sv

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

if [ "${#netlists[@]}" -eq 0 ]; then
  [ -n "$tag" ] || tag=rtl
  mapfile -t design < <(python3 -c \
    'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")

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
  [ -n "$tag" ] || tag=$(basename "${netlists[0]}" .v)
  if [ "${#swaps[@]}" -gt 0 ]; then
    echo "reset_xcheck: --swap applies to the RTL only" >&2
    exit 2
  fi
  if [ "${#netlists[@]}" -ne "$wanted" ]; then
    echo "RESET XCHECK FAIL: $level takes $wanted netlists, ${#netlists[@]} given"
    exit 1
  fi
  for netlist in "${netlists[@]}"; do
    if [ ! -f "$netlist" ]; then
      echo "RESET XCHECK FAIL: no netlist $netlist"
      exit 1
    fi
  done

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
  stubs="$out_dir/${prefix}_${tag}.stubs.v"
  : > "$stubs"
  for cell in $(sed -n 's/^ *\([A-Za-z0-9_]*\) [^ ]* *();$/\1/p' "${netlists[@]}" | sort -u); do
    if ! grep -q "^module ${cell} " "$cells"; then
      printf 'module %s ();\nendmodule\n' "$cell" >> "$stubs"
    fi
  done
  sources=("$cells" "$stubs" sim/*.sv "${netlists[@]}")
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

image="$out_dir/${prefix}_${tag}.vvp"
log="$out_dir/${prefix}_${tag}.log"
compile_log="$out_dir/${prefix}_${tag}.compile.log"

if ! iverilog -g2012 -s "$bench_top" -o "$image" "$bench" "${sources[@]}" > "$compile_log" 2>&1; then
  grep -v "sorry:" "$compile_log" | head -20 || true
  echo "RESET XCHECK FAIL: iverilog stopped, see $compile_log"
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
  echo "RESET XCHECK FAIL ($level $tag)"
  exit 1
fi
echo "RESET XCHECK PASS ($level $tag)"
