#!/bin/sh
# Bounded property runs for the two mutants that drop a reset of the swap path.
# Each run starts from any state, resets the core for the given number of cycles
# and checks the unreset register as each partition leaves reset. The mutants
# must pass with the interface's 8-cycle reset and with the shortest reset that
# still flushes them, and fail with one cycle less; the RTL must pass with a
# reset of one cycle. The eight runs go side by side.
# Beside them, a fan-out check on each mutant's flattened core
# (tests/formal/reset_fanout.py) shows that while the partition is in reset the
# unreset register reaches only registers that the same reset holds, so that
# its value cannot reach other state before the register is flushed. The check
# must fail on the copy whose interpolator swap flag has lost its reset, where
# the delay line's swap pipeline reaches that flag.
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

# flatten a copy of the core, with synchronous resets folded into its registers
netlist() {
  fault=$1
  rtl="$out/rtl_$fault"
  files=$(echo $(ls "$root/$rtl"/*_pkg.sv) $(ls "$root/$rtl"/*.sv | grep -v "_pkg\.sv$") $(ls "$root"/tb/cells/*.sv))
  timeout 600 yosys -p "read_slang $files --top xf_core --empty-blackboxes; hierarchy -top xf_core; proc; flatten; opt_clean; opt_dff; opt_clean; write_json $out/fanout_$fault.json" \
    > "$out/fanout_$fault.log" 2>&1 &
}

# the fan-out check of one register on one copy, which must pass or fail
fanout() {
  fault=$1
  register=$2
  expect=$3
  log="$out/fanout_${fault}_$(basename "$register").txt"
  rc=0
  python3 tests/formal/reset_fanout.py "$out/fanout_$fault.json" "$register" > "$log" 2>&1 || rc=$?
  if [ "$expect" = pass ] && [ $rc -eq 0 ] && [ "$(grep -c '^pass ' "$log")" -eq 8 ]; then
    echo "pass  fan-out of $register on the $fault copy: $(sed -n 's/^pass  [^:]*: //p' "$log" | head -n 1 | sed 's/u_station0\.//g') (in each partition)"
  elif [ "$expect" = fail ] && [ $rc -eq 1 ] && grep -q "no synchronous reset" "$log"; then
    echo "pass  fan-out of $register on the $fault copy fails, as it must: $(grep -m 1 'reaches' "$log" | sed 's/^ *//')"
  else
    echo "FAIL  fan-out of $register on the $fault copy: expected $expect ($log)"
    tail -n 3 "$log" | sed 's/^/  /'
    status=1
  fi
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
netlist swap_pipe_reset
netlist z_swap_reset
wait

judge swap_pipe_8 8 pass
judge swap_pipe_6 6 pass
judge swap_pipe_5 5 fail
judge z_swap_8 8 pass
judge z_swap_2 2 pass
judge z_swap_1 1 fail
judge rtl_swap_pipe_1 1 pass
judge rtl_z_swap_1 1 pass
fanout swap_pipe_reset u_delay_line.swap_pipe pass
fanout z_swap_reset u_frac_interp.z_swap pass
fanout z_swap_reset u_delay_line.swap_pipe fail
exit $status
