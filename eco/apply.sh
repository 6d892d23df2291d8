#!/bin/sh
# ==========================================================================
# apply.sh
# Final-revision tree from the base files and final.patch
# ==========================================================================

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=$root/eco/final.patch

tree=${1:-$root/build/final/tree}
case $tree in
    /*) ;;
    *) tree=$PWD/$tree ;;
esac

# A folder is emptied only when an earlier run of this script made it.
if [ -e "$tree" ] && [ -n "$(ls -A "$tree")" ]; then
    if [ ! -f "$tree/.final_tree" ]; then
        echo "apply.sh: $tree is not empty and was not made by apply.sh" >&2
        exit 1
    fi
    rm -rf "$tree"
fi
mkdir -p "$tree"

# Base files
cd "$root"
cp -R rtl tb model tests doc flow constraints scripts signoff design.json "$tree"/
touch "$tree/.final_tree"

# No fuzz, so a hunk whose base lines have moved fails instead of landing
# in the wrong place.
cd "$tree"
if ! patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < "$patch_file"; then
    echo "apply.sh: final.patch does not apply to the base files" >&2
    exit 1
fi
if [ -n "$(find . -name '*.rej')" ]; then
    echo "apply.sh: rejected hunks in $tree" >&2
    exit 1
fi

echo "apply.sh: final revision in $tree"
