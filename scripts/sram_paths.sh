#!/bin/bash
# usage: sram_paths.sh BUILD_ROOT CONSTRAINTS_ROOT OUT_DIR
set -o pipefail
build=$1 root=$2 out=$3
mkdir -p $out
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} THREADS=${THREADS:-4}
status=0
while read -r name sdc macro; do
    def=$build/build/$name/6_final.def
    log=$out/$name.log
    if [ ! -f $def ]; then echo "FAIL $name: $def missing"; status=1; continue; fi
    pin=
    [ $name = cid_matcher ] && pin='u_bank\[0\].u_controller.u_sram.u_macro/ce_in'
    if SRAM_DEF=$def SRAM_SPEF=$out/$name.spef SRAM_SDC=$root/$sdc SRAM_MACRO=$macro SRAM_PIN="$pin" \
        openroad -no_init -no_splash -exit scripts/sram_paths.tcl > $log 2>&1 &&
        [ $(grep -c '^FIGURE' $log) -eq 4 ]; then
        echo "$name $(grep '^FIGURE' $log | awk '{printf "%s %s  ", $2, $3}')"
    else
        tail -n 3 $log; echo "FAIL $name: see $log"; status=1
    fi
done <<'LIST'
cid_matcher constraints/func.sdc fakeram_256x128
cid_matcher_b0 eco/func.sdc fakeram_256x128
cid_matcher_1200 constraints/cid_matcher_1200/func.sdc fakeram_256x128
cid_matcher_1200_a1 constraints/cid_matcher_1200/func.sdc fakeram_256x128
cid_matcher_1200_b0 constraints/cid_matcher_1200/func.sdc fakeram_256x128
cid_matcher_8k constraints/cid_matcher_8k/func.sdc fakeram7_256x256
LIST
exit $status
