#!/bin/bash
# Four-state simulation with the team's simulator: simulate.sh FILE_LIST TOP SEED [PLUSARGS...]
# Exits as the simulator does: non-zero on $error, a failed assertion or a crash.
set -euo pipefail
file_list=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" "$@"
