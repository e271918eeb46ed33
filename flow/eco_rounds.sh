#!/bin/bash
# ECO rounds on the routed database (flow/eco.tcl), each in an OpenROAD session of its own.
# Usage: flow/eco_rounds.sh LEVEL FOLDER PARTITION_FOLDER
#
# Round 1 starts from the route stage's database, its extracted wires (route.spef) and its router report. The
# repair of a round works on estimated wires for the nets that it changes, and a round whose route ends clean but
# whose extracted timing still misses keeps its database (eco_candidate.odb) and extraction (eco.spef). The next
# round starts from those, so that its repair reads the extracted wires of every net that the last round changed.
# A round whose route ends with violations keeps its database (eco_unclean.odb) and extraction the same way, and
# the next round gives the nets of its markers new guides and routes them again. At the top, a round that routes
# clean and meets timing but leaves pins over their slew or capacitance limits, or port registers beyond the clock
# skew limit, hands on its database as well (flow/eco_electrical.tcl); the last round leaves those to sign-off.
# A round that fails for any other cause (antenna, a marker without a net, a crash) stops the stage, as does a
# timing miss in the last round. Each round keeps its log (logs/eco_N.log) and its summary
# (reports/eco_summary_N.txt). Up to four rounds run (ECO_ROUNDS).
set -u
level=$1
folder=$2
part=$3
rounds=${ECO_ROUNDS:-4}
# ECO_FIRST_ROUND=N (N > 1) resumes at round N from the database, extraction and router report that round N-1 handed
# over (eco_in.odb, eco_in.spef, reports/eco_in_drc.rpt), for a run stopped between rounds. make never sets it.
first=${ECO_FIRST_ROUND:-1}
openroad=${OPENROAD:-openroad}
mkdir -p "$folder/logs" "$folder/reports"
if [ "$first" -eq 1 ]; then
    rm -f "$folder/eco_in.odb" "$folder/eco_in.spef" "$folder/reports/eco_in_drc.rpt" "$folder"/reports/eco_summary_*.txt
else
    # The router's report of a clean route is empty; the database and extraction never are.
    for handed in "$folder/eco_in.odb" "$folder/eco_in.spef"; do
        if [ ! -s "$handed" ]; then
            echo "eco rounds: round $first cannot start without $handed" >&2
            exit 1
        fi
    done
    if [ ! -f "$folder/reports/eco_in_drc.rpt" ]; then
        echo "eco rounds: round $first cannot start without $folder/reports/eco_in_drc.rpt" >&2
        exit 1
    fi
fi
for ((round = first; round <= rounds; round++)); do
    log=$folder/logs/eco_$round.log
    rm -f "$folder/eco_candidate.odb" "$folder/eco_unclean.odb" "$folder/reports/eco_summary.txt"
    timer=()
    if [ -x /usr/bin/time ]; then
        timer=(/usr/bin/time -f "%e s elapsed, %M KB peak" -o "$folder/logs/eco_$round.time")
    fi
    # The session's own log leaves out the message of the error that ends it, so its output is kept as well.
    output=$folder/logs/eco_$round.out
    status=0
    DESIGN=$level OUT_DIR=$folder PART_DIR=$part ECO_ROUND=$round ECO_LAST_ROUND=$rounds \
        "${timer[@]}" "$openroad" -no_init -no_splash -exit -log "$log" flow/eco.tcl > "$output" 2>&1 || status=$?
    grep -v "STA-1111" "$output" | tail -n 20
    if [ -f "$folder/reports/eco_summary.txt" ]; then
        cp "$folder/reports/eco_summary.txt" "$folder/reports/eco_summary_$round.txt"
    fi
    if [ $status -eq 0 ]; then
        if [ ! -f "$folder/eco.odb" ]; then
            echo "eco rounds: round $round ended without eco.odb" >&2
            exit 1
        fi
        echo "eco rounds: round $round met timing"
        exit 0
    fi
    if grep -q "ECO FAILED: negative slack" "$output" && [ -f "$folder/eco_candidate.odb" ]; then
        kept=eco_candidate.odb
        why="routed clean and missed timing"
    elif grep -q "ECO FAILED: electrical" "$output" && [ -f "$folder/eco_candidate.odb" ]; then
        kept=eco_candidate.odb
        why="routed clean and met timing, with pins over their electrical limits or port registers beyond the skew limit"
    elif grep -q "ECO FAILED: detailed route left" "$output" && [ -f "$folder/eco_unclean.odb" ]; then
        kept=eco_unclean.odb
        why="left router violations"
    else
        echo "eco rounds: round $round failed (logs/eco_$round.log)" >&2
        exit $status
    fi
    if [ $round -eq $rounds ]; then
        echo "eco rounds: round $round $why, the last of $rounds (logs/eco_$round.log)" >&2
        exit $status
    fi
    cp "$folder/$kept" "$folder/eco_in.odb"
    cp "$folder/eco.spef" "$folder/eco_in.spef"
    cp "$folder/reports/eco_drc.rpt" "$folder/reports/eco_in_drc.rpt"
    rm -f "$folder/eco.odb"
    # A round that leaves router markers first gets the cleanup (flow/eco_cleanup.tcl): setup Vt swaps, which
    # change no wire, and the router once more on its database. If that routes clean, meets timing and leaves no
    # electrical miss, it writes eco.odb and the stage ends; if it routes clean with misses left, the next round
    # starts from its database, and otherwise from the round's.
    if [ "$kept" = eco_unclean.odb ]; then
        cleanup_status=0
        cleanup_timer=()
        if [ -x /usr/bin/time ]; then
            cleanup_timer=(/usr/bin/time -f "%e s elapsed, %M KB peak" -o "$folder/logs/eco_cleanup_$round.time")
        fi
        DESIGN=$level OUT_DIR=$folder PART_DIR=$part \
            "${cleanup_timer[@]}" "$openroad" -no_init -no_splash -exit -log "$folder/logs/eco_cleanup_$round.log" \
            flow/eco_cleanup.tcl > "$folder/logs/eco_cleanup_$round.out" 2>&1 || cleanup_status=$?
        grep -v "STA-1111" "$folder/logs/eco_cleanup_$round.out" | tail -n 10
        if [ $cleanup_status -eq 0 ] && [ -f "$folder/eco.odb" ]; then
            echo "eco rounds: round $round's cleanup routed clean and met timing"
            exit 0
        fi
        rm -f "$folder/eco.odb"
        # A cleanup that routed clean but missed timing or left electrical misses hands on its own database, so
        # that the next round repairs on its clean wires; the router's report of a clean route is empty.
        if grep -q "ECO CLEANUP FAILED: \(negative slack\|electrical\)" "$folder/logs/eco_cleanup_$round.out" \
                && [ -f "$folder/eco_candidate.odb" ]; then
            cp "$folder/eco_candidate.odb" "$folder/eco_in.odb"
            cp "$folder/eco.spef" "$folder/eco_in.spef"
            : > "$folder/reports/eco_in_drc.rpt"
            why="routed clean in its cleanup, with timing or electrical misses left"
            echo "eco rounds: round $round's cleanup routed clean and left timing or electrical misses"
        else
            echo "eco rounds: round $round's cleanup did not end clean (logs/eco_cleanup_$round.log)"
        fi
    fi
    echo "eco rounds: round $round $why; round $((round + 1)) starts from its database"
done
