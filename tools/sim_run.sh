#!/bin/bash
# Four-state simulation of a testbench top with poppy
#   sim_run.sh TOP SOURCE_OR_LIST...
set -euo pipefail
top=$1
shift
words=()
for source in "$@"; do
  case "$source" in
    *.f) words+=(-f "$source") ;;
    *) words+=("$source") ;;
  esac
done
exec poppy sim --top "$top" "${words[@]}"
