#!/usr/bin/env bash
# The hand-off's database check must stop when a file's digest differs from
# the one in its level's sign-off report, and when the report is missing. The
# report here lists two small text files in place of databases: the top's as
# judged and the tile's with the digest of other content. The GDS check must
# fail on a tile whose layout moved in the top (moved_shape.py, with klayout).
# Publishing must stop when a file changed after the views were written from
# it, and leave no hand-off folder. The constraint check must pass a written
# SDC in ps against the same budgets in ns, fail one with another reference
# register, and stop when sign-off's file is missing.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
cases=tests/cases/handoff
failed=0

output=$(python3 scripts/handoff_check.py --report dcv=$cases/report.json \
  --file top_odb=$cases/top_final.txt --file tile_gds=$cases/tile_final.txt)
status=$?
if [[ $status -ne 1 ]] || ! grep -q "^FAIL tile_gds: $cases/tile_final.txt is not the file" <<< "$output" \
   || grep -q "^FAIL top_odb" <<< "$output"; then
  echo "changed digest: status $status, expected 1 with a failure of tile_gds alone"
  echo "$output"
  failed=1
fi

output=$(python3 scripts/handoff_check.py --report dcv=$cases/missing.json --file top_odb=$cases/top_final.txt)
status=$?
if [[ $status -ne 1 ]] || ! grep -q "^FAIL no sign-off report $cases/missing.json" <<< "$output"; then
  echo "missing report: status $status, expected 1 with the missing report named"
  echo "$output"
  failed=1
fi

work=$(mktemp -d)
echo "final database as the views read it" > "$work/final.txt"
sha256sum "$work/final.txt" > "$work/inputs.sha256"
echo "written again after the views" >> "$work/final.txt"
output=$(make --no-print-directory handoff-publish HANDOFF_WORK="$work" HANDOFF="$work/handoff" 2>&1)
status=$?
if [[ $status -eq 0 ]] || ! grep -q "A file changed after the views" <<< "$output" || [[ -e "$work/handoff" ]]; then
  echo "changed input: status $status, expected a failure naming the changed file and no hand-off folder"
  echo "$output"
  failed=1
fi
rm -rf "$work"

output=$(python3 scripts/handoff_sdc_check.py --pair $cases/written.sdc=$cases/judged.sdc)
status=$?
if [[ $status -ne 0 ]] || ! grep -q "^PASS $cases/written.sdc: 4 budgets" <<< "$output"; then
  echo "equal budgets: status $status, expected 0 with four budgets"
  echo "$output"
  failed=1
fi

output=$(python3 scripts/handoff_sdc_check.py --pair $cases/written_other_reference.sdc=$cases/judged.sdc)
status=$?
if [[ $status -ne 1 ]] || ! grep -q "coarse_tvalid on clk -max: reference u_core/early" <<< "$output"; then
  echo "other reference: status $status, expected 1 naming the budget of coarse_tvalid"
  echo "$output"
  failed=1
fi

output=$(python3 scripts/handoff_sdc_check.py --pair $cases/written.sdc=$cases/missing.sdc)
status=$?
if [[ $status -ne 2 ]] || ! grep -q "^ERROR $cases/missing.sdc" <<< "$output"; then
  echo "missing sign-off SDC: status $status, expected 2 naming the file"
  echo "$output"
  failed=1
fi

"${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module}" $cases/moved_shape.py || failed=1

[[ $failed -eq 0 ]] || exit 1
echo "hand-off database check: stops on a changed digest, on a missing report and on an input changed after the views; constraint check: fails another reference register and stops on a missing file"
