#!/bin/bash
# ===========================================================================
# eco_droute.sh  Runs eco_droute.tcl, again after each stop on DRT-1231
# ===========================================================================
# Usage: eco_droute.sh LEVEL BLOCK_DIR [ENV=VALUE ...]
# The router ends its session on DRT-1231 (a pin without an access point)
# instead of returning the error. The pin is then added to
# BLOCK_DIR/5_4_eco.retry_pins and the session starts again from the edited
# database, whose nets of the listed pins lose their wires too. Any other
# failure, a stop whose pin the log does not name, a pin already listed, or
# more than MAX_RETRIES retries stops the stage.
set -u
level=$1
block_dir=$2
shift 2
max_retries=${MAX_RETRIES:-4}
retry_file=$block_dir/5_4_eco.retry_pins
: > "$retry_file"
attempt=0
while :; do
  log=$block_dir/5_4_eco.route$attempt.log
  echo "[$level] flow/lib/eco_droute.tcl, session $attempt"
  start=$(date +%s)
  if env BLOCK="$level" BLOCK_DIR="$block_dir" "$@" \
       openroad -no_init -no_splash -exit flow/lib/eco_droute.tcl > "$log" 2>&1; then
    echo "[$level] flow/lib/eco_droute.tcl done in $(( $(date +%s) - start )) s"
    cp "$log" "$block_dir/5_4_eco.log"
    exit 0
  fi
  tail -20 "$log"
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
  if [ -z "$pin" ]; then
    echo "[$level] eco_droute.tcl failed without DRT-1231, log $log"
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
