#!/usr/bin/env bash
# Revision B sources
set -euo pipefail
cd "$(dirname "$0")/.."

# Read the output, base and patch folder
out=${1:-build/revb/src}
base=${2:-build/eco/src}
patch_dir=${3:-revb/patches}
if [ ! -d "$base" ] || [ ! -f "$base.stamp" ]; then
    echo "revb-src: FAIL: $base is missing, run make eco-src first"
    exit 1
fi
patches=$(find "$patch_dir" -maxdepth 1 -name '*.patch' | LC_ALL=C sort)
if [ -z "$patches" ]; then
    echo "revb-src: FAIL: no patch in $patch_dir"
    exit 1
fi

# Skip an unchanged copy
# The base's own stamp stands for its content.
stamp=$(cat "$base.stamp"
        for patch_file in $patches; do
            printf '%s %s\n' "$(sha256sum < "$patch_file" | cut -d ' ' -f 1)" "$(basename "$patch_file")"
        done
        sha256sum revb/make_src.sh)
if [ -d "$out" ] && [ -f "$out.stamp" ] && [ "$(cat "$out.stamp")" = "$stamp" ]; then
    echo "revb-src: $out is up to date"
    exit 0
fi

# Copy the base
work=$out.work
rm -rf "$work" "$out" "$out.stamp"
mkdir -p "$(dirname "$work")"
cp -r "$base" "$work"

# Apply patches by name
# Fuzz is off, because a hunk placed by fuzz can land on the wrong line.
for patch_file in $patches; do
    if ! patch -d "$work" -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -s < "$patch_file"; then
        echo "revb-src: FAIL: $patch_file does not apply"
        exit 1
    fi
    echo "revb-src: applied $patch_file"
done
if [ -n "$(find "$work" -name '*.rej' -o -name '*.orig')" ]; then
    echo "revb-src: FAIL: rejected hunks"
    exit 1
fi

mv "$work" "$out"
printf '%s\n' "$stamp" > "$out.stamp"
echo "revb-src: $out built"
