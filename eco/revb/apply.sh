#!/usr/bin/env bash
# =============================================================================
# apply.sh : revision B RTL from the frozen RTL
# =============================================================================
set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 OUTPUT_DIR" >&2
    exit 2
fi

here=$(realpath "$(dirname "${BASH_SOURCE[0]}")")
root=$(realpath "$here/../..")
patch_file=$here/rtl.patch
out=$(realpath -m "$1")

# The copy replaces OUTPUT_DIR/rtl, which must never be or hold the frozen RTL
if [ "$out" = "$root" ] || [[ "$out/" == "$root/rtl/"* ]]; then
    echo "apply.sh: output folder $out would overwrite the frozen RTL" >&2
    exit 2
fi

# ------------------------------------------------------------------------ copy
mkdir -p "$out"
rm -rf "$out/rtl"
cp -r "$root/rtl" "$out/rtl"

# ----------------------------------------------------------------------- patch
# Fuzz is off and an offset hunk is refused as well, because either means
# that the frozen RTL is not the one that the patch was written against.
if ! log=$(patch -p1 -d "$out" --fuzz=0 --forward --batch --no-backup-if-mismatch \
               -r - < "$patch_file" 2>&1); then
    printf '%s\n' "$log" >&2
    rm -rf "$out/rtl"
    echo "apply.sh: FAILED, $patch_file does not apply to $root/rtl" >&2
    exit 1
fi
if grep -qE '\(offset -?[0-9]+ lines?\)|with fuzz|Reversed' <<< "$log"; then
    printf '%s\n' "$log" >&2
    rm -rf "$out/rtl"
    echo "apply.sh: FAILED, $patch_file applies only with offsets" >&2
    exit 1
fi

printf '%s\n' "$log"
echo "revision B RTL in $out/rtl"
