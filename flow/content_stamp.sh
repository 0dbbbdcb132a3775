#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# content_stamp.sh : stamp rewritten only when the content changes
# ----------------------------------------------------------------------------
set -euo pipefail

stamp=$1
source_file=$2
section=${3:-}

# Whole file, or one section of a settings file: the lines from its ruled
# title to the next one. Lines ahead of the first title form the section head.
if [ -z "$section" ]; then
    digest="$(sha256sum < "$source_file" | cut -d' ' -f1)  $source_file"
else
    text=$(awk -v section="$section" '
        BEGIN           { name = "head" }
        /^# -+ [a-z]/   { name = $3; for (i = 4; i <= NF; i++) name = name "_" $i; next }
        name == section { found = 1; print }
        END             { exit !found }' "$source_file") || {
        echo "error: $source_file has no section $section" >&2
        exit 1
    }
    digest="$(printf '%s\n' "$text" | sha256sum | cut -d' ' -f1)  $source_file:$section"
fi

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    printf '%s\n' "$digest" > "$stamp"
fi
