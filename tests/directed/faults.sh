#!/bin/sh
# Each fault below passes the locked cases. The named directed case must fail
# on a copy of the RTL with that fault, with the message given.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/directed/faults
mkdir -p "$out"

status=0
check() {
  fault=$1
  file=$2
  edit=$3
  name=$4
  message=$5

  # faulty copy, one line changed
  rm -rf "$out/$fault"
  mkdir -p "$out/$fault"
  cp -r rtl "$out/$fault/rtl"
  sed "$edit" "rtl/$file" > "$out/$fault/rtl/$file"
  if [ "$(diff "rtl/$file" "$out/$fault/rtl/$file" | grep -c '^>')" != 1 ]; then
    echo "FAIL  $fault: the edit does not change exactly one line of $file"
    status=1
    return
  fi

  if RTL_DIR="$out/$fault/rtl" DIRECTED_OUT="$out/$fault" tests/directed/run.sh "$name" > "$out/$fault.log" 2>&1; then
    echo "FAIL  $fault: the $name case passes on the faulty copy ($out/$fault.log)"
    status=1
  elif grep -q -e "$message" "$out/$fault/tb/$name.log"; then
    echo "pass  $fault: the $name case fails as it must ($message)"
  else
    echo "FAIL  $fault: the $name case fails, but not with '$message' ($out/$fault.log)"
    status=1
  fi
}

# top bit of the configuration's length field dropped
check core_len13 xf_core.sv \
  "170s/(head_upper\[13:0\]),/({1'b0, head_upper[12:0]}),/" \
  len8193 "extra packet 0 "

# unread model packets and a late one in the same cycle counted as one
check pkt_lateor packetizer.sv \
  "275s/8'(model_drop_count) + 8'(model_late_event)/8'(model_drop_count | 4'(model_late_event))/" \
  latecoincide "packet 40 beat 0: got 1_a000000003"

# pending status packet kept through a reset
check pkt_statrst packetizer.sv \
  "282s/stat_valid_q <= 1'b0;/stat_valid_q <= stat_valid_q;/" \
  statreset "packet 0 beat 0: got 1_a[0-9a-f]*000a expected 0_9"

# mark in phase 3,968 of a stopped counter not acted on
check rc_mark3968 run_control.sv \
  "123s/~decided_q & ~decide_now;/~decided_q \& ~decide_now \& ~(aligned \& (phase == DECIDE_PHASE - 12'd1));/" \
  mark3968 "packet 0 beat 1: got"

# integer delay 319 written unclamped
check me_clamp319 model_engine.sv \
  "280s/if (delay_integer < 13'(DELAY_MIN)) begin/if (delay_integer < 13'(DELAY_MIN - 1)) begin/" \
  clamp319 "packet 0 beat 1: got"

# a header ends the discard after a packet without cmd_tlast
check cp_skiphead cmd_parser.sv \
  "120s/if (last_q) begin/if (last_q || head) begin/" \
  skiphead "packet 0 beat 0: got 0_9[0-9a-f]*0005 expected"

exit $status
