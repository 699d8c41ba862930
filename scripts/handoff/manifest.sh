#!/usr/bin/env bash
set -euo pipefail
text=${HANDOFF_TEXT:?}
build=${HANDOFF_BUILD:?}
manifest=$text/manifest.txt

# VIEWS THAT MUST EXIST
binary=()
committed=()
for level in fdt_dec fdt_top; do
    binary+=("$build/$level/$level.gds" "$build/$level/$level.v" "$build/$level/${level}_physical.v")
    for corner in SS TT FF; do
        binary+=("$build/$level/${level}_$corner.spef")
        committed+=("$text/$level/${level}_$corner.lib")
    done
    committed+=("$text/$level/$level.lef" "$text/$level/${level}_func.sdc" "$text/$level/${level}_shift.sdc"
                "$text/$level/${level}_pins.rst")
    for corner in SS FF; do
        committed+=("$text/$level/${level}_insertion_$corner.rst" "$text/$level/${level}_clock_tree_$corner.rpt")
    done
done
committed+=("$text/dividers.txt" "$text/dividers.png" "${HANDOFF_CROSSING_DOC:?}")
missing=0
for file in "${binary[@]}" "${committed[@]}"; do
    if [ ! -s "$file" ]; then
        echo "FAIL: missing hand-off view $file"
        missing=$((missing + 1))
    fi
done
[ "$missing" -eq 0 ] || exit 1

# MANIFEST
commit=$(git rev-parse HEAD)
changes=$(git status --porcelain -- constraints scripts tb rtl designs | wc -l)
state=""
[ "$changes" -eq 0 ] || state=" with uncommitted changes in $changes files of constraints, scripts, tb, rtl or designs"
{
    echo "Hand-off of Leven-FDT"
    echo
    echo "commit        $commit$state"
    echo "fdt_dec       run ${HANDOFF_DEC_RUN:?}, database $(realpath -s --relative-to=. "${HANDOFF_DEC_DB:?}")"
    echo "fdt_top       run ${HANDOFF_TOP_RUN:?}, database $(realpath -s --relative-to=. "${HANDOFF_TOP_DB:?}")"
    echo
    echo "The three SPEF files of a level are one extraction: the kit has one set of extraction rules."
    echo "The SDC files are each level's constraints as the timer holds them at SS, with the registers"
    echo "that the port budgets count from. The Liberty views have no arcs for ports on divided clocks."
    echo
    echo "Databases (sha256, bytes, path)"
    for db in "$HANDOFF_DEC_DB" "$HANDOFF_TOP_DB"; do
        echo "$(sha256sum "$db" | cut -d' ' -f1)  $(stat -c %s "$db")  $(realpath -s --relative-to=. "$db")"
    done
    echo
    echo "Views in $(realpath -s --relative-to=. "$build"), not committed (sha256, bytes, file)"
    for file in "${binary[@]}"; do
        echo "$(sha256sum "$file" | cut -d' ' -f1)  $(stat -c %s "$file")  ${file#"$build"/}"
    done
    echo
    echo "Views and reports committed with this manifest (sha256, bytes, file)"
    for file in "${committed[@]}"; do
        echo "$(sha256sum "$file" | cut -d' ' -f1)  $(stat -c %s "$file")  $(realpath -s --relative-to=. "$file")"
    done
} > "$manifest"
echo "HANDOFF MANIFEST WRITTEN: ${#binary[@]} views in $build, ${#committed[@]} in $text, $manifest"
