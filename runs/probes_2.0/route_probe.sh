# probe of top-diodes-route-probe-2: streams the top's route-stage database to GDS and runs make antenna-probe on it (paths are the scratch folder's)
#!/bin/bash
# streams the top's route-stage database to GDS and runs the stricter antenna probe on it
set -eo pipefail
cd /work/main
S=/var/cache/huia-bsa/work/s18
echo "read_db build/bsa_top/route.odb
write_def $S/top_route.def" > $S/write_def.tcl
openroad -no_init -exit $S/write_def.tcl > $S/write_def.log 2>&1
P=$FLOW_HOME/platforms/ihp-sg13g2; R=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
LEFS="$P/lef/sg13g2_tech.lef $P/lef/sg13g2_stdcell.lef $R/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $R/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $PWD/build/bsa_slice/views/bsa_slice.lef"
STREAMS="$P/gds/sg13g2_stdcell.gds $R/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $R/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds build/bsa_slice/final.gds"
klayout -zz -r flow/stream.py -rd design=bsa_top -rd source=$S/top_route.def -rd target=$S/top_route.gds -rd lefs="$LEFS" -rd streams="$STREAMS" > $S/stream_route.log 2>&1
mkdir -p $S/notes
make antenna-probe ANTENNA_GDS=$S/top_route.gds ANTENNA_TOP=bsa_top NOTES=$S/notes NOTES_THREADS=3
