#!/bin/sh
# Build and check the Murphi protocol models with rumur
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-${MODEL_BUILD:-$root/build/murphi}}
threads=${MODEL_THREADS:-8}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found (rumur comes from the Debian package rumur)" >&2
    exit 2
  fi
done

mkdir -p "$work"
status=0

# build NAME SOURCE
build() {
  rumur --threads "$threads" --deadlock-detection stuttering \
    --output "$work/$1.c" "$2"
  cc -O2 -mcx16 -o "$work/$1" "$work/$1.c" -lpthread
}

for model in messages pipeline service reserve verify_queue mark_raw; do
  build "$model" "$here/$model.m"

  # The verifier exits 0 only when it finds no error.
  result=0
  timeout "$limit" "$work/$model" >"$work/$model.log" 2>&1 || result=$?
  if [ "$result" -eq 124 ]; then
    echo "model: $model ran past $limit s" >&2
    status=1
  elif [ "$result" -ne 0 ] || ! grep -q "No error found" "$work/$model.log"; then
    echo "model: $model failed (exit $result), see $work/$model.log" >&2
    status=1
  else
    echo "model: $model passed"
  fi
  sed -n '/State Space Explored/,$p' "$work/$model.log" | grep states || true
done

# The mark-raw model without the cancel must fail its order check.
sed 's/^  CANCEL: true;/  CANCEL: false;/' "$here/mark_raw.m" >"$work/mark_raw_old.m"
build mark_raw_old "$work/mark_raw_old.m"
result=0
timeout "$limit" "$work/mark_raw_old" >"$work/mark_raw_old.log" 2>&1 || result=$?
if [ "$result" -eq 1 ] && grep -q "mark-raw over an update started after its verify read the row" "$work/mark_raw_old.log"; then
  echo "model: mark_raw without the cancel fails its order check, as it must"
else
  echo "model: mark_raw without the cancel did not fail its order check (exit $result), see $work/mark_raw_old.log" >&2
  status=1
fi

exit $status
