#!/usr/bin/env bash
set -euo pipefail

# eqcheck refuses a path through a symbolic link and inputs in its working folder
mkdir -p "$1"
work=$(realpath "$1")
inputs=$work/in
rm -rf "$inputs" "$work"/job.yaml "$work"/report.json "$work"/eqcheck.log
mkdir -p "$inputs"

quoted_list() {
  local item first=1
  printf '['
  for item in "$@"; do
    if [ $first = 0 ]; then
      printf ', '
    fi
    printf "'%s'" "$item"
    first=0
  done
  printf ']'
}

# placed netlist, and a copy without the scan outputs, which the RTL ties low
cat > "$inputs"/write.tcl <<'EOF'
read_db $::env(DATABASE)
write_verilog $::env(INPUTS)/placed.v
foreach bterm [[ord::get_db_block] getBTerms] {
  regsub {\[[0-9]+\]$} [$bterm getName] {} port
  if { $port in $::env(REMOVED) } {
    # the top's port nets are dont_touch for the layout, which does not bind this copy
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(INPUTS)/netlist.v
EOF
INPUTS=$inputs $LAYOUT "$inputs"/write.tcl > "$inputs"/write.log 2>&1 || { tail -n 20 "$inputs"/write.log; exit 1; }

# reference from the RTL, without the scan outputs
library_options=()
for library in $LIBERTY; do
  library_options+=(--lib "$library")
done
removed_options=()
for port in $REMOVED; do
  removed_options+=(--remove-port "$port")
done
$SYNTH_EXE ref --top "$TOP" "${library_options[@]}" "${removed_options[@]}" --ignore-assertions \
  --threads "$THREADS" --findings "$inputs"/findings.txt -o "$inputs"/reference.v $RTL > "$inputs"/reference.log 2>&1 \
  || { tail -n 20 "$inputs"/reference.log; exit 1; }

# an x in the reference would need golden_x: dont_care, which lets any value pass there,
# so the job stays strict and these findings are shown for whoever reads a failure
grep -E '^(x|z|undriven|full_case|parallel_case) ' "$inputs"/findings.txt || true

# synthesis's stage hints, unless STAGES is empty: an edited netlist's gates no longer match the names
# of either synthesis, and wrong hints left the partition after ECO 2 undecided at 900 s
hints=""
if [ -n "${STAGES:-}" ]; then
  cp -r "$STAGES" "$inputs"/stages
  hints="hints: ['in/stages']"
fi

constants=""
for port in $HELD; do
  constants+="${constants:+, }$port: 0"
done

# synthesis turns register enables into library clock gates, so the job takes them as enables
cd "$work"
cat > job.yaml <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: $(quoted_list $LIBERTY)
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted_list $CLOCKS)
control_rule: off
constants: {$constants}
clock_gates: as_enables
$hints
threads: $THREADS
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# only exit 0 is a proof: 2 is no answer, which a real fault can also give
status=0
$EQUIV_EXE --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log || tail -n 20 run.log
case $status in
  0) verdict="equal" ;;
  1) if grep -q 'Verdict: NOT-EQUIVALENT' run.log; then verdict="not equal"; else verdict="failed"; fi ;;
  2) verdict="no answer" ;;
  *) verdict="not run" ;;
esac
echo "equivalence of $TOP: $verdict (exit $status)"
exit $status
