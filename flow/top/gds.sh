#!/usr/bin/env bash
# stream the top's final DEF with the platform's KLayout technology and cell
# layouts, and merge the routed partition's GDS in place of its abstract
set -euo pipefail
build=$1
partition_lef=$2
partition_gds=$3
platform=$FLOW_HOME/platforms/asap7

if [ ! -s "$partition_gds" ]; then
  echo "gds: no partition layout at $partition_gds" >&2
  exit 1
fi

lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for flavor in R L SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef")
done
lefs+=("$platform/lef/fakeregfile_128x64.lef" "$partition_lef")

# the DEF reader resolves the technology's LEF paths from the DEF's folder
mkdir -p "$build/objects"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/objects/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

# The kit has no layout for the queue memories, nor for the partition's
# window buffer memories, so those cells stay empty.
export GDS_ALLOW_EMPTY='fakeregfile.*'
klayout -zz -rd design_name=fingerprint_checker -rd in_def="$build/6_final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $partition_gds" \
  -rd seal_file="" -rd out_file="$build/6_final.gds" -rd tech_file="$build/objects/klayout.lyt" \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/logs/6_gds.log"

if grep -q "ERROR" "$build/logs/6_gds.log"; then
  echo "gds: the merge reported errors" >&2
  exit 1
fi
