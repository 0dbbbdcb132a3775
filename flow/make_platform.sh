#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# make_platform.sh : run-time ASAP7 platform without fakeram_256x128
# ----------------------------------------------------------------------------
set -euo pipefail

source_dir=${1:-$FLOW_HOME/platforms/asap7}
target_dir=${2:-build/platform/asap7}
withdrawn=fakeram_256x128

# Fresh copy
rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir"

# Views of the withdrawn macro
find "$target_dir" -name "$withdrawn.*" -print -delete

# Lists that name it
for listing in $(grep -rlw "$withdrawn" "$target_dir" || true); do
    echo "$listing: lines naming $withdrawn removed"
    sed -i "/\b$withdrawn\b/d" "$listing"
done

# Only the withdrawn views and lines may differ from the kit
if grep -rqw "$withdrawn" "$target_dir"; then
    echo "error: $withdrawn is still named in $target_dir" >&2
    exit 1
fi
unexpected=$(diff -rq "$source_dir" "$target_dir" | grep -v "^Only in [^:]*: $withdrawn\.[a-z]*$" | grep -v "^Files .* differ$" || true)
if [ -n "$unexpected" ]; then
    echo "error: unexpected differences from the kit:" >&2
    echo "$unexpected" >&2
    exit 1
fi

# The record of the differences doubles as the stamp for make
diff -r "$source_dir" "$target_dir" > "$target_dir.diff" || true
cat "$target_dir.diff"
