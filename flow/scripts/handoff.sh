#!/usr/bin/env bash
# Hand-off views of both levels

set -u
cd "$(dirname "$0")/../.."

handoff=${HANDOFF:-build/handoff}
python=${PYTHON_EXE:-python3}
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
faults=0

fault() {
    echo "handoff: ERROR $*"
    faults=$((faults + 1))
}

# Copy one file, which must exist and hold something
deliver() {
    local source=$1 target=$2
    if [ ! -s "$source" ]; then
        fault "missing or empty: $source"
        return
    fi
    if ! cp "$source" "$target" || [ ! -s "$target" ]; then
        fault "not written: $target"
        return
    fi
    printf 'handoff: %11d  %s\n' "$(stat -c %s "$target")" "$target"
}

# Collect one level
# The Liberty views come from the hand-off sessions, which read sign-off's
# SPEF of each corner. The abstract and the mode constraints come from the
# layout's own views.
collect() {
    local level=$1 final=$2 views=$3 liberty=$4 signoff=$5
    local out=$handoff/$level
    echo "== $level: layout from $final, abstract and constraints from $views, Liberty from $liberty, parasitics from $signoff"
    rm -rf "$out"
    mkdir -p "$out"

    deliver "$final/$level.gds" "$out/$level.gds"
    # Deliver the netlist that sign-off exported with the parasitics, whose net names they use
    deliver "$signoff/layout/final.v" "$out/$level.v"
    deliver "$views/$level.lef" "$out/$level.lef"
    for corner in slow typ fast; do
        deliver "$liberty/${level}_$corner.lib" "$out/${level}_$corner.lib"
    done
    for corner in $corners; do
        deliver "$signoff/parasitics/$corner.spef" "$out/${level}_$corner.spef"
    done
    for mode in func shift; do
        deliver "$views/${level}_$mode.sdc" "$out/${level}_$mode.sdc"
    done

    # Check each Liberty view against its corner
    for corner in $corners; do
        local short=${corner%%_*}
        local volts=${corner#*_}
        volts=${volts%%V_*}
        volts=${volts/p/.}
        local lib=$out/${level}_$short.lib
        [ -s "$lib" ] || continue
        if ! grep -q "^library (${level}_$short)" "$lib"; then
            fault "$lib is not the library ${level}_$short"
        elif ! grep -Eq "^\s*nom_voltage : ${volts}0*;" "$lib"; then
            fault "$lib is not at $volts V: $(grep -m1 nom_voltage "$lib")"
        else
            echo "handoff: $lib: ${level}_$short, $(grep -m1 -o 'nom_voltage : [0-9.]*' "$lib"), $(grep -m1 -o 'nom_temperature : [-0-9.]*' "$lib")"
        fi
    done

    # Check each SPEF's design and capacitance unit
    for corner in $corners; do
        local spef=$out/${level}_$corner.spef
        [ -s "$spef" ] || continue
        if ! head -5 "$spef" | grep -q "^\*DESIGN \"$level\""; then
            fault "$spef is not of $level"
        else
            echo "handoff: $spef: $(grep -m1 '^\*C_UNIT' "$spef")"
        fi
    done

    # Check that each SDC stands alone
    for mode in func shift; do
        local sdc=$out/${level}_$mode.sdc
        [ -s "$sdc" ] || continue
        local outside
        outside=$(grep -nE '^\s*(source|read_sdc|include)\b|at_mean_arrival|/opt/|\$::?env' "$sdc" | head -3)
        if [ -n "$outside" ]; then
            fault "$sdc reads from outside: $outside"
        elif ! grep -q "^create_clock .*-name clk " "$sdc"; then
            fault "$sdc has no clock clk"
        else
            echo "handoff: $sdc: $(grep -c . "$sdc") lines, $(grep -m1 -o 'create_clock -name clk -period [0-9.]*' "$sdc")"
        fi
    done

    # Check the abstract's supply pins and obstructions
    local lef=$out/$level.lef
    if [ -s "$lef" ]; then
        local summary
        summary=$(awk -v macro="$level" '
            $1 == "MACRO" { inside = ($2 == macro); found = found || inside }
            inside && $1 == "SIZE" { size = $2 " x " $4 " um" }
            inside && $1 == "PIN" { pin = $2; pins++ }
            inside && $1 == "USE" && ($2 == "POWER;" || $2 == "POWER" || $2 == "GROUND;" || $2 == "GROUND") { supply[pin] = 1 }
            inside && $1 == "LAYER" && pin != "" && (pin in supply) && !((pin, $2) in seen) { seen[pin, $2] = 1; layers[pin] = layers[pin] " " $2 }
            inside && $1 == "END" && $2 == pin { pin = "" }
            inside && $1 == "OBS" { obs = 1 }
            END {
                if (!found) { print "ERROR no macro"; exit }
                line = "size " size ", " pins " pins"
                for (name in supply) { count++; line = line ", " name " on" layers[name] }
                if (count < 2) line = line ", ERROR fewer than two supply pins"
                if (!obs) line = line ", ERROR no OBS"
                print line
            }' "$lef")
        case $summary in
            *ERROR*) fault "$lef: $summary" ;;
            *) echo "handoff: $lef: $summary" ;;
        esac
    fi
}

collect mgm_tile "${TILE_FINAL:-build/mgm_tile/final}" "${TILE_VIEWS:-build/mgm_tile/views}" \
    "${TILE_LIBERTY:-build/mgm_tile/handoff_views}" "${TILE_SIGNOFF:-build/mgm_tile/extracted}"
collect hussar_mgm "${TOP_FINAL:-build/hussar_mgm/final}" "${TOP_VIEWS:-build/hussar_mgm/views}" \
    "${TOP_LIBERTY:-build/hussar_mgm/handoff_views}" "${TOP_SIGNOFF:-build/hussar_mgm/extracted}"

# Check the GDS of both levels
# The top must hold the four tiles, drawn as the tile's own GDS, and the 14 SRAMs.
echo "== GDS"
if [ -s "$handoff/mgm_tile/mgm_tile.gds" ] && [ -s "$handoff/hussar_mgm/hussar_mgm.gds" ]; then
    "$python" flow/scripts/handoff_gds.py --gds "$handoff/mgm_tile/mgm_tile.gds" --cell mgm_tile \
        --lef "$handoff/mgm_tile/mgm_tile.lef" || fault "tile GDS check"
    "$python" flow/scripts/handoff_gds.py --gds "$handoff/hussar_mgm/hussar_mgm.gds" --cell hussar_mgm \
        --lef "$handoff/hussar_mgm/hussar_mgm.lef" --block "$handoff/mgm_tile/mgm_tile.gds:mgm_tile" \
        --instances 4 --macros 'RM_IHPSG13_1P_.*:14' || fault "top GDS check"
else
    fault "GDS check skipped, a GDS is missing"
fi

echo
ls -l "$handoff"/*/
if [ $faults -gt 0 ]; then
    echo "handoff: FAIL, $faults faults"
    exit 1
fi
echo "handoff: ok, $(ls "$handoff"/*/* | wc -l) files in $handoff"
