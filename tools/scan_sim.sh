#!/bin/sh
# Simulator call of the scan and reset checks
set -eu

if [ $# -ne 4 ]; then
    echo "usage: $0 WORK_DIR FILE_LIST TOP SEED" >&2
    exit 2
fi
work=$1
files=$2
top=$3
seed=$4

# Run four-state from X, with the cells' timing paths off
cd "$work"
exec poppy sim -f "$files" --top "$top" --seed "$seed" -nospecify --threads 1 --build-threads 2
