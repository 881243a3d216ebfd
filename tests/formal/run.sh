#!/bin/sh
# Bounded property runs for the two mutants that drop a reset of the swap path.
# Each run starts from any state, resets the core for the given number of cycles
# and checks the unreset register as each partition leaves reset. The mutants
# must pass with the interface's 8-cycle reset and with the shortest reset that
# still flushes them, and fail with one cycle less; the RTL must pass with a
# reset of one cycle. The eight runs go side by side.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/formal
mkdir -p "$out"
depth=48

# write the job of one run and start it in the background
start() {
  name=$1
  fault=$2
  register=$3
  cycles=$4
  work="$out/$name"
  rm -rf "$work" "$work.sby"
  rtl="$out/rtl_$fault"
  [ -d "$rtl" ] || python3 tests/unit/station/faulty_copy.py --strip-assertions "$fault" rtl "$rtl"
  files=$(echo $(ls "$root/$rtl"/*_pkg.sv) $(ls "$root/$rtl"/*.sv | grep -v "_pkg\.sv$") $(ls "$root"/tb/cells/*.sv) "$root/tests/formal/lost_resets.sv")
  cat > "$work.sby" <<SBY
[options]
mode bmc
depth $depth
multiclock on

[engines]
smtbmc yices

[script]
read_slang $files --top lost_resets --empty-blackboxes -G RESET_CYCLES=$cycles -G REGISTER=$register
read_verilog -formal -overwrite $root/tests/formal/formal_clock.v
hierarchy -top lost_resets
prep -top lost_resets
SBY
  timeout 1800 sby -f "$work.sby" > "$work.log" 2>&1 &
}

status=0
judge() {
  name=$1
  cycles=$2
  expect=$3
  work="$out/$name"
  if [ "$expect" = pass ] && grep -q "DONE (PASS, rc=0)" "$work.log"; then
    echo "pass  $name: holds with a reset of $cycles cycles"
  elif [ "$expect" = fail ] && grep -q "DONE (FAIL, rc=2)" "$work.log" \
      && grep "failed assertion" "$work.log" | grep -q "lost_resets.sv:$held_line\."; then
    echo "pass  $name: fails with a reset of $cycles cycles, as it must"
  else
    echo "FAIL  $name: expected $expect with a reset of $cycles cycles ($work.log)"
    grep -e "DONE" -e "failed assertion" -e "ERROR" "$work.log" | tail -n 3 | sed 's/^/  /'
    status=1
  fi
}

rm -rf "$out"/rtl_*
held_line=$(grep -n 'assert (!held\[s\])' tests/formal/lost_resets.sv | cut -d: -f1)
start swap_pipe_8 swap_pipe_reset 0 8
start swap_pipe_6 swap_pipe_reset 0 6
start swap_pipe_5 swap_pipe_reset 0 5
start z_swap_8 z_swap_reset 1 8
start z_swap_2 z_swap_reset 1 2
start z_swap_1 z_swap_reset 1 1
start rtl_swap_pipe_1 none 0 1
start rtl_z_swap_1 none 1 1
wait

judge swap_pipe_8 8 pass
judge swap_pipe_6 6 pass
judge swap_pipe_5 5 fail
judge z_swap_8 8 pass
judge z_swap_2 2 pass
judge z_swap_1 1 fail
judge rtl_swap_pipe_1 1 pass
judge rtl_z_swap_1 1 pass
exit $status
