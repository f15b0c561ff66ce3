#!/bin/sh
# usage: sh scripts/check_read_only.sh SCRATCH, from the project root (make check-read-only)
set -u

scratch=$(realpath -m "$1")
orfs_home=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$scratch"
mkdir -p "$scratch/bin"
record=$scratch/calls.txt
: > "$record"

# tool shims
# Every tool and ORFS itself is replaced by a shim that records its call
# and fails, so that a target that wrongly builds starts nothing real. The
# ORFS shim records at parse time, which make does even under -n.
home=$scratch/orfs/flow
mkdir -p "$home" "$scratch/orfs/tools/install/OpenROAD/bin"
ln -s "$orfs_home/platforms" "$home/platforms"
printf '$(shell echo "orfs $(MAKECMDGOALS)" >> %s)\n%%:\n\t@exit 1\n' "$record" > "$home/Makefile"
for tool in openroad yosys signoff klayout sby verilator iverilog vvp; do
    printf '#!/bin/sh\necho "%s $*" >> %s\nexit 1\n' "$tool" "$record" > "$scratch/bin/$tool"
    chmod +x "$scratch/bin/$tool"
done
cp "$scratch/bin/openroad" "$scratch/orfs/tools/install/OpenROAD/bin/openroad"

# The calling make's flags and exported settings are dropped, so that every
# case sees the defaults of the makefiles.
run_make() {
    env -i PATH="$scratch/bin:$PATH" HOME="$HOME" TMPDIR="${TMPDIR:-/tmp}" FLOW_HOME="$home" \
        timeout 120 make --no-print-directory VIEWS_DIR="$scratch/views" PICTURES_DIR="$scratch/pictures" "$@"
}

failed=0
passed=0
verdict() {
    if [ -z "$2" ]; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1: $2"
        sed 's/^/    /' "$log" | tail -5
        failed=$((failed + 1))
    fi
}

started() {
    [ -s "$record" ] && echo "started $(head -1 "$record" | cut -c1-120)"
}

wrote() {
    first=$(find "$1" -mindepth 1 ! -type d | head -1)
    [ -z "$first" ] && first=$(find "$1" -mindepth 1 -type d -newer "$record" | head -1)
    [ -n "$first" ] && echo "wrote $first"
}

# missing databases
# On an empty build folder of its own each target must fail, name the file
# that it reads, start no tool and write nothing.
missing() {
    name=$1
    says=$2
    shift 2
    : > "$record"
    empty=$scratch/missing-$name
    mkdir -p "$empty"
    log=$scratch/missing-$name.log
    run_make BUILD="$empty" "$@" > "$log" 2>&1
    status=$?
    why=$(started)
    [ -z "$why" ] && why=$(wrote "$empty")
    [ -z "$why" ] && [ $status -eq 0 ] && why="exited with 0"
    [ -z "$why" ] && ! grep -qF "$says" "$log" && why="did not print '$says'"
    verdict "missing database: make $*" "$why"
}

missing check-targets "check-targets: $scratch/missing-check-targets/flow/final.odb is missing" check-targets
missing check-floorplan "check-floorplan: $scratch/missing-check-floorplan/flow/place.odb is missing" check-floorplan
missing hold-buffers "hold-buffers: $scratch/missing-hold-buffers/flow/final.odb is missing" hold-buffers NUM_CORES=1
missing scan-sim "scan-sim: $scratch/missing-scan-sim/flow/final.v is missing" scan-sim
missing clock-report "clock-report: $scratch/missing-clock-report/flow/cts.odb is missing" clock-report
missing views "views: $scratch/missing-views/handoff/carnedd_rec.lef is missing" views
missing checksums "checksums: $scratch/missing-checksums/handoff/carnedd_rec.gds is missing" checksums
missing pictures "pictures: $scratch/missing-pictures/flow/final.def is missing" pictures
missing spare-reach "spare-reach: $scratch/missing-spare-reach/eco2/final.odb is missing" spare-reach

# dry runs
# make -n must start no tool and write nothing, flow targets included. The
# log and report folders are there, as in a build that has run.
dry() {
    name=$1
    shift
    empty=$scratch/dry-$name
    mkdir -p "$empty/flow/logs" "$empty/flow/reports"
    : > "$record"
    log=$scratch/dry-$name.log
    run_make BUILD="$empty" -n "$@" > "$log" 2>&1
    status=$?
    why=$(started)
    [ -z "$why" ] && why=$(wrote "$empty")
    [ -z "$why" ] && [ $status -ne 0 ] && why="exited with $status"
    verdict "dry run: make -n $*" "$why"
}

dry signoff signoff
dry views views
dry synth synth
dry check-targets check-targets
dry hold-buffers hold-buffers NUM_CORES=1
dry ci ci

# stage keys
# A build folder with the stamps of every stage, as the flow writes them at
# 8 threads, and stand-ins for the files that the checks below read.
stamped=$scratch/stamped
flow=$stamped/flow
log=$scratch/stamps.log
stages=$(run_make BUILD="$stamped" -s --eval 'read-only-stages: ; @echo $(FLOW_STAGES)' read-only-stages)
if ! run_make BUILD="$stamped" NUM_CORES=8 $(for stage in $stages; do echo "$flow/stamps/$stage.sum"; done) > "$log" 2>&1 \
    || [ "$(ls "$flow/stamps" | wc -l)" -ne "$(echo $stages | wc -w)" ]; then
    verdict "stamps of every stage" "make of the stamps failed"
    echo "check_read_only: $passed passed, $failed failed"
    exit 1
fi

stand_in() {
    for file in place.odb scan_replace.odb scan_chains.txt cts.odb final.odb final.spef; do
        echo "stand-in" > "$flow/$file"
    done
}

stamps() {
    (cd "$flow/stamps" && ls -l --time-style=full-iso && cat ./*.sum)
}

stale() {
    name=$1
    says=$2
    shift 2
    : > "$record"
    log=$scratch/stale-$name.log
    before=$(stamps)
    run_make BUILD="$stamped" "$@" > "$log" 2>&1
    status=$?
    why=$(started)
    [ -z "$why" ] && [ "$before" != "$(stamps)" ] && why="rewrote the stamps"
    [ -z "$why" ] && [ $status -eq 0 ] && why="exited with 0"
    [ -z "$why" ] && ! grep -qF "$says" "$log" && why="did not print '$says'"
    verdict "stale key, $name: make $*" "$why"
}

# Current keys must let the check through to its tool, at the build's
# thread count and at another, without rewriting a stamp.
stand_in
: > "$record"
log=$scratch/keys-current.log
run_make BUILD="$stamped" NUM_CORES=8 check-targets > "$log" 2>&1
why=
grep -q "scripts/check_targets.tcl" "$record" || why="check_targets.tcl did not start"
grep -qE "is missing|is stale|has no key|predates" "$log" && why="refused current keys"
verdict "current keys: make check-targets" "$why"

: > "$record"
log=$scratch/keys-threads.log
before=$(stamps)
run_make BUILD="$stamped" NUM_CORES=1 hold-buffers > "$log" 2>&1
why=
grep -q "scripts/hold_buffers.tcl" "$record" || why="hold_buffers.tcl did not start"
grep -v "scripts/hold_buffers.tcl" "$record" | grep -q . && why="started $(grep -v scripts/hold_buffers.tcl "$record" | head -1)"
[ "$before" = "$(stamps)" ] || why="rewrote the stamps"
grep -qE "is missing|is stale|has no key|predates" "$log" && why="refused current keys"
verdict "current keys at 1 thread: make hold-buffers NUM_CORES=1" "$why"

# Each stale key must stop the check before its tool and name the stage.
stale settings "check-targets: stage cts is stale" check-targets SCAN_ORDER=place

touch "$flow/stamps/cts.sum"
stale "database older" "check-targets: $flow/final.odb predates the key of stage cts" check-targets

cp "$flow/stamps/final.sum" "$flow/stamps/cts.sum"
stand_in
stale "copied stamp" "hold-buffers: stage cts is stale" hold-buffers NUM_CORES=1

rm "$flow/stamps/detail_place.sum"
stale "missing stamp" "check-floorplan: stage detail_place has no key" check-floorplan

echo "check_read_only: $passed passed, $failed failed"
[ $failed -eq 0 ]
