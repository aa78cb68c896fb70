#!/bin/sh
# Writes the case files of release 1.2 as a patch against tests/cases
set -eu
cd "$(dirname "$0")/.."

out=${1:-build/vbf_top_eco2/cases}
patch_file=eco/rounding_cases.patch

# half-even cases
rm -rf "$out"
mkdir -p "$out"
python3 model/make_cases.py --rounding half_even --out "$out" > "$out/make_cases.log"

# Each file is compared on its own with fixed labels, so that the patch
# carries no dates and the same sources always give the same bytes.
{
  echo "# Written by eco/make_cases_patch.sh from model/make_cases.py --rounding half_even"
  for fresh in "$out"/*.hex; do
    name=$(basename "$fresh")
    diff -u -N --label "a/tests/cases/$name" --label "b/tests/cases/$name" \
      "tests/cases/$name" "$fresh" || [ $? -eq 1 ]
  done
} > "$patch_file.new"
mv "$patch_file.new" "$patch_file"
echo "wrote $patch_file ($(grep -c '^@@' "$patch_file") hunks)"
