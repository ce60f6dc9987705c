#!/bin/sh
# Simulator hook of the netlist checks and the bench checks: simulate.sh FILE_LIST TOP [+PLUSARG ...]
# Poppy runs in four states. Timing checks and specify paths are off, so the kit's cell models
# run with zero delay from X.
if [ $# -lt 2 ]; then
    echo "usage: simulate.sh FILE_LIST TOP [+PLUSARG ...]" >&2
    exit 2
fi
file_list=$1
top=$2
shift 2
exec poppy sim -f "$file_list" --top "$top" --seed "${SIM_SEED:-1}" -nospecify \
    --threads "${SIM_THREADS:-1}" --build-threads "${SIM_BUILD_THREADS:-2}" "$@"
