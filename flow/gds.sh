#!/usr/bin/env bash
# stream the final DEF with the platform's KLayout technology and cell layouts
set -euo pipefail
build=$1
design=$2
macros=$3
platform=$FLOW_HOME/platforms/asap7

lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for flavor in R L SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef")
done
for macro in $macros; do
  lefs+=("$platform/lef/$macro.lef")
done

# the DEF reader resolves the technology's LEF paths from the DEF's folder
mkdir -p "$build/objects"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/objects/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

# the window buffer macros have no layout in the kit
export GDS_ALLOW_EMPTY='fakeregfile.*'
klayout -zz -rd design_name="$design" -rd in_def="$build/6_final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" -rd out_file="$build/6_final.gds" -rd tech_file="$build/objects/klayout.lyt" \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/logs/6_gds.log"

if grep -q "ERROR" "$build/logs/6_gds.log"; then
  echo "gds: the merge reported errors" >&2
  exit 1
fi
