#!/bin/sh
# Each fault below passes the locked testbench. The first six survived the
# sign-off's mutant runs (the chain select's in two readings of its report), and
# the last five change what the partition's ports show. The partition's unit
# benches must fail on a copy of the RTL with that fault, with the message given,
# or they do not cover it.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/station/faults
mkdir -p "$out"

status=0
check() {
  fault=$1
  test=$2
  message=$3
  options=${4:-}
  python3 tests/unit/station/faulty_copy.py $options "$fault" rtl "$out/$fault/rtl"
  if RTL_DIR="$out/$fault/rtl" UNIT_OUT="$out/$fault" tests/unit/station/run.sh "$test" > "$out/$fault.log" 2>&1; then
    echo "FAIL  $fault: the $test bench passes on the faulty copy ($out/$fault.log)"
    status=1
  elif grep -r -q -e "$message" "$out/$fault"/*.log; then
    echo "pass  $fault: the $test bench fails as it must ($message)"
  else
    echo "FAIL  $fault: the $test bench fails, but not with '$message' ($out/$fault.log)"
    status=1
  fi
}

check accum_sign chains "BENCH FAIL cycle [0-9]*: lag [0-9]*: got"
check fetch_hold groups "BENCH FAIL cycle [0-9]*: integration [0-9]* word"
check read_return groups "drain datapath clocked with no drain"
check drain_chain groups "drain select moved in two cycles in a row"
check drain_chain_steps groups "BENCH FAIL cycle [0-9]*: integration [0-9]* word"
check drain_tap groups "drain select moved in two cycles in a row"
check delay_alias groups "bc_out does not follow smp_data with the reset model"
check commit_bypass commits "BENCH FAIL cycle [0-9]*: integration 1 word [0-9]*: got"
check swap_edge fetches "integration [0-9]* word [0-9]*, fetched one cycle before frm_swap: got"
check fetch_wrap fetches "integration [0-9]* word [0-9]*, fetched from rd_addr 120: got"

# The bank's own assertion stops the run at the first read of the stale bank,
# before a word reaches the port, so this copy goes without it.
check stopped_swap commits "integration 0 word [0-9]*, fetched [0-9]* cycles after frm_swap: got" --strip-assertions
exit $status
