#!/usr/bin/env bash
# Apply one bad-input patch to a model and require the model to fail with the expected message.
set -u

patch_file=$1
work=$(realpath -m "$2")
threads=$3
seconds=$4

name=$(basename "$patch_file" .patch)
source=$(sed -n 's|^--- a/||p' "$patch_file" | head -n 1)
expect=$(sed -n 's/^Expect: //p' "$patch_file" | head -n 1)
if [ -z "$source" ] || [ -z "$expect" ] || [ ! -f "$source" ]; then
  echo "$name: patch names no model or no expected message"
  exit 1
fi

mkdir -p "$work"
if ! patch --quiet --output="$work/$name.m" "$source" "$patch_file"; then
  echo "$name: patch does not apply to $source"
  exit 1
fi

rumur --quiet --threads "$threads" --output "$work/$name.c" "$work/$name.m" || exit 1
cc -O2 -mcx16 -o "$work/$name.bin" "$work/$name.c" -lpthread || exit 1

timeout "$seconds" "$work/$name.bin" > "$work/$name.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "$name: over $seconds s"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "$name: model passed a bad input"
  exit 1
fi
if ! grep -qF "$expect" "$work/$name.log"; then
  echo "$name: failed, but not with \"$expect\""
  exit 1
fi
echo "$name: fails as expected ($expect)"
