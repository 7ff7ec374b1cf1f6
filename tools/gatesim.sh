#!/bin/sh
# Four-state gate-level simulation:
#   tools/gatesim.sh TOP WORK_DIR FILE_LIST INCLUDE_DIR SOURCES_AND_PLUSARGS...
set -eu
top=$1
work=$2
file_list=$3
include_dir=$4
shift 4
mkdir -p "$work"
exec poppy sim --top "$top" -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 \
    --cache "$work" --seed "${SEED:-1}" +incdir+"$include_dir" -f "$file_list" "$@"
