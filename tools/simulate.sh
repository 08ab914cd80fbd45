#!/usr/bin/env bash
# ----------------------------------------------------------------------
# simulate.sh
# Compiles and runs one four-state simulation
# ----------------------------------------------------------------------

set -euo pipefail

files=
top=
seed=1
gates=0
random_start=
threads=
options=()
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --files)  files=$2; shift 2 ;;
        --top)    top=$2; shift 2 ;;
        --seed)   seed=$2; shift 2 ;;
        --define) options+=(-D "$2"); shift 2 ;;
        --gates)  gates=1; shift ;;
        --random-start) random_start=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        +*)       plusargs+=("$1"); shift ;;
        *)        echo "simulate.sh: unknown option $1" >&2; exit 2 ;;
    esac
done

if [ -z "$files" ] || [ -z "$top" ]; then
    echo "simulate.sh: --files and --top are required" >&2
    exit 2
fi

# Netlists run on the kit's cell models without their specify blocks,
# whose delayed inputs and notifiers would otherwise need SDF.
if [ "$gates" = 1 ]; then
    options+=(-nospecify)
fi

# --random-start MODULE:SEED starts every register and memory inside the
# instances of MODULE from values drawn with SEED, in two states there.
if [ -n "$random_start" ]; then
    options+=("--two-state=random:${random_start#*:}" --two-state-module "${random_start%%:*}")
fi

# The thread count is pinned like every other step of the flow: --threads N,
# else THREADS
if [ -z "$threads" ] && [ -n "${THREADS:-}" ]; then
    threads=$THREADS
fi
if [ -n "$threads" ]; then
    options+=(--threads "$threads" --build-threads "$threads")
fi

exec poppy sim -f "$files" --top "$top" --seed "$seed" --timescale 1ns/1ps \
    "${options[@]}" "${plusargs[@]}"
