#!/bin/bash
# Equivalence proofs of mutants that no input can reveal: mutant_proofs.sh [NAME...]
# Each case copies one RTL module, applies its change, synthesizes the copy and proves it
# equal to the original. A "clocked" case compares the module as it is, from two ticks of
# every clock on. A "transparent" case first turns every always_ff block of both copies
# into always_comb, which covers every state that the pipeline reaches once each stage has
# loaded; the step from there to the clocked module is an argument, written in the
# verification document. A control case carries a change that does show, and must fail.
set -uo pipefail

root=$(pwd)
# SOURCES names the folder of rtl/ (a patched copy for the ECO); the work goes to
# MUTANT_PROOFS_WORK.
sources=$root/${SOURCES:-.}
work=$(mkdir -p ${MUTANT_PROOFS_WORK:-build/mutant_proofs} && realpath ${MUTANT_PROOFS_WORK:-build/mutant_proofs})
mkdir -p "$work/lib"
lib_options=()
libraries=()
for lib in $(tclsh <<<'source flow/kit.tcl; puts $kit_libs(slow)'); do
  name=$(basename "${lib%.gz}")
  [ -f "$work/lib/$name" ] || case $lib in
    *.gz) zcat "$lib" > "$work/lib/$name" ;;
    *) cp "$lib" "$work/lib/$name" ;;
  esac
  libraries+=("'in/lib/$name'")
  lib_options+=(--lib "$work/lib/$name")
done

# Turn every always_ff block into always_comb with blocking assignments
transparent() {
  python3 - "$1" <<'PY'
import re, sys
depth = 0
for line in open(sys.argv[1]):
    if depth == 0 and re.search(r"always_ff\s*@\(posedge \w+\)\s*begin", line):
        line = re.sub(r"always_ff\s*@\(posedge \w+\)", "always_comb", line)
        depth = 1
        sys.stdout.write(line)
        continue
    if depth > 0:
        depth += len(re.findall(r"\bbegin\b", line)) - len(re.findall(r"\bend\b", line))
        line = re.sub(r"^(\s*(?!if\b|else\b|end\b)(?:\{[^}]*\}|[A-Za-z_][\w.\[\]:+*' -]*?))\s*<=", r"\1 =", line)
    sys.stdout.write(line)
if depth != 0:
    sys.exit("unbalanced always_ff block")
PY
}

failures=0
prove() {
  local name=$1 top=$2 form=$3 expect=$4 files=$5 changed=$6 old=$7 new=$8 clocks=${9:-}
  [ ${#selected[@]} = 0 ] || [[ " ${selected[*]} " == *" $name "* ]] || return 0
  local dir=$work/$name
  rm -rf "$dir"; mkdir -p "$dir/in/golden" "$dir/in/mutant"
  cp -r "$work/lib" "$dir/in/lib"

  OLD=$old NEW=$new python3 -c '
import os, sys
text = open(sys.argv[1]).read()
old, new = os.environ["OLD"], os.environ["NEW"]
if text.count(old) != 1:
    sys.exit("the change must match exactly once")
open(sys.argv[2], "w").write(text.replace(old, new))
' "$sources/rtl/$changed" "$dir/changed.sv" || { echo "$name: FAIL, change not applied"; failures=$((failures + 1)); return; }
  local file source
  for file in rtu_pkg.sv $files; do
    for side in golden mutant; do
      source=$sources/rtl/$file
      [ $side = mutant ] && [ $file = "$changed" ] && source=$dir/changed.sv
      if [ "$form" = transparent ]; then
        transparent "$source" > "$dir/in/$side/$file" \
          || { echo "$name: FAIL, registers not made transparent"; failures=$((failures + 1)); return; }
      else
        cp "$source" "$dir/in/$side/$file"
      fi
    done
  done
  local golden_files=("$dir/in/golden/rtu_pkg.sv") mutant_files=("$dir/in/mutant/rtu_pkg.sv")
  for file in $files; do
    golden_files+=("$dir/in/golden/$file")
    mutant_files+=("$dir/in/mutant/$file")
  done

  gatesyn ref --top "$top" "${lib_options[@]}" -o "$dir/in/ref.v" --findings "$dir/in/findings.txt" \
    "${golden_files[@]}" > "$dir/ref.log" 2>&1 \
    || { echo "$name: FAIL, reference not written ($dir/ref.log)"; failures=$((failures + 1)); return; }
  gatesyn --top "$top" "${lib_options[@]}" --same-polarity --threads 4 --stages "$dir/in/stages" \
    -o "$dir/in/net.v" "${mutant_files[@]}" > "$dir/synth.log" 2>&1 \
    || { echo "$name: FAIL, synthesis ($dir/synth.log)"; failures=$((failures + 1)); return; }

  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(IFS=,; echo "${libraries[*]}" | sed 's/,/, /g')]"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "hints: ['in/stages']"
    echo "threads: 4"
    echo "budget_wall_s: 900"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    if [ "$form" = clocked ]; then
      echo "mode: reset"
      echo "clock: [$clocks]"
      echo "settle_on: each_clock"
      echo "reset_cycles: 2"
      echo "control_rule: off"
    else
      echo "mode: strict"
    fi
  } > "$dir/job.yaml"

  local status=0
  (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  if [ "$expect" = equal ] && [ $status = 0 ]; then
    echo "$name: pass, equivalent ($form)"
  elif [ "$expect" = differ ] && [ $status = 1 ]; then
    echo "$name: pass, control not equivalent as it must be ($form)"
  else
    echo "$name: FAIL, eqcheck exit $status, expected $expect ($dir/run.log)"
    failures=$((failures + 1))
  fi
}

selected=("$@")

# rtu_fp32_mul.sv:130, sum_row[1] stuck at 0 in the low sum
prove mul_sum_row_1 rtu_fp32_mul clocked equal rtu_fp32_mul.sv rtu_fp32_mul.sv \
  "assign low = {1'b0, sum_row[23:0]} + {1'b0, carry_row[23:0]};" \
  "assign low = {1'b0, sum_row[23:2], 1'b0, sum_row[0]} + {1'b0, carry_row[23:0]};" \
  "product_clk, result_clk"
# rtu_fp32_mul.sv:172, bit 1 of the upper branch's exponent step stuck at 0
prove mul_exponent_step rtu_fp32_mul transparent equal rtu_fp32_mul.sv rtu_fp32_mul.sv \
  "exponent_step = rounded_high[23] ? 2'd1 : 2'd2;" "exponent_step = rounded_high[23] ? 2'd1 : 2'd0;"
# rtu_err_round.sv:50, significand[4] left out of the zero test, behind the error product
prove round_zero_bit_4 rtu_err_product transparent equal "rtu_err_round.sv rtu_err_product.sv" rtu_err_round.sv \
  "if (significand == '0 && !sticky) begin" "if ((significand & ~WIDTH'(16)) == '0 && !sticky) begin"
# rtu_err_product.sv:71, bit 0 of the factor field inverted in the infinity test
prove product_infinite_bit_0 rtu_err_product transparent equal "rtu_err_round.sv rtu_err_product.sv" \
  rtu_err_product.sv "infinite_4q <= factor_field == 8'hff || term_field == 5'd31;" \
  "infinite_4q <= factor_field == 8'hfe || term_field == 5'd31;"
# rtu_fp32_add.sv:172, far_zero stuck at 0
prove add_far_zero rtu_fp32_add transparent equal rtu_fp32_add.sv rtu_fp32_add.sv \
  "end else if (far_zero) begin" "end else if (1'b0) begin"

# Controls: changes that show at the outputs
prove control_round_high rtu_fp32_mul clocked differ rtu_fp32_mul.sv rtu_fp32_mul.sv \
  "assign round_high = low[23] & (low[22] | low_sticky | high[0]);" "assign round_high = low[23];" \
  "product_clk, result_clk"
prove control_round_high_transparent rtu_fp32_mul transparent differ rtu_fp32_mul.sv rtu_fp32_mul.sv \
  "assign round_high = low[23] & (low[22] | low_sticky | high[0]);" "assign round_high = low[23];"
prove control_round_zero_top_bit rtu_err_product transparent differ "rtu_err_round.sv rtu_err_product.sv" \
  rtu_err_round.sv "if (significand == '0 && !sticky) begin" \
  "if ((significand & ~(WIDTH'(1) << (WIDTH - 1))) == '0 && !sticky) begin"

[ $failures = 0 ] && echo "mutant-proofs: pass" || echo "mutant-proofs: FAIL, $failures cases"
exit $((failures > 0))
