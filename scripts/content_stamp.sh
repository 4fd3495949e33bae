#!/bin/sh
# =============================================================================
# content_stamp.sh  Rewrite a stamp file only when its inputs' content changes
# =============================================================================
# Usage: content_stamp.sh STAMP FILE...
# Make rules depend on STAMP, so a fresh checkout with unchanged content
# does not redo a stage even though every file date is new.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "content_stamp: missing input $file" >&2
        exit 1
    fi
done

new=$( (for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done) | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    printf '%s\n' "$new" > "$stamp"
fi
