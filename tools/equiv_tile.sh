#!/bin/bash
# Equivalence of the placed tile with its RTL: equiv_tile.sh NETLIST SOURCES...
# EQUIV_JOB names another job file (tools/equiv_tile_routed.yaml for a routed tile).
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it
# runs in the real folder behind build/equiv with its inputs in in/.
set -euo pipefail
netlist=$1
shift

work=$(mkdir -p ${EQUIV_WORK:-build/equiv} && realpath ${EQUIV_WORK:-build/equiv})
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in/lib"

# Kit libraries unpacked, synthesis stages as hints
libraries=()
lib_options=()
for lib in $(tclsh <<<'source flow/kit.tcl; puts $kit_libs(slow)'); do
  name=$(basename "${lib%.gz}")
  case $lib in
    *.gz) zcat "$lib" > "$work/in/lib/$name" ;;
    *) cp "$lib" "$work/in/lib/$name" ;;
  esac
  libraries+=("'in/lib/$name'")
  lib_options+=(--lib "$work/in/lib/$name")
done

# Reference and netlist without the scan outputs, which the RTL ties low
gatesyn ref --top rtu_tile "${lib_options[@]}" --remove-port scan_out -o "$work/in/ref.v" \
  --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; exit 5; }
python3 checks/drop_ports.py "$netlist" "$work/in/net.v" scan_out

cp -r ${EQUIV_STAGES:-build/rtu_tile/synth/stages} "$work/in/stages"
{
  cat ${EQUIV_JOB:-tools/equiv_tile.yaml}
  echo "liberty_files: [$(IFS=,; echo "${libraries[*]}" | sed 's/,/, /g')]"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
[ $status = 0 ] || grep -E "diagnosis|Verdict" run.log | tail -5
case $status in
  0) echo "equiv-tile: pass, $netlist equals the RTL of rtu_tile with scan_en at 0" ;;
  1) echo "equiv-tile: FAIL, not equivalent ($work/run.log)" ;;
  2) echo "equiv-tile: FAIL, no answer within the budget ($work/run.log)" ;;
  *) echo "equiv-tile: FAIL, eqcheck exit $status ($work/run.log)" ;;
esac
exit $status
