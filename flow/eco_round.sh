#!/bin/sh
# One ECO round (flow/eco.tcl) for a mode, tried again while its router stops on a pin without an access point
# Usage: flow/eco_round.sh MODE IN OUT, with BUILD set. Each stop on DRT-1231 adds the pin to a list whose nets the
# next attempt strips and routes again, up to three attempts. The log of the attempt that passed goes to stdout.
set -u
mode=$1
reroute=$BUILD/reports/eco_${mode}_reroute.txt
: > "$reroute"
for attempt in 1 2 3; do
  log=$BUILD/logs/6_eco_${mode}_attempt$attempt.log
  if ECO_MODE=$mode ECO_IN=$2 ECO_OUT=$3 ECO_REROUTE=$reroute ${OPENROAD:-openroad} -exit -no_init flow/eco.tcl > "$log" 2>&1; then
    cat "$log"
    exit 0
  fi
  pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ]; then
    tail -20 "$log"
    echo "eco: $mode attempt $attempt failed, not on DRT-1231"
    exit 1
  fi
  echo "eco: $mode attempt $attempt stopped on DRT-1231 at $pins" | tee -a "$BUILD/logs/6_eco_${mode}_retries.log"
  echo "$pins" >> "$reroute"
done
echo "eco: $mode still stopped after $attempt attempts"
exit 1
