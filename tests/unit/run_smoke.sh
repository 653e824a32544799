#!/bin/sh
# Top-level smoke bench at every supported class count. Run from the
# repository root.
build=${BUILD_DIR:-build}/unit
mkdir -p $build

status=0
for classes in 3 4 5; do
  dir=$build/cid_matcher_smoke_$classes
  if ! verilator --binary --timing -Wno-fatal -j 4 -GCLASSES=$classes --top-module cid_matcher_smoke_tb \
      -Mdir $dir rtl/cidm_pkg.sv tests/unit/ICGx1_ASAP7_75t_R.sv rtl/cidm_clock_gate.sv rtl/cidm_sync.sv \
      rtl/cidm_reset_sync.sv rtl/cidm_ahb.sv rtl/cidm_csr.sv rtl/cidm_control.sv rtl/cidm_crc_frame.sv \
      rtl/cidm_hash.sv rtl/cidm_store.sv rtl/cidm_learn.sv rtl/cidm_input.sv rtl/cidm_router.sv \
      rtl/cidm_sram.sv sim/fakeram_256x128.v rtl/cidm_bank.sv rtl/cidm_resolver.sv rtl/cidm_clear.sv \
      rtl/cid_matcher.sv tests/unit/cid_matcher_smoke_tb.sv > $dir.log 2>&1; then
    tail -20 $dir.log
    echo "FAIL cid_matcher_smoke CLASSES=$classes (build)"
    status=1
    continue
  fi
  $dir/Vcid_matcher_smoke_tb > $dir.run 2>&1
  if tail -n 5 $dir.run | grep -q "^BENCH PASS"; then
    echo "pass cid_matcher_smoke CLASSES=$classes"
  else
    grep "BENCH FAIL" $dir.run | head -5
    echo "FAIL cid_matcher_smoke CLASSES=$classes"
    status=1
  fi
done
exit $status
