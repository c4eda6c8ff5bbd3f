#!/usr/bin/env bash
# Content stamp: stamp.sh HASH_FILE INPUT... rewrites HASH_FILE only when the inputs' content changes.
# An input of the form NAME=VALUE is taken as a setting rather than a file.
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "stamp: usage: stamp.sh HASH_FILE INPUT..." >&2
    exit 2
fi

hash_file=$1
shift

digest=$(
    for input in "$@"; do
        case $input in
            *=*)
                printf 'setting %s\n' "$input"
                ;;
            *)
                if [ ! -f "$input" ]; then
                    echo "stamp: missing input $input" >&2
                    exit 1
                fi
                printf 'file %s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
                ;;
        esac
    done | sha256sum | cut -d' ' -f1
)

mkdir -p "$(dirname "$hash_file")"
if [ ! -f "$hash_file" ] || [ "$(cat "$hash_file")" != "$digest" ]; then
    printf '%s\n' "$digest" > "$hash_file.tmp"
    mv "$hash_file.tmp" "$hash_file"
fi
