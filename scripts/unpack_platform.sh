#!/bin/sh
# Run-time copies of the kit's Liberty views, unpacked for ABC and OpenSTA.
set -e
out=$1
source_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"
for corner in SS TT FF; do
  for vt in LVT RVT SLVT; do
    for group in AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                 OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120; do
      gzip -dc "$source_dir/asap7sc7p5t_$group.lib.gz" > "$out/asap7sc7p5t_$group.lib"
    done
    cp "$source_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib" "$out/"
  done
done
cp "$source_dir/fakeram_256x128.lib" "$source_dir/fakeram7_256x32.lib" "$out/"
