#!/bin/bash
# Failing cases of the top-level check of the hand-off: each breaks one input and must stop on its own message.
set -u
cd "$(dirname "$0")/../.."
pnr="${PNR_COMMAND:?PNR_COMMAND names the layout tool}"
run=${HANDOFF_RUN:-g1100_eco2}
views=$(realpath -m "${HANDOFF_TOP_VIEWS:-build/handoff}")
allowed=${HANDOFF_TOP_ALLOWED:-tests/handoff/allowed_$run.tsv}
final=build/flow/$run/final
design=${DESIGN_NAME:?DESIGN_NAME names the block}
mode_sdc=${MODE_SDC:?MODE_SDC names the project SDC of the func mode}
corner=slow
scratch=build/handoff_top/tests
rm -rf $scratch
mkdir -p $scratch
passed=0
failed=0

for file in $final/$design.odb $final/${design}_slow.spef $final/${design}_fast.spef $views/lef/$design.lef \
    $views/lib/${design}_func_$corner.lib $views/sdc/${design}_func_$corner.sdc $views/work/sdc_func_ports.tsv $allowed \
    $mode_sdc; do
  [ -e $file ] || { echo "test_handoff_top: $file is missing; run make handoff first" >&2; exit 1; }
done

view() {
  local name=$1 which=$2 liberty=$3 sdc=$4
  mkdir -p $scratch/$name
  env RUN=$run MODE=func CORNER=$corner CORNER_LIB_FILES="${LIB_FILES:?}" NUM_CORES=${NUM_CORES:-3} \
    HANDOFF_TOP_VIEW=$which HANDOFF_TOP_DIR=$PWD/$scratch/$name \
    FINAL_DB=$PWD/$final/$design.odb FINAL_SPEF_STEM=$PWD/$final/$design MODE_SDC=$mode_sdc \
    HANDOFF_PORT_REFERENCE=$views/work/sdc_func_ports.tsv BLOCK_LEF=$views/lef/$design.lef \
    BLOCK_LIBERTY=$liberty BLOCK_SDC=$sdc TOP_NETLIST=$PWD/$scratch/${design}_top_check.v TOP_MODULE=${design}_top_check \
    $pnr flow/handoff_top.tcl > $scratch/$name/$which.log 2>&1
}

compare() {
  local name=$1 model=$2 list=$3
  python3 scripts/handoff_top_compare.py --layout $scratch/layout/layout_ports.tsv --model $model --allowed $list \
    --corner $corner --run $run --tolerance 5 --optimism 1 --table $scratch/$name/comparison.tsv \
    --report $scratch/$name/comparison.txt
}

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$scratch/$name.log
  if "$@" > $log 2>&1; then
    echo "FAIL $name: passed"
    failed=$((failed + 1))
  elif grep -qE -- "$pattern" $log $scratch/$name/*.log 2>/dev/null; then
    echo "PASS $name: stopped on '$pattern'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: stopped, but not on '$pattern' (see $log)"
    failed=$((failed + 1))
  fi
}

# Adds a delta in ps to every table of the named timing groups of one pin of the model.
shift_arc() {
  awk -v pin="$1" -v type="$2" -v delta="$3" '
    function shift(line,   count, parts, index_, text, numbers, total, number_) {
      count = split(line, parts, "\"")
      text = parts[1]
      for (index_ = 2; index_ <= count; index_++) {
        if (index_ % 2 == 0) {
          total = split(parts[index_], numbers, ",")
          parts[index_] = ""
          for (number_ = 1; number_ <= total; number_++) {
            parts[index_] = parts[index_] (number_ > 1 ? "," : "") (numbers[number_] + delta)
          }
        }
        text = text "\"" parts[index_]
      }
      return text
    }
    index($0, "pin(\"" pin "\")") { inside = 1 }
    inside && /timing\(\)/ { hit = 0 }
    inside && /timing_type :/ { hit = ($3 == type ";") }
    inside && hit && /^ *(values\(|")/ { $0 = shift($0); changed++ }
    /^    }$/ { inside = 0 }
    { print }
    END { if (!changed) exit 1 }' "$4" > "$5"
}

# VIEWS AS HANDED OFF
python3 scripts/handoff_top.py --lef $views/lef/$design.lef --macro $design --top ${design}_top_check \
  --out $scratch/${design}_top_check.v > /dev/null || { echo "test_handoff_top: no top netlist" >&2; exit 1; }
liberty=$views/lib/${design}_func_$corner.lib
sdc=$views/sdc/${design}_func_$corner.sdc
view layout layout $liberty $sdc || { echo "test_handoff_top: the layout view failed, see $scratch/layout/layout.log" >&2; exit 1; }
view intact model $liberty $sdc || { echo "test_handoff_top: the model view failed, see $scratch/intact/model.log" >&2; exit 1; }
if compare intact $scratch/intact/model_ports.tsv $allowed > $scratch/intact.log 2>&1; then
  echo "PASS intact: the views as handed off pass"
  passed=$((passed + 1))
else
  echo "FAIL intact: the views as handed off fail (see $scratch/intact/comparison.txt)"
  failed=$((failed + 1))
fi

# The changed arcs belong to the first unlisted input and the first timed output of the intact comparison.
input=$(awk -F '\t' '$2 == "input" && $3 == "setup" && $12 == "same" { print $1; exit }' $scratch/intact/comparison.tsv)
input_difference=$(awk -F '\t' -v port="$input" '$1 == port && $3 == "setup" { print $7 }' $scratch/intact/comparison.tsv)
read -r output output_verdict < <(awk -F '\t' '$2 == "output" && $3 == "max" && ($12 == "same" || $12 == "listed") { print $1, $12; exit }' \
  $scratch/intact/comparison.tsv)
[ -n "$input" ] && [ -n "$output" ] || { echo "test_handoff_top: no unlisted input or timed output to change" >&2; exit 1; }
input_pattern=$(printf '%s' "$input" | sed 's/[][]/\\&/g')
output_pattern=$(printf '%s' "$output" | sed 's/[][]/\\&/g')

# SETUP CHECK OF AN UNLISTED INPUT 20 PS LATER
mkdir -p $scratch/setup_arc
shift_arc "$input" setup_rising 20 $liberty $scratch/setup_arc/${design}_func_$corner.lib \
  || { echo "test_handoff_top: no setup arc of $input to change" >&2; exit 1; }
view setup_arc model $PWD/$scratch/setup_arc/${design}_func_$corner.lib $sdc
expect_failure setup_arc "$input_pattern setup differs by -[0-9.]+ ps and is not listed" \
  compare setup_arc $scratch/setup_arc/model_ports.tsv $allowed

# CLOCK-TO-OUTPUT OF AN OUTPUT 20 PS LATER
mkdir -p $scratch/output_arc
shift_arc "$output" rising_edge 20 $liberty $scratch/output_arc/${design}_func_$corner.lib \
  || { echo "test_handoff_top: no clock-to-output arc of $output to change" >&2; exit 1; }
view output_arc model $PWD/$scratch/output_arc/${design}_func_$corner.lib $sdc
if [ "$output_verdict" = listed ]; then
  output_message="$output_pattern max differs by [-+][0-9.]+ ps, listed at"
else
  output_message="$output_pattern max differs by -[0-9.]+ ps and is not listed"
fi
expect_failure output_arc "$output_message" compare output_arc $scratch/output_arc/model_ports.tsv $allowed

# SETUP CHECK OF AN UNLISTED INPUT MADE 3 PS OPTIMISTIC
# Within the tolerance, so only the bound on optimism stops it, with or without a listed cause.
mkdir -p $scratch/optimistic
lower=$(awk -v difference="$input_difference" 'BEGIN { printf "%.3f", -(3 - difference) }')
shift_arc "$input" setup_rising $lower $liberty $scratch/optimistic/${design}_func_$corner.lib \
  || { echo "test_handoff_top: no setup arc of $input to change" >&2; exit 1; }
view optimistic model $PWD/$scratch/optimistic/${design}_func_$corner.lib $sdc
expect_failure optimistic "$input_pattern setup is optimistic by \+[0-9.]+ ps" \
  compare optimistic $scratch/optimistic/model_ports.tsv $allowed

mkdir -p $scratch/optimistic_listed
{ cat $allowed; printf '%s\t%s\tsetup\t+3.0\tsetup check lowered by hand\n' $corner "$input"; } \
  > $scratch/optimistic_listed/allowed.tsv
expect_failure optimistic_listed "lists $input_pattern setup as optimistic by \+3\.0 ps, which no cause allows" \
  compare optimistic_listed $scratch/optimistic/model_ports.tsv $scratch/optimistic_listed/allowed.tsv

# SETUP CHECK REMOVED FROM THE MODEL
mkdir -p $scratch/no_arc
awk -v pin="$input" 'index($0, "pin(\"" pin "\")") { inside = 1 }
  inside && /^      timing\(\) \{$/ { group = $0 "\n"; next }
  group != "" { group = group $0 "\n"; if ($0 == "      }") { if (group !~ /setup_rising/) printf "%s", group; group = "" }; next }
  /^    }$/ { inside = 0 } { print }' $liberty > $scratch/no_arc/${design}_func_$corner.lib
view no_arc model $PWD/$scratch/no_arc/${design}_func_$corner.lib $sdc
expect_failure no_arc "$input_pattern setup has no figure in the model view" \
  compare no_arc $scratch/no_arc/model_ports.tsv $allowed

# UNTIMED PORT WITHOUT A LISTED CAUSE
mkdir -p $scratch/untimed
grep -v $'^\\*\tscan_en\t' $allowed > $scratch/untimed/allowed.tsv
expect_failure untimed 'scan_en setup has no path in either view and is not listed as untimed' \
  compare untimed $scratch/intact/model_ports.tsv $scratch/untimed/allowed.tsv

# LISTED DIFFERENCE THAT DOES NOT OCCUR
mkdir -p $scratch/stale_entry
{ cat $allowed; printf '%s\t%s\tsetup\t-30.0\tno such difference\n' $corner "$input"; } > $scratch/stale_entry/allowed.tsv
expect_failure stale_entry "\($input_pattern setup\) matches no difference at $corner" \
  compare stale_entry $scratch/intact/model_ports.tsv $scratch/stale_entry/allowed.tsv

# PORT MISSING FROM THE TOP'S FIGURES
mkdir -p $scratch/missing_port
grep -v $'^wr_ready\t' $scratch/intact/model_ports.tsv > $scratch/missing_port/model_ports.tsv
expect_failure missing_port 'wr_ready max is only in the layout view' \
  compare missing_port $scratch/missing_port/model_ports.tsv $allowed

# UNPARSED FIGURE
mkdir -p $scratch/unparsed
awk -F '\t' -v OFS='\t' -v port="$input" '$1 == port && $3 == "hold" { $5 = "n/a" } { print }' \
  $scratch/intact/model_ports.tsv > $scratch/unparsed/model_ports.tsv
expect_failure unparsed "'n/a' is not a number" \
  compare unparsed $scratch/unparsed/model_ports.tsv $allowed

# LIBERTY MISSING
expect_failure no_liberty "can't be read: No such file" \
  view no_liberty model $PWD/$scratch/no_liberty/${design}_func_$corner.lib $sdc

# HAND-OFF SDC OF ANOTHER RUN
mkdir -p $scratch/other_run
sed "1s/final database of run $run\./final database of run g1100./" $sdc > $scratch/other_run/${design}_func_$corner.sdc
expect_failure other_run "was not written for run $run" \
  view other_run model $liberty $PWD/$scratch/other_run/${design}_func_$corner.sdc

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
