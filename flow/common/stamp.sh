#!/bin/sh
# Content-hash stage stamp
# usage: stamp.sh STAMP FILE...
# STAMP is rewritten only when the content of the files differs from the
# last run, so make reruns a stage on content changes and not on dates.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    if [ -f "$stamp" ]; then
        echo "stamp $(basename "$stamp"): changed"
        diff "$stamp" "$stamp.new" | sed -n 's/^> [0-9a-f]*  /  /p' || true
    fi
    mv "$stamp.new" "$stamp"
fi
