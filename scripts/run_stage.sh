#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_stage.sh
# One flow step with its log and run time
# ----------------------------------------------------------------------
# Usage: run_stage.sh LOG_DIR NAME COMMAND...
set -u
log_dir=$1
name=$2
shift 2
mkdir -p "$log_dir"
start=$(date +%s)
"$@" > "$log_dir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
printf '%-28s %6d s  exit %d\n' "$name" "$seconds" "$status" >> "$log_dir/times.txt"
if [ "$status" -ne 0 ]; then
    tail -n 30 "$log_dir/$name.log"
    echo "$name failed after $seconds s, see $log_dir/$name.log" >&2
    exit "$status"
fi
echo "$name done in $seconds s"
