#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
build=${1:-build/xcheck}
rtl=${2:-rtl}
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$build"

# The kit's fakeram_256x128 model has an edge-sensitive path that Icarus cannot parse,
# so it is read in place through a filter that drops that one specify line.
if ! iverilog -g2012 -gspecify -I "$rtl" -o "$build/xcheck.vvp" -s bm3d_ht_xcheck \
    tests/xcheck/bm3d_ht_xcheck.sv "$rtl"/*.sv tb/models/fakeram7_64x256.sv \
    <(grep -v 'posedge clk \*> rd_out' "$kit/fakeram_256x128.v") \
    "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/compile.log" 2>&1; then
  grep -v 'Timing checks are not supported\|ifnone' "$build/compile.log" | head -20
  echo "XCHECK FAIL compile"
  exit 1
fi
vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1
grep -v '^VCD\|\$finish' "$build/xcheck.log" | tail -8
tail -2 "$build/xcheck.log" | grep -q '^XCHECK PASS' || grep -q '^XCHECK PASS' "$build/xcheck.log" || exit 1
grep -q '^XCHECK FAIL' "$build/xcheck.log" && exit 1
exit 0
