#!/bin/sh
# ============================================================================
# run_model.sh
# Build and check one Murphi model with rumur
# ============================================================================

set -eu

source_file=$1
build_dir=$2
shift 2
name=$(basename "$source_file" .m)
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_TIMEOUT:-300}

mkdir -p "$build_dir"
rm -f "$build_dir/$name.pass"

rumur --threads "$threads" "$@" --output "$build_dir/$name.c" "$source_file"

# -march=native is avoided on purpose, because gcc 12.2 miscompiles under it
cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread

status=0
timeout "$limit" "$build_dir/$name" > "$build_dir/$name.log" 2>&1 || status=$?
grep -E "states, .* rules fired" "$build_dir/$name.log" || true

if [ "$status" -eq 124 ]; then
  echo "$name: no result within $limit s" >&2
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build_dir/$name.log"; then
  sed -n '/error trace for the error/,/^Startstate/p' "$build_dir/$name.log" >&2
  echo "$name: FAIL (exit $status), see $build_dir/$name.log" >&2
  exit 1
fi

touch "$build_dir/$name.pass"
echo "$name: PASS"
