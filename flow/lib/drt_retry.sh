#!/bin/bash
# ===========================================================================
# drt_retry.sh  Runs a stage script that ends in detailed_route, again after
#               each stop on DRT-1231
# ===========================================================================
# Usage: drt_retry.sh LEVEL BLOCK_DIR STAGE SCRIPT [ENV=VALUE ...]
# The router ends its session on DRT-1231 (a pin without an access point)
# instead of returning the error. The pin is then added to
# BLOCK_DIR/STAGE.retry_pins, which SCRIPT reads, and a new session starts
# from the stage's input; SCRIPT destroys the wires of the listed pins' nets
# too. Any other failure, a stop whose pin the log does not name, a pin
# already listed, or more than MAX_RETRIES retries stops the stage. The last
# session's log is kept as BLOCK_DIR/STAGE.log.
set -u
level=$1
block_dir=$2
stage=$3
script=$4
shift 4
max_retries=${MAX_RETRIES:-4}
retry_file=$block_dir/$stage.retry_pins
: > "$retry_file"
attempt=0
while :; do
  log=$block_dir/$stage.run$attempt.log
  echo "[$level] $script, session $attempt"
  start=$(date +%s)
  if env BLOCK="$level" BLOCK_DIR="$block_dir" "$@" \
       openroad -no_init -no_splash -exit "$script" > "$log" 2>&1; then
    echo "[$level] $script done in $(( $(date +%s) - start )) s"
    cp "$log" "$block_dir/$stage.log"
    exit 0
  fi
  tail -20 "$log"
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
  if [ -z "$pin" ]; then
    echo "[$level] $script failed without DRT-1231, log $log"
    exit 1
  fi
  if grep -qxF -- "$pin" "$retry_file"; then
    echo "[$level] DRT-1231 again at $pin, already rerouted, log $log"
    exit 1
  fi
  attempt=$((attempt + 1))
  if [ "$attempt" -gt "$max_retries" ]; then
    echo "[$level] DRT-1231 at $pin after $max_retries retries, log $log"
    exit 1
  fi
  echo "$pin" >> "$retry_file"
  echo "[$level] DRT-1231 at $pin after $(( $(date +%s) - start )) s: session $attempt destroys its net's wires too"
done
