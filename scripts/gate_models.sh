#!/usr/bin/env bash
# Verilog models of the kit's standard cells at SS, read from their Liberty functions
set -eu
out=$1
lib_dir=${LIB_DIR:?}
reads=""
for group in AO INVBUF OA SIMPLE SEQ; do
  for vt in LVT RVT SLVT; do
    file=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib | head -n 1)
    reads="$reads read_liberty -ignore_miss_func -ignore_miss_dir $file;"
  done
done

# the clock gate has no function in Liberty, so its own model replaces it
yosys -q -p "$reads delete ICGx*; write_verilog -noattr $out"
test -s "$out"
