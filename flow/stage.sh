#!/bin/sh
set -e
stamp=$1
shift
inputs=""
while [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
        echo "stage $stamp: missing input $1" >&2
        exit 1
    fi
    inputs="$inputs $1"
    shift
done
shift

# one stage at a time, so that two runs of make cannot build the same stage together
mkdir -p "$(dirname "$stamp")"
exec 9> "$(dirname "$stamp")/.stage.lock"
flock 9

hash=$( { echo "$*"; for file in $inputs; do echo "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$stamp: inputs unchanged"
    exit 0
fi

rm -f "$stamp"
started=$(date +%s)
"$@"
echo "$hash" > "$stamp"
echo "$stamp: built in $(( $(date +%s) - started )) s"
