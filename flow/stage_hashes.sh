#!/usr/bin/env bash
# Writes the DEF and netlist of every stage database of a build and lists their sha256, so that two builds of
# the same commit can be compared stage by stage.
set -euo pipefail
build=${1:?usage: stage_hashes.sh BUILD_DIR OUT_DIR}
out=${2:?usage: stage_hashes.sh BUILD_DIR OUT_DIR}
mkdir -p "$out"
table="$out/stage_hashes.tsv"
printf 'level\tstage\tfile\tsha256\n' > "$table"

levels=0
for level in olr_tile olr_top; do
    [[ -d $build/$level ]] || continue
    levels=$((levels + 1))
    found=0
    for stage in 2_floorplan 3_pdn 3_pins 4_global_place 4_place 5_cts 6_grt 6_route 6_eco 6_final; do
        database="$build/$level/$stage.odb"
        [[ -f $database ]] || continue
        found=1
        mkdir -p "$out/$level"
        cat > "$out/$level/$stage.tcl" <<TCL
read_db $database
write_def $out/$level/$stage.def
write_verilog $out/$level/$stage.v
TCL
        openroad -no_init -no_splash -exit "$out/$level/$stage.tcl" > "$out/$level/$stage.log" 2>&1 \
            || { echo "STAGES FAIL $database could not be read"; exit 1; }
        for kind in def v; do
            printf '%s\t%s\t%s\t%s\n' "$level" "$stage" "$stage.$kind" \
                "$(sha256sum "$out/$level/$stage.$kind" | cut -d' ' -f1)" >> "$table"
        done
    done
    synth="$build/$level/1_synth.v"
    [[ -f $synth ]] || { echo "STAGES FAIL $synth is missing"; exit 1; }
    [[ $found -eq 1 ]] || { echo "STAGES FAIL no stage database of $level in $build"; exit 1; }
    printf '%s\t%s\t%s\t%s\n' "$level" 1_synth 1_synth.v "$(sha256sum "$synth" | cut -d' ' -f1)" >> "$table"
done
[[ $levels -gt 0 ]] || { echo "STAGES FAIL no level folder in $build"; exit 1; }
echo "STAGES PASS $table"
