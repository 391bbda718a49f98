#!/usr/bin/env bash
# ==============================================================================
# fix.sh : the swap stage, last timing fixes of the routed database
# ==============================================================================
# Usage: fix.sh IN.odb OUT.odb (with the flow's environment from make)
#
# The ECO stage repairs with both repair corners in one session, which reads
# the port budgets and the hold at TT apart from sign-off (run T11e: setup
# -15.3 ps at SS on 104 estimator inputs at sign-off). This stage times the
# routed database one corner a session as sign-off does (fix_timing.tcl),
# picks flavor swaps for what misses (fix_pick.py), and times again with them,
# for up to FIX_PASSES passes. Swaps keep every outline and wire, so the
# output is the input database with its cells' masters swapped
# (eco_swaps.tcl). Only where a register misses setup with no swap left may
# a pass take hold buffers out, which costs one route (below).
set -uo pipefail
in=$1
out=$2
dir=$(dirname "$out")
work=$dir/8_fix
passes=${FIX_PASSES:-12}
threads=${THREADS:-4}
rm -rf "$work"
mkdir -p "$work"
fail() { echo "fix: $*" >&2; exit 1; }

# Margins of the picks, in ps: setup to reach and hold to keep at every
# corner and mode, and what one flavor step costs or gains as the picks
# allow for it. A register one step faster costs its pins' hold (SDFHx1 R to
# L: 4 ps more hold time at TT, kit tables, and its clock-to-output faster);
# a clock buffer one step slower costs the setup of its registers' outputs
# and their inputs' hold (run T11h: BUFx8 L to R 10.8 ps later at SS); a
# chain buffer one step slower gains hold and costs setup (run T11h: BUFx2
# SL to L 3.8 ps of each at SS); a path cell one step faster costs the hold
# through it.
margins="--setup-ps 1.0 --hold-ps 2.0 --flop-step-ps 7.0 --leaf-step-ps 15.0 --chain-step-ps 4.2 --chain-gain-ps 3.6 --leaf-hold-ps 11.5 --cell-step-ps 5.0"

# FIX_CLOCK_MOVES=0 leaves the clock tree as it is, for a revision that
# freezes it (the ECO revision, eco/eco.mk)
[ "${FIX_CLOCK_MOVES:-1}" = 0 ] && margins="$margins --no-clock"

# A pass may take hold buffers out where no swap is left (fix_pick.py); the
# stage then applies its swaps, takes them out and routes (fix_route.tcl),
# at most FIX_ROUTES times, and goes on with swaps on the routed database
routes=${FIX_ROUTES:-1}
routed=0
extract() {
  FIX_DB=$in FIX_SPEF=$work/routed.spef "${OPENROAD:-openroad}" -no_init -exit flow/fix_extract.tcl \
    > "$work/extract_$routed.log" 2>&1 || { tail -20 "$work/extract_$routed.log"; fail "extraction failed"; }
}

extract
status=moved
for pass in $(seq 1 "$passes"); do
  # A session for each corner and mode, side by side; a corner's table is
  # its two modes' tables together
  for corner in SS TT FF; do
    for mode in func shift; do
      FIX_DB=$in FIX_SPEF=$work/routed.spef FIX_SWAPS=$work/swaps.txt FIX_CORNER=$corner FIX_MODE=$mode \
        FIX_CHAIN_PS=50 FIX_PATH_PS=5.0 FIX_CELLS=$work/cells.txt FIX_OUT=$work/pass${pass}_${corner}_$mode.tsv \
        THREADS=$(( threads / 6 > 0 ? threads / 6 : 1 )) \
        "${OPENROAD:-openroad}" -no_init -exit flow/fix_timing.tcl > "$work/pass${pass}_${corner}_$mode.log" 2>&1 &
    done
  done
  failed=0
  for job in $(jobs -p); do wait "$job" || failed=1; done
  for corner in SS TT FF; do
    for mode in func shift; do
      [ -f "$work/pass${pass}_${corner}_$mode.tsv" ] || { tail -20 "$work/pass${pass}_${corner}_$mode.log"; fail "pass $pass: no table at $corner in $mode mode"; }
    done
    cat "$work/pass${pass}_${corner}_func.tsv" "$work/pass${pass}_${corner}_shift.tsv" > "$work/pass${pass}_$corner.tsv"
  done
  [ "$failed" = 0 ] || fail "pass $pass: a timing session failed"
  removal_args=""
  [ "$routed" -lt "$routes" ] && removal_args="--removals-out $work/removals.txt"
  rm -f "$work/removals.txt"
  "${PYTHON:-python3}" flow/fix_pick.py SS=$work/pass${pass}_SS.tsv TT=$work/pass${pass}_TT.tsv FF=$work/pass${pass}_FF.tsv \
    --swaps "$work/swaps.txt" --out "$work/swaps.txt" --cells-out "$work/cells.txt" --status "$work/status" $margins $removal_args \
    > "$work/pass${pass}_pick.log" || { cat "$work/pass${pass}_pick.log"; fail "pass $pass: the pick failed"; }
  grep -E "^fix: (SS|TT|FF) func|misses|status" "$work/pass${pass}_pick.log" | sed "s/^fix:/fix: pass $pass:/"
  status=$(cat "$work/status")
  if [ -s "$work/removals.txt" ]; then
    routed=$(( routed + 1 ))
    echo "fix: pass $pass: $(wc -l < "$work/removals.txt") hold buffers out, route $routed"
    touch "$work/swaps.txt"
    FIX_DB=$in FIX_SWAPS=$work/swaps.txt FIX_REMOVALS=$work/removals.txt FIX_ROUTED=$work/routed_$routed.odb THREADS=$threads \
      "${OPENROAD:-openroad}" -no_init -exit flow/fix_route.tcl > "$work/route_$routed.log" 2>&1 \
      || { tail -20 "$work/route_$routed.log"; fail "pass $pass: the route failed"; }
    grep "^fix:\|eco:" "$work/route_$routed.log"
    # The routed database holds the swaps so far
    in=$work/routed_$routed.odb
    mv "$work/swaps.txt" "$work/swaps_before_route_$routed.txt"
    rm -f "$work/cells.txt"
    extract
  fi
  [ "$status" = moved ] || break
done
grep "^fix: left" "$work/pass${pass}_pick.log" | head -40
echo "fix: ended with status $status after pass $pass"

touch "$work/swaps.txt"
SWAP_DB_IN=$in SWAP_LIST=$work/swaps.txt SWAP_DB_OUT=$out "${OPENROAD:-openroad}" -no_init -exit flow/eco_swaps.tcl \
  > "$work/apply.log" 2>&1 || { tail -20 "$work/apply.log"; fail "the swaps were not applied"; }
grep "flavor swaps applied" "$work/apply.log"
rm -f "$work/routed.spef" "$work"/routed_*.odb
