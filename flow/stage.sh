#!/bin/bash
set -euo pipefail
usage="usage: flow/stage.sh NAME OUTPUT -- INPUT... -- COMMAND..."

name=$1
output=$2
shift 2
[ "${1:-}" = "--" ] || { echo "$usage" >&2; exit 2; }
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
[ $# -gt 1 ] || { echo "$usage" >&2; exit 2; }
shift

logs=build/flow/logs
stamp=build/flow/stamps/$name.sha256
mkdir -p "$logs" build/flow/stamps

# HASH OF THE INPUTS
# A stage is skipped when its output exists and the command, with the variables that it sets, and
# the content of every input hash to the value stored when it last passed.
for input in "${inputs[@]}"; do
    [ -f "$input" ] || { echo "$name: input $input is missing" >&2; exit 1; }
done
hash=$( {
    printf '%s\n' "$*"
    sha256sum "${inputs[@]}"
} | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$name: inputs unchanged, skipped"
    exit 0
fi

# RUN
rm -f "$stamp"
echo "$name: running, log in $logs/$name.log"
start=$(date +%s)
if ! "$@" > "$logs/$name.log" 2>&1; then
    tail -n 30 "$logs/$name.log"
    echo "$name: FAILED after $(( $(date +%s) - start )) s" >&2
    exit 1
fi
[ -f "$output" ] || { echo "$name: $output was not written" >&2; exit 1; }
seconds=$(( $(date +%s) - start ))
echo "$hash" > "$stamp"
echo "$name $seconds" >> build/flow/runtimes.txt
echo "$name: done in $seconds s"
