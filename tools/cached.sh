#!/bin/sh
# Run a flow stage only when the content of its inputs or its command changed.
# usage: cached.sh STAMP INPUT... -- COMMAND...
set -eu
stamp=$1; shift
inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do inputs="$inputs $1"; shift; done
[ "$#" -gt 0 ] || { echo "cached.sh: missing -- before the command" >&2; exit 2; }
shift
for f in $inputs; do
    [ -f "$f" ] || { echo "cached.sh: input $f is missing" >&2; exit 2; }
done
key=$( { printf '%s\n' "$*"; for f in $inputs; do printf '%s\n' "$f"; cat "$f"; done; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
    echo "cached.sh: $stamp is up to date"
    exit 0
fi
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$key" > "$stamp"
