#!/bin/sh
# Simulator hook of the netlist checks: simulate.sh FILE_LIST TOP
# Poppy runs in four states. Timing checks and specify paths are off, so the kit's cell models
# run with zero delay from X.
if [ $# -ne 2 ]; then
    echo "usage: simulate.sh FILE_LIST TOP" >&2
    exit 2
fi
exec poppy sim -f "$1" --top "$2" --seed "${SIM_SEED:-1}" -nospecify \
    --threads "${SIM_THREADS:-1}" --build-threads "${SIM_BUILD_THREADS:-2}"
