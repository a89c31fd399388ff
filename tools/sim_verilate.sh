#!/bin/bash
# Two-state simulation binary through poppy's Verilator front, run from random starts
#   sim_verilate.sh build FOLDER TOP TIMESCALE SOURCE_OR_LIST...   (writes FOLDER/bench)
#   sim_verilate.sh run FOLDER START PLUSARG...
set -euo pipefail
case "${1:-}" in
  build)
    folder=$2
    top=$3
    timescale=$4
    shift 4
    words=()
    for source in "$@"; do
      case "$source" in
        *.f) words+=(-f "$source") ;;
        *) words+=("$source") ;;
      esac
    done
    exec poppy verilate --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique --top-module "$top" --Mdir "$folder" -o bench \
      -j "${THREADS:-4}" "${words[@]}"
    ;;
  run)
    folder=$2
    start=$3
    shift 3
    exec "$folder/bench" +verilator+rand+reset+2 +verilator+seed+"$start" "$@"
    ;;
  *)
    echo "usage: sim_verilate.sh build FOLDER TOP TIMESCALE SOURCE... | run FOLDER START PLUSARG..." >&2
    exit 2
    ;;
esac
