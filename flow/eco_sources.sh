#!/bin/sh
# Usage: eco_sources.sh DEST CHANGE... (each CHANGE a folder under eco/, in the order they apply)
set -eu
dest=$1
shift

rm -rf "$dest"
mkdir -p "$dest/tests"
cp -r rtl tb model design.json "$dest/"
cp -r tests/cases tests/test_model.py "$dest/tests/"

# PATCHES
# A hunk that no longer applies exactly stops the copy, since a fuzzy match can land a change in the
# wrong place of a file that has moved on.
for change in "$@"; do
  for file in "$change"/*.patch; do
    patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d "$dest" < "$file"
    echo "applied $file"
  done
done
if find "$dest" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "eco sources: rejected hunks in $dest" >&2
  exit 1
fi

# CASES
(cd "$dest" && python3 model/gen_cases.py > gen_cases.log)
echo "cases generated again by the copy's generator: $(ls "$dest/tests/cases" | grep -vc README) cases"

python3 flow/eco_design.py "$dest"
