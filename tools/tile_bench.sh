#!/bin/sh
# Tile testbench: tools/tile_bench.sh [verilator|poppy] [VECTORS] [SEED]
# Runs from the repository root and writes under TILE_BENCH_OUT (build/tile). SOURCES
# names the folder of rtl/, model/ and tb/ (the repository root by default).
set -eu

simulator=${1:-verilator}
count=${2:-20000}
seed=${3:-1}
out=${TILE_BENCH_OUT:-build/tile}
sources=${SOURCES:-.}
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p $out
python3 $sources/model/rtu_model.py vectors $count $seed $out/vectors_$count.$seed.txt
python3 $sources/tb/rtu_tile_cases.py $out/vectors_special.txt
cases="+special=$out/vectors_special.txt +vectors=$out/vectors_$count.$seed.txt +seed=$seed"

# The file list names its sources from the root; a patched copy takes the same names
# under SOURCES.
sed "s|^|$sources/|" $sources/tb/rtu_tile_tb.f > $out/files.f

case $simulator in
  verilator)
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN -f $out/files.f -v $kit_cells --top-module rtu_tile_tb \
      -Mdir $out/verilator > $out/verilator_build.log
    $out/verilator/Vrtu_tile_tb $cases
    ;;
  poppy)
    poppy sim --timescale 1ns/1ps --threads 4 -f $out/files.f -v $kit_cells --top rtu_tile_tb \
      --seed $seed $cases
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac
