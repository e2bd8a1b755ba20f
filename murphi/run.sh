#!/bin/sh
set -eu

out=build/murphi
limit=300
threads=${MODEL_THREADS:-4}
failed=0
mkdir -p "$out"
rumur --version

# check NAME MODEL [CONSTANT=VALUE ...]
check() {
    name=$1
    model=$2
    shift 2
    cp "murphi/$model.m" "$out/$name.m"
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        sed -i "s/^\(  $constant: \)[^;]*;/\1$value;/" "$out/$name.m"
        if ! grep -q "^  $constant: $value;" "$out/$name.m"; then
            echo "FAIL $name: no constant $constant in murphi/$model.m"
            failed=1
            return
        fi
    done

    rumur --threads "$threads" --output "$out/$name.c" "$out/$name.m"
    cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

    start=$(date +%s)
    status=0
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
    seconds=$(($(date +%s) - start))
    explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -n 1 || true)

    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: out of time after $limit s"
        failed=1
    elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
        echo "FAIL $name: exit $status, see $out/$name.log"
        failed=1
    else
        echo "PASS $name: $explored in $seconds s"
    fi
}

# MAP FILING AND READER
check map_protocol map_protocol
check map_protocol_liveness map_protocol \
    SKIP_COMMAND=false SLICE_LOSS=false PROGRESS_CHECK=true MACROBLOCKS=4
check map_protocol_a1 map_protocol \
    REVISION_A1=true ENGINES=3 OFFER_MASKS=8 AHEAD=2 BANKS=1 ROWS=3 SKIP_COMMAND=false SLICE_LOSS=false

# AXI READS AND SLOTS
check axi_slots axi_slots
check axi_slots_three axi_slots SLOTS=3 BURSTS=3 BEATS=2

exit "$failed"
