#!/bin/bash
# ===========================================================================
# drt_retry_stub.sh  The ECO routes' restart on DRT-1231, with a stub router
# ===========================================================================
# Usage: drt_retry_stub.sh WORK_DIR
# Runs flow/lib/eco_droute.sh (the first ECO round's route) and
# flow/lib/drt_retry.sh (the second round) with a stub 'openroad' first on
# PATH, in six cases each, and checks each outcome. The stub plays the router's sessions from a
# script of outcomes (CASE_SCRIPT): "ok", "pin NAME" (the router stops with
# DRT-1231 at NAME, as a real session ends) or "fail" (another error). It
# also checks that each session after a stop finds the stopped pins listed
# in 5_4_eco.retry_pins.
set -u
work=$1
rm -rf "$work"; mkdir -p "$work/bin"
cat > "$work/bin/openroad" <<'STUB'
#!/bin/bash
count_file=$BLOCK_DIR/stub.count
n=$(cat "$count_file" 2>/dev/null || echo 0)
echo $((n + 1)) > "$count_file"
step=$(sed -n "$((n + 1))p" "$CASE_SCRIPT")
expected=""
if [ "$n" -gt 0 ]; then
  expected=$(sed -n "1,${n}p" "$CASE_SCRIPT" | sed -n 's/^pin //p')
fi
listed=$(cat "$BLOCK_DIR/$STAGE.retry_pins" 2>/dev/null)
if [ "$expected" != "$listed" ]; then
  echo "stub: retry_pins holds '$listed', expected '$expected'"; exit 3
fi
case "$step" in
  ok)    echo "router violations: 0"; exit 0 ;;
  pin*)  echo "[ERROR DRT-1231] Pin ${step#pin } does not have access point"
         echo "Error: eco_droute.tcl, 140 DRT-1231"; exit 1 ;;
  fail)  echo "[ERROR DRT-0001] something else"; exit 1 ;;
  *)     echo "stub: no step $((n + 1))"; exit 4 ;;
esac
STUB
chmod +x "$work/bin/openroad"
root=$(cd "$(dirname "$0")/../.." && pwd)
failed=0
# runner, name, expected exit status, expected sessions, then the outcomes
run_case() {
  local runner=$1 name=$2 want_status=$3 want_sessions=$4; shift 4
  local dir=$work/$runner/$name stage command
  mkdir -p "$dir"
  printf '%s\n' "$@" > "$dir/case"
  case $runner in
    eco_droute) stage=5_4_eco; command=(flow/lib/eco_droute.sh hxm_test "$dir") ;;
    drt_retry)  stage=5_5_eco; command=(flow/lib/drt_retry.sh hxm_test "$dir" 5_5_eco flow/lib/eco_round.tcl) ;;
  esac
  (cd "$root" && PATH="$work/bin:$PATH" CASE_SCRIPT="$dir/case" STAGE=$stage MAX_RETRIES=2 \
     "${command[@]}" > "$dir/out.log" 2>&1)
  local status=$?
  local sessions=$(cat "$dir/stub.count" 2>/dev/null || echo 0)
  if [ "$status" -ne 0 ]; then status=1; fi
  if [ "$status" -eq "$want_status" ] && [ "$sessions" -eq "$want_sessions" ] \
     && ! grep -q '^stub:' "$dir/out.log"; then
    echo "PASS $runner $name: exit $status after $sessions sessions"
  else
    echo "FAIL $runner $name: exit $status after $sessions sessions, expected $want_status after $want_sessions"
    sed 's/^/  /' "$dir/out.log"
    failed=1
  fi
  if [ "$want_status" -eq 0 ] && [ ! -f "$dir/$stage.log" ]; then
    echo "FAIL $runner $name: the last session's log is not kept as $stage.log"
    failed=1
  fi
}
for runner in eco_droute drt_retry; do
  run_case $runner clean      0 1 ok
  run_case $runner one_stop   0 2 'pin u_pipe.s3_sum\[182\]$_DFF_P_/SE' ok
  run_case $runner two_stops  0 3 'pin u_a\[1\]$_DFF_P_/SI' 'pin u_b/D' ok
  run_case $runner other      1 1 fail
  run_case $runner same_pin   1 2 'pin u_a/SI' 'pin u_a/SI'
  run_case $runner too_many   1 3 'pin u_a/SI' 'pin u_b/SI' 'pin u_c/SI' ok
done
exit $failed
