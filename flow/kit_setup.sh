#!/bin/bash
# Run-time ASAP7 platform for lovell_toe: cells, rules and the block's own memory set
set -euo pipefail

kit=${1:?usage: kit_setup.sh KIT_DIR}
platform=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7

# Only these memory masters exist in the kit. A netlist or layout that names any
# other shape then stops at the first read of the kit, because no view is found.
memories="fakeram_256x64 fakeregfile_128x64"

staging="$kit.partial"
rm -rf "$staging"
mkdir -p "$staging"/{lef,gds,lib/SS,lib/TT,lib/FF,mem,rules}

# Technology and standard cells
cp "$platform/lef/asap7_tech_1x_201209.lef" "$staging/lef/tech.lef"
for vt in L R SL; do
  cp "$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef" "$staging/lef/cells_${vt}.lef"
  cp "$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds" "$staging/gds/cells_${vt}.gds"
done

# Liberty by corner, unpacked
for corner in SS TT FF; do
  for vt in LVT RVT SLVT; do
    for group in AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                 OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120 \
                 SEQ_${vt}_${corner}_nldm_220123; do
      source_lib="$platform/lib/NLDM/asap7sc7p5t_${group}.lib"
      if [ -f "$source_lib.gz" ]; then
        gzip -dc "$source_lib.gz" > "$staging/lib/$corner/${group%%_nldm_*}.lib"
      else
        cp "$source_lib" "$staging/lib/$corner/${group%%_nldm_*}.lib"
      fi
    done
  done
done

# Memory set
for master in $memories; do
  cp "$platform/lef/$master.lef" "$platform/lib/NLDM/$master.lib" "$staging/mem/"
done
# The shipped register-file model has other ports than its LEF, so only the
# single-port model is taken; simulation uses the wrapper's own model.
cp "$platform/verilog/fakeram_256x64.v" "$staging/mem/"

# Extraction, tracks and layout rules
cp "$platform/setRC.tcl" "$platform/rcx_patterns.rules" "$platform/openRoad/make_tracks.tcl" "$staging/rules/"
cp "$platform/KLayout/asap7.lyt" "$platform/KLayout/asap7.lyp" "$platform/drc/asap7.lydrc" "$staging/rules/"

# Refuse a kit that holds anything beyond the memory set
found=$(cd "$staging/mem" && ls *.lef | sed 's/\.lef$//' | sort | tr '\n' ' ')
wanted=$(echo $memories | tr ' ' '\n' | sort | tr '\n' ' ')
if [ "$found" != "$wanted" ]; then
  echo "kit_setup: memory set is '$found', expected '$wanted'" >&2
  exit 1
fi

printf '%s\n' $memories > "$staging/mem/masters.txt"
rm -rf "$kit"
mv "$staging" "$kit"
echo "kit_setup: $kit holds $(ls "$kit"/lib/SS | wc -l) Liberty files per corner and memories: $memories"
