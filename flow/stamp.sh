#!/bin/sh
# Prints a stamp file whose date moves only when its inputs' content changes.
# A stamp made for the first time is dated at the epoch, so that a build that
# is already there is kept; later changes of content date it now. With no
# inputs yet (files that an earlier stage makes) a stamp is left as it is,
# and a new one waits, dated at the epoch, for their first content.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
if [ $# -eq 0 ]; then
    if [ ! -f "$stamp" ]; then
        echo none > "$stamp"
        touch -d @0 "$stamp"
    fi
    echo "$stamp"
    exit 0
fi
digest=$(cat "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" = none ]; then
    printf '%s\n' "$digest" > "$stamp"
    touch -d @0 "$stamp"
elif [ "$(cat "$stamp")" != "$digest" ]; then
    printf '%s\n' "$digest" > "$stamp"
fi
echo "$stamp"
