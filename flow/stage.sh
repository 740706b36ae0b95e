#!/usr/bin/env bash
# Content-keyed stage runner
#
# usage: stage.sh NAME KEY_DIR INPUT... -- COMMAND...
# The stage runs when the digest of its inputs differs from the one stored
# after its last good run. Dates play no part.
set -euo pipefail

name=$1
key_dir=$2
shift 2

inputs=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# digest the inputs, files by content and other words as they are
mkdir -p "$key_dir"
key=$(
  {
    echo "stage $name"
    for input in "${inputs[@]}"; do
      if [ -d "$input" ]; then
        find "$input" -type f | sort | xargs -r sha256sum
      elif [ -f "$input" ]; then
        sha256sum "$input"
      else
        echo "word $input"
      fi
    done
  } | sha256sum | cut -d' ' -f1
)

done_file=$key_dir/$name.key
if [ -f "$done_file" ] && [ "$(cat "$done_file")" = "$key" ]; then
  echo "stage $name: up to date ($key)"
  exit 0
fi

echo "stage $name: running ($key), started $(date -u +%H:%M:%S)"
start=$SECONDS
rm -f "$done_file"
"$@"
echo "$key" >"$done_file"
echo "stage $name: done at $(date -u +%H:%M:%S), $(( (SECONDS - start + 30) / 60 )) min"
