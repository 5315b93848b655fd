#!/bin/bash
# Zero-delay gate-level run for the scan shift check: scan_sim.sh FILE_LIST TOP [PLUSARGS...]
set -euo pipefail
file_list=$1
top=$2
shift 2
exec poppy sim -f "$file_list" --top "$top" -nospecify --threads 4 --build-threads 4 "$@"
