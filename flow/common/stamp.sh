#!/bin/sh
# usage: stamp.sh KEY_FILE TEXT PATH...
# Rewrites KEY_FILE only when the content of the paths or the text
# changes, so that make redoes a stage on content, not on file times.
set -e
key=$1
text=$2
shift 2
mkdir -p "$(dirname "$key")"
# a name of its own, so that makes running side by side never share it
new=$key.new.$$
{
    printf '%s\n' "$text"
    for path in "$@"; do
        if [ -d "$path" ]; then
            find -L "$path" -type f | LC_ALL=C sort | xargs -r sha256sum
        elif [ -e "$path" ]; then
            sha256sum "$path"
        else
            echo "missing $path"
        fi
    done
} | sha256sum > "$new"
if cmp -s "$new" "$key"; then
    rm -f "$new"
else
    mv "$new" "$key"
fi
