#!/bin/sh
# Unit testbench: tools/unit_bench.sh BENCH FILELIST OUT [SEED]
# For example: tools/unit_bench.sh rtu_apb_tb tb/rtu_apb_tb_jitter.f build/unit/apb_jitter
# Runs from the repository root. SOURCES names the folder of rtl/, model/ and tb/ (the
# repository root by default); an entry of the file list that SOURCES lacks, such as the
# memory model in sim/, is taken from the root. Exits 1 unless the bench ends with its
# summary line and no failure.
set -eu

if [ $# -lt 3 ]; then
  echo "usage: $0 BENCH FILELIST OUT [SEED]" >&2
  exit 2
fi
bench=$1
out=$3
seed=${4:-1}
sources=${SOURCES:-.}

resolve() {
  case $1 in
    /*) echo "$1" ;;
    *) if [ -e "$sources/$1" ]; then echo "$sources/$1"; else echo "$1"; fi ;;
  esac
}

list=$(resolve "$2")
name=$(basename "$list" .f)
log=$out/$name.log
mkdir -p "$out"

# Environment variables in the list (the kit's cells under ${FLOW_HOME}), then its paths
awk '{
  while (match($0, /\$\{[A-Za-z_][A-Za-z0-9_]*\}/)) {
    $0 = substr($0, 1, RSTART - 1) ENVIRON[substr($0, RSTART + 2, RLENGTH - 3)] substr($0, RSTART + RLENGTH)
  }
  print
}' "$list" | while read -r word value; do
  case $word in
    ''|'#'*|//*) ;;
    -y|-v|-f|-F|-I) echo "$word $(resolve "$value")" ;;
    +incdir+*) echo "+incdir+$(resolve "${word#+incdir+}")" ;;
    -*|+*) echo "$word${value:+ $value}" ;;
    *) resolve "$word" ;;
  esac
done > "$out/$name.f"

plusargs="+seed=$seed"
case $bench in
  rtu_spine_tb)
    python3 "$sources/tb/rtu_spine_scenario.py" "$seed" "$out/scenario.txt"
    plusargs="$plusargs +scenario=$out/scenario.txt"
    ;;
esac

# Sources without a timescale count in picoseconds, which the APB bench's delays are
# written in. A file list's own --timescale comes later and takes over.
status=0
poppy sim --timescale 1ps/1ps --threads 4 -f "$out/$name.f" --top "$bench" --seed "$seed" $plusargs \
  > "$log" 2>&1 || status=$?

# The benches end with "N passed, M failed", some with a prefix of their own
summary=$(grep -E '^([A-Za-z_]+: )?[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
failed=$(echo "$summary" | sed -n 's/.* \([0-9][0-9]*\) failed$/\1/p')
if [ -z "$summary" ]; then
  echo "$bench ($name): FAIL, no summary line, simulator exit $status ($log)"
  exit 1
elif [ "$failed" != 0 ] || [ $status != 0 ]; then
  echo "$bench ($name): FAIL, $summary, simulator exit $status ($log)"
  exit 1
fi
echo "$bench ($name): pass, $summary ($log)"
