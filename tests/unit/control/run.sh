#!/bin/sh
# Control unit testbench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/control/unit}
mkdir -p "$work"

echo "building the control unit bench in $work"
verilator --binary --timing --timescale 1ns/1ps -j 2 \
  --x-assign unique --x-initial unique \
  --top-module tb_control -Mdir "$work/obj" -o tb_control \
  "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
  "$root/tb/models/fakeram_256x64.sv" \
  "$root/rtl/tpa_pkg.sv" \
  "$root/rtl/tpa_clock_gate.sv" \
  "$root/rtl/tpa_buffer_ram.sv" \
  "$root/rtl/tpa_capture.sv" \
  "$root/rtl/tpa_buffer.sv" \
  "$root/rtl/tpa_coef_port.sv" \
  "$root/tests/unit/control/tb_control.sv" > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  echo "FAIL control unit bench: build"
  exit 1
}

echo "running"
"$work/obj/tb_control" +verilator+rand+reset+2 "$@"
