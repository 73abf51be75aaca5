#!/bin/bash
# Build comparison by stage
set -u -o pipefail

if [ $# -eq 2 ]; then
  results_a=$1
  results_b=$2
elif [ $# -eq 3 ]; then
  results_a=$1/flow/results/asap7/jayapura_eq/$3
  results_b=$2/flow/results/asap7/jayapura_eq/$3
else
  echo "usage: $0 RESULTS_A RESULTS_B" >&2
  echo "       $0 BUILD_A BUILD_B VARIANT" >&2
  echo "RESULTS is a build/flow/results/asap7/jayapura_eq/<variant> folder, BUILD a checkout's build folder." >&2
  exit 2
fi
for folder in "$results_a" "$results_b"; do
  if [ ! -d "$folder" ]; then
    echo "compare: $folder is not a folder" >&2
    exit 2
  fi
done
results_a=$(cd "$results_a" && pwd)
results_b=$(cd "$results_b" && pwd)
echo "compare: A $results_a"
echo "compare: B $results_b"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Write a database's DEF and netlist with one thread
# Nothing is stripped from either view: write_def and write_verilog put no date, user or path in
# them, so any difference between two builds is a difference in the design. The DEF is reflowed to
# one statement a line, so that a difference shows the pin, component or net that it belongs to.
cat > "$work/views.tcl" <<'EOF'
read_db $::env(VIEW_ODB)
write_def $::env(VIEW_OUT).raw.def
write_verilog $::env(VIEW_OUT).v
EOF
write_views() {
  VIEW_ODB=$1 VIEW_OUT=$2 openroad -exit -no_init -no_splash -threads 1 "$work/views.tcl" \
    > "$2.log" 2>&1 && [ -s "$2.raw.def" ] && [ -s "$2.v" ] || return 1
  awk '{ sub(/^ +/, ""); printf "%s%s", (open ? " " : ""), $0; open = 1 }
       /;$|^END/ { printf "\n"; open = 0 }
       END { if (open) printf "\n" }' "$2.raw.def" > "$2.def"
}

# Print the first differing lines of two files
first_difference() {
  diff "$1" "$2" | head -n 6 | cut -c 1-160 | sed 's/^/    /'
}

# List the stages present in either folder
stages=$(cd "$results_a" && ls 1_2_yosys.v [1-6]_*.odb 2>/dev/null
         cd "$results_b" && ls 1_2_yosys.v [1-6]_*.odb 2>/dev/null)
stages=$(echo "$stages" | sort -u)

compared=0
failed=0
for stage in $stages; do
  file_a=$results_a/$stage
  file_b=$results_b/$stage

  # Fail on a stage that only one build has
  if [ ! -f "$file_a" ] || [ ! -f "$file_b" ]; then
    echo "$stage: missing in $([ -f "$file_a" ] && echo B || echo A)"
    failed=$((failed + 1))
    continue
  fi
  compared=$((compared + 1))

  # Take identical files as equal
  if cmp -s "$file_a" "$file_b"; then
    echo "$stage: equal (identical files)"
    continue
  fi

  # Compare the synthesized netlist as text
  if [ "$stage" = 1_2_yosys.v ]; then
    echo "$stage: differs"
    first_difference "$file_a" "$file_b"
    failed=$((failed + 1))
    continue
  fi

  # Compare the views of a database
  name=${stage%.odb}
  if ! write_views "$file_a" "$work/a_$name" || ! write_views "$file_b" "$work/b_$name"; then
    echo "$stage: views could not be written"
    tail -n 5 "$work"/[ab]_"$name".log | sed 's/^/    /'
    failed=$((failed + 1))
    continue
  fi
  result=equal
  for view in def v; do
    if ! cmp -s "$work/a_$name.$view" "$work/b_$name.$view"; then
      [ $result = equal ] && echo "$stage: differs"
      result=differs
      echo "  $view:"
      first_difference "$work/a_$name.$view" "$work/b_$name.$view"
    fi
  done
  if [ $result = equal ]; then
    echo "$stage: equal (DEF and netlist)"
  else
    failed=$((failed + 1))
  fi
  rm -f "$work"/[ab]_"$name".*
done

if [ $compared -eq 0 ]; then
  echo "compare: no stage found in both folders"
  exit 1
fi
echo "compare: $compared stages compared, $failed differ or are missing"
[ $failed -eq 0 ]
