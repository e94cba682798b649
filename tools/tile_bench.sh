#!/bin/sh
# Tile testbench: tools/tile_bench.sh [verilator|poppy] [VECTORS] [SEED]
# Runs from the repository root and writes under build/tile.
set -eu

simulator=${1:-verilator}
count=${2:-20000}
seed=${3:-1}
out=build/tile
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p $out
python3 model/rtu_model.py vectors $count $seed $out/vectors_$count.$seed.txt
python3 tb/rtu_tile_cases.py $out/vectors_special.txt
cases="+special=$out/vectors_special.txt +vectors=$out/vectors_$count.$seed.txt +seed=$seed"

case $simulator in
  verilator)
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN -f tb/rtu_tile_tb.f -v $kit_cells --top-module rtu_tile_tb \
      -Mdir $out/verilator > $out/verilator_build.log
    $out/verilator/Vrtu_tile_tb $cases
    ;;
  poppy)
    poppy sim --timescale 1ns/1ps --threads 4 -f tb/rtu_tile_tb.f -v $kit_cells --top rtu_tile_tb \
      --seed $seed $cases
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac
