#!/bin/bash
# ===========================================================================
# eco_droute_retry.sh  The ECO route's restart on DRT-1231, with a stub router
# ===========================================================================
# Usage: eco_droute_retry.sh WORK_DIR
# Runs flow/lib/eco_droute.sh with a stub 'openroad' first on PATH, in four
# cases, and checks each outcome. The stub plays the router's sessions from a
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
listed=$(cat "$BLOCK_DIR/5_4_eco.retry_pins" 2>/dev/null)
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
# name, expected exit status, expected sessions, then the outcomes
run_case() {
  local name=$1 want_status=$2 want_sessions=$3; shift 3
  local dir=$work/$name
  mkdir -p "$dir"
  printf '%s\n' "$@" > "$dir/case"
  (cd "$root" && PATH="$work/bin:$PATH" CASE_SCRIPT="$dir/case" MAX_RETRIES=2 \
     flow/lib/eco_droute.sh hxm_test "$dir" > "$dir/out.log" 2>&1)
  local status=$?
  local sessions=$(cat "$dir/stub.count" 2>/dev/null || echo 0)
  if [ "$status" -ne 0 ]; then status=1; fi
  if [ "$status" -eq "$want_status" ] && [ "$sessions" -eq "$want_sessions" ] \
     && ! grep -q '^stub:' "$dir/out.log"; then
    echo "PASS $name: exit $status after $sessions sessions"
  else
    echo "FAIL $name: exit $status after $sessions sessions, expected $want_status after $want_sessions"
    sed 's/^/  /' "$dir/out.log"
    failed=1
  fi
}
run_case clean      0 1 ok
run_case one_stop   0 2 'pin u_pipe.s3_sum\[182\]$_DFF_P_/SE' ok
run_case two_stops  0 3 'pin u_a\[1\]$_DFF_P_/SI' 'pin u_b/D' ok
run_case other      1 1 fail
run_case same_pin   1 2 'pin u_a/SI' 'pin u_a/SI'
run_case too_many   1 3 'pin u_a/SI' 'pin u_b/SI' 'pin u_c/SI' ok
if [ -f "$work/one_stop/5_4_eco.log" ]; then
  echo "PASS one_stop: the last session's log is kept as 5_4_eco.log"
else
  echo "FAIL one_stop: no 5_4_eco.log"; failed=1
fi
exit $failed
