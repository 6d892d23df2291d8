#!/bin/sh
# ==========================================================================
# apply.sh
# Revision tree from the base files and the ECO patches
# ==========================================================================

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)

tree=${1:-$root/build/final/tree}
case $tree in
    /*) ;;
    *) tree=$PWD/$tree ;;
esac
[ $# -gt 0 ] && shift

# Patches as absolute paths: final.patch, then those given after the tree
# in their order
for patch_file in "$@"; do
    shift
    case $patch_file in
        /*) ;;
        *) patch_file=$PWD/$patch_file ;;
    esac
    if [ ! -f "$patch_file" ]; then
        echo "apply.sh: no patch $patch_file" >&2
        exit 1
    fi
    set -- "$@" "$patch_file"
done
set -- "$root/eco/final.patch" "$@"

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

# No fuzz, so a hunk whose lines have moved fails instead of landing in the
# wrong place.
cd "$tree"
applied=
for patch_file in "$@"; do
    name=$(basename "$patch_file")
    if ! patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < "$patch_file"; then
        echo "apply.sh: $name does not apply to the base files${applied:+ patched with$applied}" >&2
        exit 1
    fi
    if [ -n "$(find . -name '*.rej')" ]; then
        echo "apply.sh: rejected hunks of $name in $tree" >&2
        exit 1
    fi
    applied="$applied $name"
done

echo "apply.sh:$applied applied in $tree"
