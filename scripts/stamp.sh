#!/bin/sh
# Content stamp for make: rewrites STAMP only when the listed files or values change.
# usage: stamp.sh STAMP [FILE...] [-- VALUE...]
set -e
stamp=$1
shift
new=$stamp.new
: > "$new"
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
        echo "stamp.sh: missing input $1" >&2
        rm -f "$new"
        exit 1
    fi
    sha256sum "$1" >> "$new"
    shift
done
[ "${1:-}" = "--" ] && shift
for value in "$@"; do
    printf 'value %s\n' "$value" >> "$new"
done
if cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv -f "$new" "$stamp"
fi
