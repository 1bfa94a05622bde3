#!/usr/bin/env bash
set -u
write=0
if [ "$1" = "--write" ]; then
    write=1
    shift
fi
stamp="$1"
shift
key="$*"

if [ $write -eq 1 ]; then
    printf '%s\n' "$key" > "$stamp"
    exit 0
fi

# The stamp must name the same inputs, and none may be newer.
[ -f "$stamp" ] || exit 1
[ "$(cat "$stamp")" = "$key" ] || exit 1
for input in "$@"; do
    [ -e "$input" ] || exit 1
    [ "$input" -nt "$stamp" ] && exit 1
done
exit 0
