#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh  Build and run the swchip testbench
# ------------------------------------------------------------------
# Usage: tb/run.sh [reduced|full] [A|B] [icarus|verilator] [drop]

set -uo pipefail

variant=${1:-reduced}
arrangement=${2:-A}
simulator=${3:-icarus}
parser=${4:-}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${SWCHIP_TB_WORK:-$root/build/rtl/tb/$variant-$arrangement-$simulator${parser:+-$parser}}

# exit 1 is a failed check, exit 2 a run that could not start
fail() { echo "tb/run.sh: $*" >&2; exit 1; }
broken() { echo "tb/run.sh: $*" >&2; exit 2; }

defines=""
case $variant in
  reduced) defines="$defines -DSWCHIP_REDUCED" ;;
  full)    ;;
  *)       broken "unknown variant $variant" ;;
esac
case $arrangement in
  A) ;;
  B) defines="$defines -DSWCHIP_ARRANGEMENT_B" ;;
  *) broken "unknown arrangement $arrangement" ;;
esac

# The parser drop exists only in arrangement B
case $parser in
  "")   ;;
  drop) [ "$arrangement" = B ] || broken "the parser drop needs arrangement B"
        defines="$defines -DSWCHIP_PARSER_DROP" ;;
  *)    broken "unknown parser $parser" ;;
esac

mkdir -p "$work" || broken "cannot create $work"
sources=$(sed "s|^|$root/|" "$root/rtl/swchip.f")
sources="$sources $root/tb/fakeram_models.sv $root/tb/swchip_tb.sv"
log=$work/sim.log

case $simulator in
  icarus)
    command -v iverilog >/dev/null && command -v vvp >/dev/null || broken "iverilog or vvp not found"
    iverilog -g2012 -o "$work/swchip_tb.vvp" -s swchip_tb \
      $defines $sources || broken "iverilog build failed"
    vvp -n "$work/swchip_tb.vvp" >"$log" 2>&1
    status=$?
    ;;
  verilator)
    command -v verilator >/dev/null || broken "verilator not found"
    jobs=${SWCHIP_TB_JOBS:-4}
    [[ $jobs =~ ^[1-9][0-9]*$ ]] || broken "SWCHIP_TB_JOBS must be a positive count, not $jobs"
    verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --top-module swchip_tb -Mdir "$work/obj" \
      $defines $sources >"$work/build.log" 2>&1 \
      || { tail -20 "$work/build.log"; broken "verilator build failed"; }
    "$work/obj/Vswchip_tb" >"$log" 2>&1
    status=$?
    ;;
  *)
    broken "unknown simulator $simulator"
    ;;
esac

grep -v '^VCD' "$log" | tail -40
grep -q "^build $variant $arrangement${parser:+ $parser}," "$log" \
  || fail "the simulation does not report the build $variant $arrangement $parser"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
[ -n "$summary" ] || fail "no summary line, the simulation did not finish"
[ "$status" -eq 0 ] || fail "simulator exited with status $status"
passed=${summary%% passed*}
failed=$(echo "$summary" | sed 's/.*, \([0-9]*\) failed/\1/')
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ] || fail "$summary"
