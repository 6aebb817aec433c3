#!/usr/bin/env bash
# Patched sources
set -euo pipefail
cd "$(dirname "$0")/.."

# Read the output and inputs
out=${1:-build/eco/src}
sources=(rtl tb model tests designs scripts design.json tools/simulate.sh views/bondpad_70x70.v)
inputs=("${sources[@]}" eco/patches)

# Skip an unchanged copy
# Uncommitted changes are never copied.
stamp=$(for path in "${inputs[@]}"; do
            printf '%s %s\n' "$(git rev-parse "HEAD:$path")" "$path"
        done
        sha256sum eco/make_src.sh)
if [ -n "$(git status --porcelain -- "${inputs[@]}" eco/make_src.sh)" ]; then
    echo "eco-src: note: uncommitted changes in the inputs are not used:"
    git status --porcelain -- "${inputs[@]}" eco/make_src.sh
fi
if [ -d "$out" ] && [ -f "$out.stamp" ] && [ "$(cat "$out.stamp")" = "$stamp" ]; then
    echo "eco-src: $out is up to date"
    exit 0
fi

# Copy the committed sources
work=$out.work
rm -rf "$work" "$out" "$out.stamp"
mkdir -p "$work"
git archive HEAD "${sources[@]}" eco/patches | tar -x -C "$work"
patches=$(cd "$work" && find eco/patches -maxdepth 1 -name '*.patch' | LC_ALL=C sort)
if [ -z "$patches" ]; then
    echo "eco-src: FAIL: no patch in eco/patches"
    exit 1
fi

# Apply patches by name
for patch_file in $patches; do
    if ! (cd "$work" && patch -p1 --forward --batch --no-backup-if-mismatch -s < "$patch_file"); then
        echo "eco-src: FAIL: $patch_file does not apply"
        exit 1
    fi
    echo "eco-src: applied $patch_file"
done
if [ -n "$(find "$work" -name '*.rej' -o -name '*.orig')" ]; then
    echo "eco-src: FAIL: rejected hunks"
    exit 1
fi
rm -rf "$work/eco"

# Compare regenerated vectors
mkdir -p "$work.vectors"
if ! python3 "$work/model/gen_cases.py" --out "$work.vectors" > "$work.gen.log" 2>&1; then
    tail -n 5 "$work.gen.log"
    echo "eco-src: FAIL: model/gen_cases.py stopped"
    exit 1
fi
if ! diff -r "$work.vectors" "$work/tests/cases" > "$work.diff"; then
    head -n 20 "$work.diff"
    echo "eco-src: FAIL: the patched generator's vectors differ from the copy's tests/cases"
    exit 1
fi
echo "eco-src: $(ls "$work.vectors" | wc -l) vector files generated, equal to the copy's"
rm -rf "$work.vectors" "$work.diff"
mv "$work.gen.log" "$work/gen_cases.log"

mv "$work" "$out"
printf '%s\n' "$stamp" > "$out.stamp"
echo "eco-src: $out built"
