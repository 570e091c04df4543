#!/usr/bin/env bash
# Mutant proofs on eqcheck
set -u -o pipefail
cd "$(dirname "$0")/../.."

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
threads=${TOOL_THREADS:-2}
design=${DESIGN_JSON:-design.json}
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs=()
for master in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    sram_libs+=("$kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib")
done
clk_rst_files="sync_ff.sv clock_gate.sv clock_mux.sv reset_mux.sv clk_rst.sv"

# Pick the files of a unit from a list
unit_files() {
    local unit=$1 list=$2
    if [ "$unit" = bwp_chip ]; then
        cat "$list"
    else
        for name in $clk_rst_files; do grep "/$name\$" "$list"; done
    fi
}

# Write the reference of the original RTL
write_reference() {
    local unit=$1 dir=$2
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
        > "$dir/original.txt"
    local libs=(--lib "$cell_lib") extra=()
    if [ "$unit" = bwp_chip ]; then
        for lib in "${sram_libs[@]}"; do libs+=(--lib "$lib"); done
        extra=(tools/eqcheck/pads.v)
    fi
    gatesyn ref --top "$unit" --names slang "${libs[@]}" --threads "$threads" -o "$dir/in/ref.v" \
        --findings "$dir/in/ref.found" $(unit_files "$unit" "$dir/original.txt") "${extra[@]}" \
        > "$dir/ref.log" 2>&1 || { tail -20 "$dir/ref.log"; return 1; }
}

# Synthesize a mutant of bwp_chip or clk_rst, and write the reference beside it
netlist() {
    local mutant=$1 unit=$2 dir=$3
    rm -rf "$dir"
    mkdir -p "$dir/in"
    python3 formal/mutate.py "$mutant" --out "$dir/rtl" --design "$design" || return 1
    echo "equivalence: synthesis of $mutant as $unit, log in $dir/synth.log"
    local start=$SECONDS

    # Synthesize the mutated unit; the checker reads the chip's pads as wires
    if [ "$unit" = bwp_chip ]; then
        SYNTH_THREADS=$threads gatesyn tools/synth.tcl "$dir/synth" constraints/func.sdc \
            $(unit_files "$unit" "$dir/rtl/files.txt") > "$dir/synth.log" 2>&1 \
            || { tail -20 "$dir/synth.log"; return 1; }
        awk '/^[ \t]*(bondpad_70x70|sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)) /{skip=1} !skip{print} skip&&/\);/{skip=0}' \
            "$dir/synth/bwp_chip.v" > "$dir/in/net.v"
        cp tools/eqcheck/pads.v "$dir/in/pads.v"
        cp -r "$dir/synth/hints" "$dir/in/hints"
    else
        gatesyn --top "$unit" --lib "$cell_lib" --threads "$threads" --same-polarity -o "$dir/in/net.v" \
            $(unit_files "$unit" "$dir/rtl/files.txt") > "$dir/synth.log" 2>&1 \
            || { tail -20 "$dir/synth.log"; return 1; }
    fi

    # Take the netlist only where synthesis proved it against the mutated RTL
    grep -q 'PROOF-001\] self-check: proved' "$dir/synth.log" \
        || { echo "equivalence: FAIL, synthesis of $mutant did not prove its netlist"; return 1; }

    write_reference "$unit" "$dir" || return 1
    echo "equivalence: $mutant netlist and reference took $((SECONDS - start)) s"
}

# Compare a mutant's netlist with the reference under constants, such as
# "{test_mode: 0, scan_en: 0}" or "{}", and write the result
check() {
    local job=$1 mutant=$2 unit=$3 netlists=$4 dir=$5 constants=$6 expect=$7
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r "$netlists/in" "$dir/in"

    # Fill in the job file
    local liberty="'$cell_lib'" template=tools/eqcheck/mutant_unit.yaml
    if [ "$unit" = bwp_chip ]; then
        for lib in "${sram_libs[@]}"; do liberty="$liberty, '$lib'"; done
        template=tools/eqcheck/mutant_chip.yaml
    fi
    sed -e "s|@LIBERTY@|$liberty|" -e "s|@TOP@|$unit|" -e "s|@CONSTANTS@|$constants|" \
        -e "s|@THREADS@|$threads|" "$template" > "$dir/job.yaml"

    # Run the checker in the real folder, as it refuses a path through a link
    echo "equivalence: $job, $mutant against the RTL of $unit, constants $constants, log in $dir/run.log"
    local start=$SECONDS
    (cd "$(realpath "$dir")" && eqcheck --config job.yaml > run.log 2>&1)
    local status=$?
    local seconds=$((SECONDS - start))

    # Only exit codes 0 and 1 decide
    local result depth
    case $status in
        0) result=equal; depth="certificate checked, mode replace" ;;
        1) result=differ; depth="difference with trace" ;;
        *) result=undecided; depth="exit $status" ;;
    esac
    grep -E 'Verdict|Found difference|diagnosis' "$dir/run.log" | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //' \
        > "$dir/trace.txt"
    if [ "$result" = differ ]; then
        local ports point
        ports=$(sed -nE 's/^\s*(input|output)\s+(\[[^]]*\]\s*)?(\w+);/\3/p' "$dir/in/ref.v" | paste -sd,)
        point=$(sed -nE 's/.*Found difference for PO: (\S+).*/\1/p' "$dir/run.log" | head -1)
        python3 tools/eqcheck/vcd_table.py "$dir/difference.vcd" --ports "$ports" --point "$point" >> "$dir/trace.txt" \
            || { result=undecided; depth="unreadable difference"; }
    fi

    local text
    case $constants in
        "{}") text=none ;;
        *) text=$(echo "$constants" | tr -d '{}' | sed 's/: / = /g') ;;
    esac
    printf 'job=%s\nmutant=%s\nunit=%s\nconstraints=%s\ntool=eqcheck\nexpect=%s\nresult=%s\ndepth=%s\nseconds=%s\n' \
        "$job" "$mutant" "$([ "$unit" = bwp_chip ] && echo bwp_chip || echo u_core.u_clk_rst)" "$text" \
        "$expect" "$result" "$depth" "$seconds" > "$dir/result.txt"
    echo "equivalence: $job $result, $depth, $seconds s"
    if [ "$result" = differ ]; then cat "$dir/trace.txt"; fi
    [ "$result" = "$expect" ]
}

"$@"
