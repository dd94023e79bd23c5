#!/bin/sh
# The stage keys must keep a stage only while its inputs are unchanged: in a
# copy of the tile's inputs, a stage with no key runs, a written key keeps it
# and the stages before it, a changed input or a dropped earlier stage runs it
# again, and a missing input is an error.
set -eu
here=$(cd "$(dirname "$0")/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/scripts" "$work/rtl" "$work/flow/sdc"
cp "$here/scripts/stage_key.py" "$work/scripts/"
mkdir -p "$work/flow"
cp "$here"/rtl/dcv_pkg.sv "$here"/rtl/dcv_clock_gate*.sv "$here"/rtl/dcv_tile*.sv "$work/rtl/"
cp -r "$here/flow/dcv_tile" "$here/flow/scripts" "$work/flow/"
cp "$here"/flow/sdc/dcv_tile.* "$work/flow/sdc/"
key="python3 $work/scripts/stage_key.py"
expect() {
  want=$1; shift
  set +e; "$@" >/dev/null 2>&1; got=$?; set -e
  if [ "$got" != "$want" ]; then echo "stage keys: '$*' gave $got, expected $want"; exit 1; fi
}
expect 1 $key check tile tile-synth
$key write tile tile-synth
$key write tile tile-floorplan
expect 0 $key check tile tile-floorplan
expect 1 $key check tile tile-place
echo "// changed" >> "$work/rtl/dcv_pkg.sv"
expect 1 $key check tile tile-synth
$key write tile tile-synth
$key write tile tile-floorplan
$key drop tile tile-synth
expect 1 $key check tile tile-floorplan
rm "$work"/flow/sdc/dcv_tile.*
expect 2 $key check tile tile-synth
echo "stage keys: every case gave the expected answer"
