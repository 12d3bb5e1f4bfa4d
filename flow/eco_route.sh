#!/bin/sh
# Waitara-RME route repair driver: runs flow/eco_route.tcl, and where the router stops on DRT-1231 (a pin without
# access point), adds those pins to build/flow/eco_route.pins, whose nets the next attempt routes again as well.
# The list belongs to the ECO's database: the eco.odb rule deletes it. Three attempts at most.
set -u
build=build/flow
openroad_run=${OPENROAD_RUN:-openroad -exit -threads 4}
for attempt in 1 2 3; do
  if $openroad_run -log $build/eco_route.log flow/eco_route.tcl; then
    exit 0
  fi
  cp $build/eco_route.log $build/eco_route_attempt$attempt.log
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' $build/eco_route.log)
  if [ -z "$pins" ]; then
    echo "eco_route.sh: attempt $attempt failed without DRT-1231; see $build/eco_route_attempt$attempt.log" >&2
    exit 1
  fi
  before=$(cat $build/eco_route.pins 2>/dev/null | wc -l)
  printf '%s\n' "$pins" | cat - $build/eco_route.pins 2>/dev/null | sort -u > $build/eco_route.pins.new
  mv $build/eco_route.pins.new $build/eco_route.pins
  if [ "$(wc -l < $build/eco_route.pins)" -eq "$before" ]; then
    echo "eco_route.sh: attempt $attempt stopped on pins already listed in $build/eco_route.pins" >&2
    exit 1
  fi
  echo "eco_route.sh: attempt $attempt stopped on DRT-1231; $build/eco_route.pins now lists:" >&2
  cat $build/eco_route.pins >&2
done
echo "eco_route.sh: three attempts failed" >&2
exit 1
