#!/bin/sh
# Each fault below changes what the core's ports show, and passes the locked
# testbench. The named bench must fail on a copy of the RTL with that fault,
# with the message given, or it does not cover the fault.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/top/faults
mkdir -p "$out"

status=0
check() {
  fault=$1
  file=$2
  edit=$3
  bench=$4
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

  if RTL_DIR="$out/$fault/rtl" UNIT_OUT="$out/$fault" tests/unit/top/run.sh "$bench" > "$out/$fault.log" 2>&1; then
    echo "FAIL  $fault: the $bench bench passes on the faulty copy ($out/$fault.log)"
    status=1
  elif grep -q -e "$message" "$out/$fault/$bench.log"; then
    echo "pass  $fault: the $bench bench fails as it must ($message)"
  else
    echo "FAIL  $fault: the $bench bench fails, but not with '$message' ($out/$fault.log)"
    status=1
  fi
}

# configuration exactly half the number range ahead taken
check halfcfg run_control.sv \
  "s/| distance\[15\] |/| (distance > 16'h8000) |/" \
  run_control "integration 32868 named in phase 500: late 0, expected 1"

# packet in the cycle of the start decision judged as for the decided integration
check decidelate run_control.sv \
  "s/assign active = running_q | decided_q;/assign active = running_q | decided_q | decide_now;/" \
  run_control "integration 0 named in phase 3968: late 1, expected 0"

# model target exactly half the frame range ahead taken
check halfmodel model_engine.sv \
  "s/model_valid & ~distance\[31\] &/model_valid \& (distance <= 32'h8000_0000) \&/" \
  model_engine "model packet for frame [0-9]*: late 0, expected 1"

# loaded flag kept by a realignment in the cycle of the read
check realignload model_engine.sv \
  "s/if (realign) begin/if (realign \&\& !(take_now \&\& due[s])) begin/" \
  model_engine "loaded\[[0-7]\] is 1 at frame"

# integer delay 319 written unclamped
check clamp319 model_engine.sv \
  "s/if (delay_integer < 13'(DELAY_MIN)) begin/if (delay_integer < 13'(DELAY_MIN - 1)) begin/" \
  model_engine "station [0-7] integer delay written as 319 for frame [0-9]*, expected 320"

# mark in phase 3,968 of a stopped core not acted on
check mark3968 run_control.sv \
  "s/assign realign_allowed = ~running_q & ~decided_q & ~decide_now;/assign realign_allowed = ~running_q \& ~decided_q \& ~decide_now \& ~(aligned \& (phase == DECIDE_PHASE - 12'd1));/" \
  run_control "counter not realigned by a mark in phase 3968"

# packet for the next integration late while a start is decided
check decidednext run_control.sv \
  "s/((distance == 16'd1) & running_q & last_frame_q)/((distance == 16'd1) \& last_frame_q)/" \
  run_control "integration 105 named in phase 4000: late 1, expected 0"

# late event in the cycle of a drop counted once
check latedrop packetizer.sv \
  "s/assign events.late = 8'(model_drop_count) + 8'(model_late_event)/assign events.late = 8'(model_drop_count | 4'(model_late_event))/" \
  packetizer "late count 3 in the status of readout [0-9]*, expected 4"

# status packet waiting at reset sent after it
check statreset packetizer.sv \
  "s/^      stat_valid_q <= 1'b0;/      stat_valid_q <= stat_valid_q;/" \
  packetizer "first packet after reset starts with [0-9a-f]*, expected the first chain header"

# header ends the discard after a packet without cmd_tlast
check skiphead cmd_parser.sv \
  "s/^            if (last_q) begin/            if (last_q || head) begin/" \
  cmd_parser "unexpected configuration packet at cycle"

exit $status
