#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell
RTL_DIR=${X_RTL_DIR:-rtl}
# The netlist runs read only the netlist that the caller names: each target
# passes the netlist of the database that it checks, and none is assumed.
NETLIST=${X_NETLIST:-}
WORK=${X_WORK:-build/checks/x_after_reset}
BENCH=tests/x_after_reset/x_after_reset_tb.v
MACROS="tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v"
RUNS=${*:-rtl rtl-mbist netlist netlist-mbist}

mkdir -p "$WORK"
failed=0
fail() {
  echo "FAIL  $1  $2"
  failed=1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "FAIL  setup  $tool not found"; exit 1; }
done
ls "$KIT_MODELS"/asap7sc7p5t_*.v > /dev/null 2>&1 || { echo "FAIL  setup  no kit models in $KIT_MODELS"; exit 1; }

# SOURCES
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
rtl_sources=
for file in $rtl_files; do
  rtl_sources="$rtl_sources $RTL_DIR/${file#rtl/}"
done

# The kit ships Verilog for the R cells only. L and SL cells have the same
# functions, so the netlist copy is renamed to the R cells.
prepare_netlist() {
  [ -n "$NETLIST" ] || { fail netlist "no netlist given (X_NETLIST)"; return 1; }
  [ -f "$NETLIST" ] || { fail netlist "no netlist at $NETLIST"; return 1; }
  echo "INFO  netlist  $NETLIST  sha1 $(sha1sum < "$NETLIST" | cut -c1-12)"
  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$NETLIST" > "$WORK/netlist.v"
}

# The kit models are read with -gno-specify. Icarus still prints "sorry" for
# the ifnone paths of the reset flops, which the netlist does not use.
build() {
  name=$1
  shift
  iverilog -g2012 -gno-specify -s x_after_reset_tb -o "$WORK/$name.vvp" "$@" \
    > "$WORK/$name.build.log" 2>&1 || { cat "$WORK/$name.build.log"; fail "$name" "build"; return 1; }
}

# RUNS
for run in $RUNS; do
  case $run in
    rtl|rtl-mbist)
      build rtl $BENCH $rtl_sources $MACROS "$KIT_MODELS/asap7sc7p5t_SEQ_RVT_TT_220101.v" || continue
      image=rtl
      ;;
    netlist|netlist-mbist)
      prepare_netlist || continue
      build netlist $BENCH "$WORK/netlist.v" $MACROS "$KIT_MODELS"/asap7sc7p5t_*.v || continue
      image=netlist
      ;;
    *)
      fail "$run" "unknown run"
      continue
      ;;
  esac

  case $run in
    *-mbist) arguments="+mbist +cycles=4000" ;;
    *)       arguments="+cycles=400" ;;
  esac

  timeout 1800 vvp -n "$WORK/$image.vvp" +label=$run $arguments > "$WORK/$run.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|INFO|RESULT)' "$WORK/$run.log"
  if [ $status -ne 0 ]; then
    fail "$run" "simulator exit $status"
  elif ! grep -q "^RESULT PASS" "$WORK/$run.log" || grep -q "^FAIL" "$WORK/$run.log"; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "X AFTER RESET FAIL"
  exit 1
fi
echo "X AFTER RESET PASS"
