#!/usr/bin/env bash
# Feed point generator on bad inputs
# Usage: feed_points_bad.sh TOP_GRID GEN_DATABASE APP_DATABASE OUTPUT_DIR

set -uo pipefail
top=$1
gen=$2
app=$3
output_dir=$4
openroad=${OPENROAD:-openroad}
mkdir -p "$output_dir"

fail() {
  echo "feed_points: FAIL, $1"
  exit 1
}

# Run the generator and expect it to stop with a given message
expect_error() {
  local label=$1 grid=$2 message=$3
  local log=$output_dir/$label.log
  echo "feed_points: $label, log in $log"
  if $openroad -python -exit flow/pnr/feed_points.py --top "$grid" \
    --partition "kpn_gen=$gen" --partition "kpn_app=$app" --out "$output_dir/$label" >"$log" 2>&1; then
    fail "$label passed"
  fi
  grep -q "^feed_points: $message" "$log" || fail "$label stopped without: $message"
  echo "feed_points: $label stopped as it must: $(grep '^feed_points:' "$log")"
}

# Check that the good grid passes
mkdir -p "$output_dir/good"
echo "feed_points: good grid $top, log in $output_dir/good.log"
$openroad -python -exit flow/pnr/feed_points.py --top "$top" --partition "kpn_gen=$gen" \
  --partition "kpn_app=$app" --out "$output_dir/good" >"$output_dir/good.log" 2>&1 ||
  { tail -3 "$output_dir/good.log"; fail "the good grid failed"; }

# Missing top grid
expect_error missing "$output_dir/no_such_grid.odb" "top database .* does not exist"

# Top grid without VSS straps over the application
$openroad -python -exit tests/cases/feed_points_cut/cut.py "$top" "$output_dir/cut.odb" >"$output_dir/cut.log" 2>&1 ||
  { tail -3 "$output_dir/cut.log"; fail "the grid could not be cut"; }
grep "^cut:" "$output_dir/cut.log"
mkdir -p "$output_dir/cut"
expect_error cut "$output_dir/cut.odb" "u_app has no crossing of a top strap with a pin on VSS"

echo "feed_points: failed as it must"
