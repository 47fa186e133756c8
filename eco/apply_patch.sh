#!/usr/bin/env bash
set -euo pipefail
usage="usage: eco/apply_patch.sh PATCH FOLDER, from the project's root, with FOLDER relative to it"
if [ $# -ne 2 ] || [ "${2#/}" != "$2" ]; then
  echo "$usage" >&2
  exit 2
fi
patch_file=$(realpath "$1")
folder=${2%/}

# copy of the release's sources
rm -rf "$folder"
mkdir -p "$folder"
cp -R rtl tb design.json "$folder"

# the change, against rtl/, tb/ and design.json
patch -p1 --batch --no-backup-if-mismatch -d "$folder" -i "$patch_file"

# sign-off takes the paths in design.json from the project's root, so the copy's own
# sources are named by their place under the build folder; test data stays at the root
sed -i -E "s#\"(rtl|tb)/#\"$folder/\1/#g" "$folder/design.json"
grep -q "\"$folder/rtl/" "$folder/design.json" || { echo "apply_patch: $folder/design.json names no RTL in the copy"; exit 1; }
echo "apply_patch: $(basename "$patch_file") applied to a copy of rtl/, tb/ and design.json in $folder"
