#!/usr/bin/env bash
# Usage: eco/unit/mutants.sh MODULE OUTDIR
set -u

module=$1
out=$2
depths=${ECO_UNIT_DEPTHS:-19}
status=0

rm -rf "$out"
mkdir -p "$out"

# Each edit is a sed script on a copy of the module. An edit that changes nothing is an error.
declare -A edits=(
  [armed_reset]='/if (rst) begin/,/end else if/{/snoop_armed <= 1.b0;/d}'
  [entry_reset]="/if (rst) begin/,/end else if/{/armed_entry <= '0;/d}"
  [grant_disarm]='/end else if (|req_lower) begin/,/^ *end$/{/snoop_armed <= 1.b0;/d}'
  [highest_first]='/snoop_below = 1.b0;/,/snoop_below = snoop_below/s/for (int e = 0; e < ENGINES; e++)/for (int e = ENGINES - 1; e >= 0; e--)/'
  [no_class]="s/ & (cand_class\[e\] == 2'b00)//"
)

run_bench() {
  make --no-print-directory eco-unit ECO_UNIT_MODULE="$1" ECO_UNIT_DIR="$2" ECO_UNIT_DEPTHS="$depths" > "$2.log" 2>&1
}

# UNMODIFIED MODULE
mkdir -p "$out/original"
cp "$module" "$out/original/snoop_priority.sv"
if run_bench "$out/original/snoop_priority.sv" "$out/original"; then
  echo "original: passed"
else
  echo "original: FAILED, see $out/original.log"
  status=1
fi

# MUTANTS
for name in armed_reset entry_reset grant_disarm highest_first no_class; do
  mkdir -p "$out/$name"
  copy=$out/$name/snoop_priority.sv
  sed "${edits[$name]}" "$module" > "$copy"
  if cmp -s "$module" "$copy"; then
    echo "$name: edit matched nothing"
    status=1
    continue
  fi
  diff "$module" "$copy" > "$out/$name.diff"

  if run_bench "$copy" "$out/$name"; then
    echo "$name: SURVIVED"
    status=1
  elif grep -q 'build failed' "$out/$name.log"; then
    echo "$name: build failed, see $out/$name.log"
    status=1
  else
    echo "$name: killed"
  fi
done

exit $status
