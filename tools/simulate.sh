#!/usr/bin/env bash
set -euo pipefail
mode=${1:?mode: rtl or netlist}
top=${2:?top module}
files=${3:?file list}
shift 3
options=(sim -f "$files" --top "$top" --threads "${SIMULATE_THREADS:-4}")

# work kept between runs of one bench, when asked for
if [[ -n ${SIMULATE_CACHE:-} ]]; then
  options+=(--cache "$SIMULATE_CACHE")
fi

# the netlist runs without cell timing, from the kit's behavioral models
case $mode in
  rtl) ;;
  netlist) options+=(-nospecify) ;;
  *) echo "simulate: mode '$mode' is neither rtl nor netlist" >&2; exit 2 ;;
esac
exec poppy "${options[@]}" "$@"
