#!/bin/sh
# Four-state reset check of the whole core, on the RTL or on both levels' synthesized netlists
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -eq 0 ]; then
  echo "usage: [RTL_DIR=DIR] scripts/reset_xcheck.sh rtl [CASE...]" >&2
  echo "       [CORE_NETLIST=FILE] [STATION_NETLIST=FILE] scripts/reset_xcheck.sh netlist [CASE...]" >&2
  exit 2
fi
level=$1
shift

# The simulator's commands come from the tool layer (make reset-xcheck).
case "$level" in
  rtl)
    out=${XCHECK_OUT:-build/xcheck}
    rtl=${RTL_DIR:-rtl}
    mkdir -p "$out"
    list="$out/files.f"
    simulate=${SIM_FOUR_STATE:?set SIM_FOUR_STATE to the four-state simulator command, or run make reset-xcheck}

    # package first, then the rest of the RTL, the cell models and the bench
    {
      ls "$rtl"/*_pkg.sv
      ls "$rtl"/*.sv | grep -v '_pkg\.sv$'
      ls tb/cells/*.sv
      echo tests/xcheck/reset_xcheck_tb.sv
    } > "$list"
    ;;

  netlist)
    out=${XCHECK_OUT:-build/xcheck_netlist}
    core=${CORE_NETLIST:-build/flow/xf_core/synth/xf_core.v}
    station=${STATION_NETLIST:-build/flow/xf_station/synth/xf_station.v}
    kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
    for file in "$core" "$station"; do
      if [ ! -s "$file" ]; then
        echo "netlist: FAIL, $file is missing (synthesize both levels first)"
        exit 1
      fi
    done
    if ! ls "$kit"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1; then
      echo "netlist: FAIL, no cell models in $kit"
      exit 1
    fi
    mkdir -p "$out/cells"
    list="$out/files.f"
    simulate=${SIM_FOUR_STATE_NETLIST:?set SIM_FOUR_STATE_NETLIST to the simulator command for netlists, or run make reset-xcheck}

    # The kit has Verilog models of its RVT cells only. The LVT cells have the
    # same functions, so their models are the RVT ones renamed, made at run time.
    rm -f "$out"/cells/*.v
    for model in "$kit"/asap7sc7p5t_*_RVT_*.v; do
      sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$out/cells/$(basename "$model" | sed 's/_RVT_/_LVT_/')"
    done

    # Kit models are libraries, so the project's own clock gate and SRAM
    # models in tb/cells take precedence over the kit's cells of the same name.
    {
      echo "$core"
      echo "$station"
      ls tb/cells/*.sv
      echo tests/xcheck/reset_xcheck_tb.sv
      for model in "$kit"/asap7sc7p5t_*_RVT_*.v "$out"/cells/*.v; do
        echo "-v $model"
      done
    } > "$list"
    ;;

  *)
    echo "level must be rtl or netlist, not $level" >&2
    exit 2
    ;;
esac

# earliest starts the core from power-up, reset adds a reset in mid-traffic
failed=0
for name in ${*:-earliest reset}; do
  log="$out/$name.log"
  status=0
  begin=$(date +%s)
  $simulate -f "$list" --top reset_xcheck_tb --timescale 1ns/1ps "+test=$name" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - begin ))
  if [ "$status" -eq 0 ] && grep -q '^XCHECK PASS' "$log" && ! grep -q 'XCHECK FAIL' "$log"; then
    echo "$level $name: pass in $seconds s," $(grep 'checked after reset' "$log" | sed 's/^[^:]*: //')
  else
    echo "$level $name: FAIL (exit $status, $seconds s), see $log"
    { grep -i error "$log" | head -n 6; grep -e 'unknown controls' -e '^XCHECK' "$log"; } | sed 's/^/  /'
    failed=1
  fi
done
exit $failed
