#!/bin/bash
# Runs a flow stage unless the content of its inputs is unchanged since its last
# successful run. Dates are ignored, because the work tree is laid out anew.
#   run_stage.sh STAMP_DIR NAME OUTPUT [INPUT...] -- COMMAND...
set -euo pipefail

stamp_dir=$1
name=$2
output=$3
shift 3

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
command="$*"

mkdir -p "$stamp_dir"
stamp="$stamp_dir/$name.sha256"
digest=$(
  {
    echo "$command"
    for file in "${inputs[@]}"; do
      if [ ! -f "$file" ]; then
        echo "run_stage: $name: missing input $file" >&2
        exit 1
      fi
      echo "$file $(sha256sum < "$file" | cut -c1-64)"
    done
  } | sha256sum | cut -c1-64
)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$name: inputs unchanged, kept $output"
  exit 0
fi

rm -f "$stamp"
start=$(date +%s)
bash -o pipefail -c "$command"
if [ ! -f "$output" ]; then
  echo "run_stage: $name: $output was not written" >&2
  exit 1
fi
echo "$digest" > "$stamp"
echo "$name: $(( $(date +%s) - start )) s" | tee -a "$stamp_dir/times.txt"
