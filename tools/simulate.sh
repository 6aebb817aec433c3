#!/usr/bin/env bash
# Four-state simulation hook
set -eu

# Read the file list, top, seed and thread count
file_list=$1
top=$2
seed=$3
threads=$4

# Run in four states without delays
# The kit's cell and SRAM models carry specify blocks whose setup and hold
# checks misfire in a simulation without delays, so they are left out.
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" --threads "$threads" --timescale 1ns/1ps -nospecify
