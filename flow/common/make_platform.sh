#!/usr/bin/env bash
# Run-time copy of the ASAP7 platform with the SLVT flavour taken out.
# Usage: make_platform.sh SOURCE_PLATFORM_DIR TARGET_PLATFORM_DIR
set -euo pipefail

source_dir=${1:?source platform directory}
target_dir=${2:?target platform directory}

rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir"

# Libraries, views and maps of the SLVT flavour
find "$target_dir" \( -name '*SLVT*' -o -name '*_SL_*' -o -name '*_SL.v' \) -print -delete

# The multi-bit flop LEFs carry all flavours: drop their SLVT macros
for lef in "$target_dir"/lef/asap7sc7p5t_DFF*.lef "$target_dir"/lef/asap7sc7p5t_DFH*.lef; do
  awk '
    /^MACRO .*_ASAP7_75t_SL *$/ { skip = 1 }
    !skip { print }
    skip && /^END .*_ASAP7_75t_SL *$/ { skip = 0 }
  ' "$lef" > "$lef.tmp"
  mv "$lef.tmp" "$lef"
done

# The OpenLane set-up is not used and names the flavour
rm -rf "$target_dir/openlane"

# Only RVT and LVT may be chosen, whatever ASAP7_USE_VT asks for
sed -i 's/^export VT_LIST = .*/export VT_LIST = $(or $(filter RVT LVT,$(ASAP7_USE_VT)),RVT)/' "$target_dir/config.mk"

# Nothing of the flavour may be left behind
left=$(find "$target_dir" \( -name '*SLVT*' -o -name '*_SL_*' -o -name '*_SL.*' \))
left+=$(grep -l -E '^MACRO .*_ASAP7_75t_SL *$' "$target_dir"/lef/*.lef || true)
left+=$(grep -n -E 'SLVT|_SL\b|\bSL\b' "$target_dir/config.mk" || true)
if [ -n "$left" ]; then
  echo "make_platform: SLVT remains in the copy:" >&2
  echo "$left" >&2
  exit 1
fi
echo "make_platform: $target_dir ready"
