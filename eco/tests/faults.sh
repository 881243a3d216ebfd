#!/bin/sh
# Each fault below is a plausible slip in carrying the band or in timing the
# configuration read. The named band case must fail on a copy of the patched
# RTL with that fault, at a packet header.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
copy=build/eco/project
out=build/eco/t_faults
jobs=${BAND_JOBS:-4}
# --all runs every band case on every faulty copy and lists those that fail
all=no
if [ "${1:-}" = "--all" ]; then
  all=yes
fi
targets="bandvalues bandcommit bandfold bandreset bandstop bandreject edge1087 edge1088"

rm -rf "$out"
mkdir -p "$out"
status=0

# faulty copy of the patched RTL, one file edited
fault() {
  name=$1
  file=$2
  edit=$3
  target=$4
  mkdir -p "$out/$name"
  cp -r "$copy/rtl" "$out/$name/rtl"
  sed "$edit" "$copy/rtl/$file" > "$out/$name/rtl/$file"
  changed=$(diff "$copy/rtl/$file" "$out/$name/rtl/$file" | grep -c '^>')
  if [ "$changed" != 1 ]; then
    echo "FAIL  $name: the edit changes $changed lines of $file, expected 1"
    status=1
    rm -rf "$out/$name"
    return
  fi
  echo "$name $target" >> "$out/list"
}

# readout slot loaded from the next slot
fault readout_next run_control.sv \
  "s/^    readout_band <= cur_band;/    readout_band <= next_band;/" bandvalues

# readout slot loaded again when the next slot is written, in mid-readout
fault readout_reload run_control.sv \
  "/u_readout_gate/,/);/s/(boundary_end)/(boundary_end | take_next)/" bandcommit

# band bits reversed at the parser
fault parser_reversed xf_core.sv \
  "s/(head_lower\[19:16\])/({head_lower[16], head_lower[17], head_lower[18], head_lower[19]})/" bandvalues

# chain header band one bit high
fault header_shift packetizer.sv \
  "s/readout_length, 1'b0, readout_band, readout_number/readout_length, readout_band, 1'b0, readout_number/" bandvalues

# status band bits 3 and 2 swapped
fault status_swap packetizer.sv \
  "s/stat_band_q <= snap_band_q;/stat_band_q <= {snap_band_q[2], snap_band_q[3], snap_band_q[1:0]};/" bandvalues

# next slot keeps the current band unless the pending packet names the next
# integration, running or not, so a start after reset or stop shows an old band
fault next_reset run_control.sv \
  "s/^      next_band <= pend_band;/      next_band <= pend_for_next ? pend_band : cur_band;/" bandreset

# folded status keeps the band of the earlier readout
fault fold_earlier packetizer.sv \
  "s/^      stat_band_q <= snap_band_q;/      stat_band_q <= (stat_valid_q \&\& !build_status) ? stat_band_q : snap_band_q;/" \
  bandfold

# status band read from the readout slot when the status is built
fault status_live packetizer.sv \
  "s/{1'b1, RES_STATUS, stat_band_q,/{1'b1, RES_STATUS, readout_band,/" bandfold

# stop's band given to the integration that it ends
fault stop_band run_control.sv \
  "s/^    readout_band <= cur_band;/    readout_band <= next_run ? cur_band : next_band;/" bandstop

# pending band outside the pending slot's clock gate, so it follows every header
fault pend_ungated run_control.sv \
  "/^    pend_band <= config_band;$/d
s/^  clock_gate u_pend_gate ($/  always_ff @(posedge clk) pend_band <= config_band;\n&/" bandreject

# pending band kept when a later packet replaces the pending one
fault pend_kept run_control.sv \
  "s/^    pend_band <= config_band;/    pend_band <= pend_valid_q ? pend_band : config_band;/" bandreject

# integration that runs on takes the pending band
fault continue_pending run_control.sv \
  "s/^      next_band <= cur_band;/      next_band <= pend_band;/" bandreject

# configuration read a cycle late, so it takes the packet accepted in its own cycle
fault read_late run_control.sv \
  "s/(phase == CONFIG_PHASE - 12'd1)/(phase == CONFIG_PHASE)/" edge1088

# configuration read a cycle early, so a packet accepted at phase 1,087 waits
fault read_early run_control.sv \
  "s/(phase == CONFIG_PHASE - 12'd1)/(phase == CONFIG_PHASE - 12'd2)/" edge1087

# cases from the copy's model, shared by every faulty copy
if ! python3 "$copy/eco/tests/band_cases.py" --out "$out/tests/cases" > "$out/gen.log" 2>&1; then
  echo "case generation failed, see $out/gen.log"
  exit 1
fi

# one bench build and run for each fault and case, a few at a time
while read -r name target; do
  if [ "$all" = yes ]; then
    for other in $targets; do
      echo "$name $other"
    done
  else
    echo "$name $target"
  fi
done < "$out/list" > "$out/runs"
export FAULTS_OUT="$out"
xargs -P "$jobs" -L 1 sh -c \
  'RTL_DIR="$FAULTS_OUT/$1/rtl" BENCH_OUT="$FAULTS_OUT/$1/tb/$2" CASES_ROOT="$FAULTS_OUT" timeout 900 \
     tests/bench/run.sh "$2" > "$FAULTS_OUT/$1/$2.txt" 2>&1' sh < "$out/runs"

verdict() {
  log="$out/$1/tb/$2/$2.log"
  if grep -q "^$2: pass" "$out/$1/$2.txt"; then
    echo pass
  elif grep -q "packet [0-9]* beat 0: got" "$log" 2>/dev/null; then
    echo header
  else
    echo other
  fi
}

while read -r name target; do
  result=$(verdict "$name" "$target")
  line=$(grep -m 1 "packet [0-9]* beat 0: got" "$out/$name/tb/$target/$target.log" 2>/dev/null)
  if [ "$all" = yes ]; then
    failing=""
    for other in $targets; do
      [ "$(verdict "$name" "$other")" = header ] && failing="$failing $other"
    done
    extra=" (fail:${failing:- none})"
  else
    extra=""
  fi
  case "$result" in
    header)
      echo "pass  $name: $target fails, $line$extra"
      ;;
    pass)
      echo "FAIL  $name: $target passes on the faulty copy, the fault is missed$extra"
      status=1
      ;;
    *)
      echo "FAIL  $name: $target fails without a header mismatch, see $out/$name/$target.txt$extra"
      status=1
      ;;
  esac
done < "$out/list"

exit $status
