#!/usr/bin/env bash
# FILL TIMING BOUND
# Runs scripts/fill_timing.tcl four times: setup at the slow corner and hold at the fast corner, each with the
# level's wires alone and with every fill square grounded. Writes the comparison to $FILL_REPORT and exits 0
# when the worst slack with grounded fill stays at or above zero for both, 1 when it does not, and 2 when a
# session can't run or a figure is missing. With FILL_GDS set, the metal squares of the top's chip fill are read
# from that filled GDS by $FILL_GDS_RUN and grounded too.
set -uo pipefail

for name in FILL_LEFS FILL_DEF FILL_RULES FILL_SDC FILL_LIBS_SLOW FILL_LIBS_FAST FILL_CAP_SLOW FILL_CAP_FAST FILL_DIR \
        FILL_REPORT FILL_RUN; do
    if [ -z "${!name:-}" ]; then
        echo "fill_timing: cannot run: $name is not set" >&2
        exit 2
    fi
done
mkdir -p "$FILL_DIR"
level=${FILL_LEVEL:-partition}
groups=${FILL_GROUPS:-clk_core}

# CHIP FILL SQUARES
squares=
if [ -n "${FILL_GDS:-}" ]; then
    if [ -z "${FILL_GDS_RUN:-}" ]; then
        echo "fill_timing: cannot run: FILL_GDS_RUN is not set" >&2
        exit 2
    fi
    squares=$FILL_DIR/chip_fill_squares.txt
    if ! $FILL_GDS_RUN --output "$squares" "$FILL_GDS" > "$FILL_DIR/chip_fill_squares.log" 2>&1; then
        echo "fill_timing: cannot run: the chip fill of $FILL_GDS can't be read" >&2
        cat "$FILL_DIR/chip_fill_squares.log" >&2
        exit 2
    fi
fi

# $1 label, $2 corner libraries, $3 capacitance factor, $4 check, $5 grounded
session() {
    FILL_LABEL=$1 FILL_LIBS=$2 FILL_CAP_FACTOR=$3 FILL_CHECK=$4 FILL_GROUNDED=$5 FILL_SPEF="$FILL_DIR/$1.spef" \
        FILL_SQUARES=$squares $FILL_RUN > "$FILL_DIR/$1.log" 2>&1 &
}
session slow_wires "$FILL_LIBS_SLOW" "$FILL_CAP_SLOW" max 0
session slow_grounded "$FILL_LIBS_SLOW" "$FILL_CAP_SLOW" max 1
session fast_wires "$FILL_LIBS_FAST" "$FILL_CAP_FAST" min 0
session fast_grounded "$FILL_LIBS_FAST" "$FILL_CAP_FAST" min 1
status=0
for job in $(jobs -p); do
    wait "$job" || status=2
done

# $1 label: slack, then the total net capacitance
figures() {
    local line
    line=$(grep "^FILL $1 \(max\|min\) slack" "$FILL_DIR/$1.log")
    if [ -z "$line" ]; then
        echo "fill_timing: cannot run: no slack in $FILL_DIR/$1.log" >&2
        grep '^FILL' "$FILL_DIR/$1.log" >&2
        exit 2
    fi
    echo "$line" | awk '{print $5, $9}'
}
if [ $status -ne 0 ]; then
    echo "fill_timing: cannot run: a session failed" >&2
    grep -h '^FILL' "$FILL_DIR"/*.log >&2
    exit 2
fi
read -r setup_wires cap_slow_wires < <(figures slow_wires) || exit 2
read -r setup_grounded cap_slow_grounded < <(figures slow_grounded) || exit 2
read -r hold_wires cap_fast_wires < <(figures fast_wires) || exit 2
read -r hold_grounded cap_fast_grounded < <(figures fast_grounded) || exit 2
if [ -z "$setup_wires" ] || [ -z "$setup_grounded" ] || [ -z "$hold_wires" ] || [ -z "$hold_grounded" ]; then
    echo "fill_timing: cannot run: a figure is missing" >&2
    exit 2
fi

# $1 label, $2 clock: the worst ten endpoints of the clock's group
endpoints() {
    awk -v group="$2" '/ group / {on = ($NF == group)} on && /\((MET|VIOLATED)\)$/ {print $1, $(NF - 1)}' \
        "$FILL_DIR/$1.log"
}

{
    echo "$level fill timing bound: functional mode, own extraction of $FILL_DEF"
    if [ -n "$squares" ]; then
        echo "grounded fill: $(grep -h '^FILL slow_grounded grounded squares' "$FILL_DIR/slow_grounded.log" | awk '{print $5}')" \
            "database squares of the DEF and the chip fill's metal squares of $FILL_GDS:" \
            "$(grep -h '^FILL slow_grounded grounded chip squares' "$FILL_DIR/slow_grounded.log" | awk '{printf "%s%s %s", sep, $6, $7; sep = ", "}')"
    fi
    echo "check  corner  slack wires  slack grounded fill  change  net capacitance wires / grounded (SPEF unit)"
    awk -v a="$setup_wires" -v b="$setup_grounded" -v c="$cap_slow_wires" -v d="$cap_slow_grounded" \
        'BEGIN {printf "setup  slow    %11.4f  %19.4f  %+.4f  %.1f / %.1f\n", a, b, b - a, c, d}'
    awk -v a="$hold_wires" -v b="$hold_grounded" -v c="$cap_fast_wires" -v d="$cap_fast_grounded" \
        'BEGIN {printf "hold   fast    %11.4f  %19.4f  %+.4f  %.1f / %.1f\n", a, b, b - a, c, d}'
    for group in $groups; do
        for label in slow_wires slow_grounded fast_wires fast_grounded; do
            echo "worst $group endpoints, $label:"
            endpoints "$label" "$group" | sed 's/^/  /'
        done
    done
    if [ -n "$squares" ]; then
        printf '%-13s %7s  %18s  %16s\n' session seconds 'extraction seconds' 'peak memory (MB)'
        for label in slow_wires slow_grounded fast_wires fast_grounded; do
            grep -h "^FILL $label resources " "$FILL_DIR/$label.log" \
                | awk '{printf "%-13s %7d  %18d  %16d\n", $2, $5, $7, $9}'
        done
    fi
} > "$FILL_REPORT"

verdict=$(awk -v s="$setup_grounded" -v h="$hold_grounded" 'BEGIN {print (s >= 0 && h >= 0) ? "PASS" : "FAIL"}')
echo "fill timing $verdict: worst slack with grounded fill $setup_grounded ns setup, $hold_grounded ns hold" >> "$FILL_REPORT"
cat "$FILL_REPORT"
[ "$verdict" = PASS ]
