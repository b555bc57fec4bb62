#!/bin/sh
# ------------------------------------------------------------------
# depth_check.sh : bench runs at look-ahead depths 2 and 6
# ------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

SIM=${SIM:-verilator}
out=${DEPTH_BUILD:-build/bench/depth}

# Store streams, then the runs of the faults found at the pins in one list
RUNS=${RUNS:-"two_stream credit_pulse,reset_edges,full_request_block,full_forward,forward_wait,reset_pulse"}

rtl=$(ls rtl/*.sv | grep -v '^rtl/mbm_pkg.sv$')
bench="tb/fakeram_256x64_model.sv tb/icg_model.sv tb/cell_models.sv model/mbm_ref_pkg.sv tb/mbm_bench_pkg.sv
       tb/mbm_link_partner.sv tb/mbm_engine_model.sv tb/mbm_axi_memory.sv tb/mbm_apb_master.sv tb/mbm_tb.sv"

status=0
for depth in 2 6; do
  dir=$out/depth$depth
  mkdir -p "$dir"

  # Package copy with the depth changed; a pattern that no longer matches fails here
  sed "s/\(LOOKAHEAD_DEPTH *= *\)[0-9][0-9]*;/\1$depth;/" rtl/mbm_pkg.sv > "$dir/mbm_pkg.sv"
  if ! grep -q "LOOKAHEAD_DEPTH *= *$depth;" "$dir/mbm_pkg.sv"; then
    echo "FAIL depth $depth: LOOKAHEAD_DEPTH not found in rtl/mbm_pkg.sv"
    exit 1
  fi

  $SIM --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module mbm_tb -Mdir "$dir/obj" "$dir/mbm_pkg.sv" $rtl $bench > "$dir/build.log" 2>&1 \
    || { echo "FAIL depth $depth: build, see $dir/build.log"; status=1; continue; }

  for run in $RUNS; do
    log=$dir/$(echo "$run" | cut -d, -f1).log
    "$dir/obj/Vmbm_tb" +test="$run" +period_ns=1.111 > "$log" 2>&1 || true
    grep "two-stream dispatch\|longest wait" "$log" || true
    if grep -q "BENCH FAIL" "$log" || ! grep -qx "BENCH PASS" "$log"; then
      grep "BENCH FAIL" "$log" | head -5
      echo "FAIL depth $depth $run: see $log"
      status=1
    else
      echo "PASS depth $depth $run"
    fi
  done
done
exit $status
