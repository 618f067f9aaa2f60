#!/bin/bash
# Placement trial

set -euo pipefail
if [ $# -ne 5 ]; then
  echo "usage: runs/r22/trial.sh NAME COMMIT SEED VARIANT OUT (SYNTH_FROM=BUILD reuses that build's netlist)"
  exit 2
fi
name=$1 commit=$2 seed=$3 variant=$4 out=$5
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=$out/$name

# Clone and point build/ at a folder of its own
rm -rf "$work"
mkdir -p "$work/build/iqit"
git clone -q "$repo" "$work/src"
git -C "$work/src" checkout -q "$commit"
ln -s "$work/build" "$work/src/build"
if [ -n "${SYNTH_FROM:-}" ]; then
  cp -a "$SYNTH_FROM/iqit/synth" "$SYNTH_FROM/iqit/stamps" "$work/build/iqit/"
fi

# Apply the variant
cd "$work/src"
case $variant in
  release) ;;
  ports-only) sed -i 's/^export MACRO_BACK_CHANNEL = 4.32/export MACRO_BACK_CHANNEL = 10.8/' flow/config.mk ;;
  density) sed -i 's/^export PLACE_DENSITY = 0.60/export PLACE_DENSITY = 0.70/' flow/config.mk ;;
  columns-south) git apply "$here/columns-south.patch" ;;
  regions-full-inclusive|regions-full-exclusive|regions-full-suggested|regions-sides|regions-strips)
    echo "source $here/pass_regions.tcl" >> flow/port_fences.tcl
    case $variant in
      regions-full-*) export PASS_REGIONS=full PASS_REGION_TYPE=$(echo "${variant#regions-full-}" | tr a-z A-Z) ;;
      *) export PASS_REGIONS=${variant#regions-} PASS_REGION_TYPE=EXCLUSIVE ;;
    esac ;;
  *) echo "trial: unknown variant $variant"; exit 1 ;;
esac
git diff --stat

# Build to global route; an overflow stops the stage after its figures are written
echo "trial: $name, $commit, seed $seed, $variant"
status=0
GLOBAL_PLACEMENT_ARGS="-random_seed $seed" make groute NUM_CORES=4 > "$work/build.log" 2>&1 || status=$?

# Print the figures
stage=$work/build/iqit
placed=$(awk '/^place_repair: repair/ { print $4 }' "$stage/place/repair.log")
hold=$(awk '/^fast/ { print $4 }' "$stage/place/summary.rpt")
overflow=$(awk '{ print $2 }' "$stage/groute/overflow.rpt" 2>/dev/null || echo "none, the stage stopped (build.log)")
wire=$(awk '/GRT-0018/ { value = $5 } END { print value }' "$work/build/iqit/orfs/logs/asap7/iqit/base/5_1_grt.log" 2>/dev/null || true)
routed=$(awk '/^slow/ { setup = $4 } /^fast/ { hold = $4 } END { if (setup != "") print setup " / " hold }' "$stage/groute/summary.rpt" 2>/dev/null || true)
spread=$(cd "$repo" && python3 scripts/unit_spread.py --def "$stage/place/iqit.def" \
  | awk '/^  u_pass1 / && !one { one = $4 "-" $6 } /^  u_pass2 / && !two { two = $4 "-" $6 } /^Signal nets/ { hpwl = $3 }
    END { print "pass 1 x " one ", pass 2 x " two ", HPWL " hpwl " mm" }')
echo "trial: $name placed setup ${placed:-none} ps, placed hold ${hold:-none} ps, $spread"
echo "trial: $name global route: wire ${wire:-none} um, overflow ${overflow}, setup / hold ${routed:-none} ps"
exit $status
