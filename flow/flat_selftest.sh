#!/usr/bin/env bash
# Every case gives one check of flat timing a bad input and must fail with its own message;
# the two clean cases must pass. The bad netlists and parasitics are made here from the
# inputs that make flat-timing would read.
set -u

dir=${FLAT_DIR:-build/flat}/selftest
rm -rf "$dir"
mkdir -p "$dir"
failed=0
cases=0

expect() {
    local name=$1 status=$2 text=$3
    shift 3
    cases=$((cases + 1))
    "$@" > "$dir/$name.log" 2>&1
    local actual=$?
    if { [ "$status" -eq 0 ] && [ $actual -eq 0 ]; } || { [ "$status" -ne 0 ] && [ $actual -ne 0 ]; }; then
        if grep -qF -- "$text" "$dir/$name.log"; then
            echo "pass  $name (exit $actual)"
            return
        fi
    fi
    echo "FAIL  $name (exit $actual, expected $status and: $text)"
    tail -5 "$dir/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
}

session() {
    local name=$1
    shift
    make --no-print-directory flat-session FLAT_SESSION_MODE=func FLAT_SESSION_CORNER=SS \
        FLAT_SESSION_OUT="$dir/$name" "$@"
}

top_netlist=${FLAT_TOP_NETLIST:-build/signoff/sdu_top/layout/final.v}
slice_spef=${FLAT_SLICE_SPEF_DIR:-build/signoff/sdu_slice/parasitics}/SS.spef
tracker_netlist=${FLAT_TRACKER_NETLIST:-build/signoff/sdu_tracker/layout/final.v}
tracker_spef=${FLAT_TRACKER_SPEF_DIR:-build/signoff/sdu_tracker/parasitics}/SS.spef
for input in "$top_netlist" "$slice_spef" "$tracker_netlist" "$tracker_spef"; do
    if [ ! -s "$input" ]; then
        echo "FAIL  no $input to make the bad inputs from"
        exit 1
    fi
done

# missing inputs
expect missing-netlist 1 "FLAT-ERROR: missing input $PWD/$dir/absent/final.v" \
    session missing-netlist FLAT_SLICE_NETLIST="$dir/absent/final.v"
expect missing-spef 1 "FLAT-ERROR: missing input $PWD/$dir/absent/SS.spef" \
    session missing-spef FLAT_TRACKER_SPEF_DIR="$dir/absent"

# the top without u_slice3
awk '/^ *sdu_slice u_slice3 \(/ { skip = 1 } !skip { print } skip && /\);$/ { skip = 0 }' \
    "$top_netlist" > "$dir/no_slice3.v"
expect instance-missing 1 "FLAT-ERROR: instance u_slice3 is not in the top" \
    session instance-missing FLAT_TOP_NETLIST="$dir/no_slice3.v"

# a tracker netlist that defines another module, so u_tracker stays a black box
sed 's/^module sdu_tracker /module sdu_tracker_renamed /' "$tracker_netlist" > "$dir/tracker_renamed.v"
expect unlinked 1 "FLAT-ERROR: u_tracker has no netlist of sdu_tracker linked" \
    session unlinked FLAT_TRACKER_NETLIST="$dir/tracker_renamed.v"

# a SPEF path that matches no instance
expect spef-path 1 "FLAT-ERROR: instance u_slice_3 is not in the top" \
    session spef-path FLAT_SLICES="u_slice0 u_slice1 u_slice2 u_slice_3"

# the tracker's SPEF given as the slice's
mkdir -p "$dir/swapped"
ln -sf "$PWD/$tracker_spef" "$dir/swapped/SS.spef"
expect spef-design 1 "is not a SPEF of sdu_slice" \
    session spef-design FLAT_SLICE_SPEF_DIR="$dir/swapped"

# every 400th net of the slice left out of its SPEF
mkdir -p "$dir/thinned"
awk '/^\*D_NET/ { count++; skip = (count % 400 == 0) } /^\*END/ && skip { skip = 0; next } !skip { print }' \
    "$slice_spef" > "$dir/thinned/SS.spef"
expect unannotated 1 "driven nets lack parasitics (at most" \
    session unannotated FLAT_SLICE_SPEF_DIR="$dir/thinned"

# four clean sessions written by hand, for the summary and the port table
sessions=$dir/sessions
for mode in func shift; do
    for corner in SS FF; do
        folder=$sessions/$mode/$corner
        mkdir -p "$folder"
        printf 'seconds\t1\n' > "$folder/complete"
        printf '  12.0   slack (MET)\n' > "$folder/setup.rpt"
        printf '   3.0   slack (MET)\n' > "$folder/hold.rpt"
        {
            printf 'mode\t%s\ncorner\t%s\ntop_parasitics\textracted\ninput\tfinal.v\n' "$mode" "$corner"
            printf 'setup_wns_ps\t12.0\nsetup_tns_ps\t0.0\nsetup_violations\t0\n'
            printf 'setup_path\t12.0\tu_slice0\tu_slice0/a/CLK\ttop\tb/D\n'
            printf 'hold_wns_ps\t3.0\nhold_tns_ps\t0.0\nhold_violations\t0\n'
            printf 'hold_path\t3.0\ttop\tb/CLK\tu_tracker\tu_tracker/c/D\n'
        } > "$folder/summary.tsv"
        {
            printf 'instance\tport\tdirection\tsetup_ps\thold_ps\n'
            for instance in u_slice0 u_slice1 u_slice2 u_slice3 u_tracker; do
                printf '%s\trst_n\tinput\t300.0\t20.0\n' "$instance"
                printf '%s\tscan_en\tinput\tINF\tINF\n' "$instance"
                printf '%s\tdata[0]\toutput\t150.0\t15.0\n%s\tdata[1]\toutput\t140.0\t12.0\n' "$instance" "$instance"
            done
        } > "$folder/ports.tsv"
        {
            printf 'scope\tregister\tport\tearly_ps\tlate_ps\n'
            printf 'top\ttop_a\t1\t180.0\t190.0\ntop\ttop_b\t0\t170.0\t175.0\n'
            for instance in u_slice0 u_slice1 u_slice2 u_slice3 u_tracker; do
                printf '%s\t%s/a\t1\t190.0\t200.0\n%s\t%s/b\t0\t185.0\t195.0\n' "$instance" "$instance" "$instance" "$instance"
            done
        } > "$folder/clocks.tsv"
    done
done
partitions="u_slice0 u_slice1 u_slice2 u_slice3 u_tracker"
summary() {
    python3 flow/flat_summary.py --limits signoff/sdu_top.limits.toml --partitions $partitions "$@"
}
ports() {
    python3 flow/port_table.py --config sdu_slice=signoff/sdu_slice.toml sdu_tracker=signoff/sdu_tracker.toml \
        --instances u_slice0=sdu_slice u_slice1=sdu_slice u_slice2=sdu_slice u_slice3=sdu_slice u_tracker=sdu_tracker "$@"
}

expect summary-clean 0 "flat timing: PASS" summary --dir "$sessions" --out "$dir/summary-clean.txt"
expect ports-clean 0 "15 port rows, 10 met, 0 missed, 5 not timed, 0 clock" \
    ports --dir "$sessions" --out "$dir/ports-clean.inc"

# one mode's report missing
cp -r "$sessions" "$dir/no_report"
rm "$dir/no_report/shift/FF/hold.rpt"
expect report-missing 1 "FAIL shift/FF: hold.rpt missing" summary --dir "$dir/no_report"

# the skew bound lowered below the 10 ps between the levels
expect skew-bound 1 "FAIL func/SS: u_slice0 port registers 10.0 ps from the top's, bound 5.0 ps" \
    summary --dir "$sessions" --out "$dir/skew.txt" --skew-limit-ps 5

# a violated hold at one corner
cp -r "$sessions" "$dir/hold_missed"
sed -i 's/^hold_wns_ps\t3.0/hold_wns_ps\t-2.0/' "$dir/hold_missed/func/FF/summary.tsv"
expect hold-missed 1 "FAIL func/FF: hold WNS -2.0 ps" summary --dir "$dir/hold_missed"

# the port table without the fast corner's session
cp -r "$sessions" "$dir/no_fast"
rm "$dir/no_fast/func/FF/ports.tsv"
expect ports-missing 1 "func/FF/ports.tsv missing" ports --dir "$dir/no_fast" --out "$dir/ports-missing.inc"

echo "$failed of $cases cases failed"
test $failed -eq 0
