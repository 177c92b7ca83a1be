#!/bin/sh
# usage: tools/mutant_equiv.sh PATCH TOP WORKDIR
# CONTEXT may name extra sources, such as a wrapper that cuts a sound context out of the engine
set -eu

patch_file=$(realpath "$1")
top=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-4}
budget=${BUDGET:-1800}

# the checker refuses paths through links, so everything lies below the real folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/src" "$work/rtl" "$work/mutant" "$work/synthesis"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/engine.json")
files="$files ${CONTEXT:-}"
libs=""
for lib in $LIBS; do
  libs="$libs $(realpath "$lib")"
done
lib_flags=$(for lib in $libs; do echo "--lib $lib"; done)

# golden and mutated sources
mkdir -p "$work/src/golden" "$work/src/mutant"
for file in $files; do
  mkdir -p "$work/src/golden/$(dirname "$file")" "$work/src/mutant/$(dirname "$file")"
  cp "$root/$file" "$work/src/golden/$file"
  cp "$root/$file" "$work/src/mutant/$file"
done
patch -s -p1 -d "$work/src/mutant" < "$patch_file"
if diff -r -q "$work/src/golden" "$work/src/mutant" > /dev/null; then
  echo "mutant_equiv: $1 changes nothing" >&2
  exit 4
fi

# references of both texts and a netlist of the mutant
mkdir -p "$work/rtl" "$work/mutant/in" "$work/synthesis/in"
for side in golden mutant; do
  gatesyn ref --top "$top" $lib_flags -o "$work/rtl/$side.v" --findings "$work/rtl/$side.findings" \
    $(for file in $files; do echo "$work/src/$side/$file"; done) > "$work/rtl/$side.log" 2>&1 \
    || { tail -5 "$work/rtl/$side.log" >&2; exit 5; }
done
TMPDIR=/tmp gatesyn --top "$top" $lib_flags --same-polarity --provable --period 709 --threads "$threads" \
  --stages "$work/synthesis/in/stages" -o "$work/synthesis/in/net.v" \
  $(for file in $files; do echo "$work/src/mutant/$file"; done) > "$work/synthesis/synth.log" 2>&1 \
  || { tail -5 "$work/synthesis/synth.log" >&2; exit 5; }
cp "$work/rtl/golden.v" "$work/rtl/golden.v.boxes" "$work/mutant/in/"
cp "$work/rtl/mutant.v" "$work/rtl/mutant.v.boxes" "$work/synthesis/in/"
cp "$work/synthesis/in/net.v" "$work/mutant/in/net.v"
cp -r "$work/synthesis/in/stages" "$work/mutant/in/stages"

# clocks and resets that the top has
clocks=""
resets=""
for port in clk pclk; do
  grep -q "^  input $port;" "$work/rtl/golden.v" && clocks="$clocks${clocks:+, }'$port'"
done
for port in rst_n prst_n; do
  grep -q "^  input $port;" "$work/rtl/golden.v" && resets="$resets${resets:+, }$port: 0"
done
constants=""
grep -q "^  input scan_en;" "$work/rtl/golden.v" && constants="constants: {scan_en: 0}"

write_job () {
  {
    echo "input_paths:"
    echo "  - ['in/$1.v', 'in/$1.v.boxes']"
    echo "  - ['in/net.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files:"
    for lib in $libs; do echo "  - '$lib'"; done
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    case "$clocks" in *,*) echo "control_rule: off" ;; esac
    [ -n "$constants" ] && echo "$constants"
    echo "threads: $threads"
    echo "report_json: report.json"
    echo "trace_vcd: difference.vcd"
  } > job.yaml
}

# the netlist must stand for the mutated text, or the main proof says nothing
cd "$work/synthesis"
write_job mutant
{
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 1800"
} >> job.yaml
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
if [ $status -ne 0 ]; then
  echo "mutant_equiv: the netlist of the mutant was not proved against its text (exit $status)" >&2
  grep -m1 'Verdict' equiv.log >&2 || tail -3 equiv.log >&2
  exit 5
fi

# mutated against original from a reset held for the 16 cycles that the specification asks
# Mode reset fails even on an unchanged netlist, because registers without a reset may power up
# apart in the two designs. Mode replace lets the original take whatever start serves, so a pass
# means that every run of the mutant from reset is a run of the original.
cd "$work/mutant"
write_job golden
{
  echo "mode: replace"
  echo "reset: {$resets}"
  echo "reset_cycles: 16"
  echo "golden_x: dont_care"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $budget"
} >> job.yaml
start=$(date +%s)
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
echo "mutant_equiv: $(basename "$1") at $top: exit $status after $(( $(date +%s) - start )) s"
grep -m1 'Verdict' equiv.log || tail -3 equiv.log
grep 'Found difference for\|diagnosis:' equiv.log | head -8 || true
exit $status
