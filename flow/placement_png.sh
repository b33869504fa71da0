#!/bin/bash
# Placement picture from nextpnr's placed SVG
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: placement_png.sh PLACED_SVG OUT_PNG" >&2
    exit 2
fi
svg=$1
png=$2
width=${PNG_WIDTH:-800}
limit=200000

# Check the converter and the input
if ! command -v rsvg-convert > /dev/null; then
    echo "placement_png: rsvg-convert not found, install the Debian package librsvg2-bin" >&2
    exit 2
fi
if [ ! -s "$svg" ] || ! head -c 4096 "$svg" | grep -q "<svg"; then
    echo "placement_png: $svg is missing or is not an SVG" >&2
    exit 2
fi
echo "placement_png: $svg ($(stat -c %s "$svg") bytes) to $png at $width pixels"

# Drop the empty BEL outlines, lighten the tile grid and widen the placed cells.
# At this scale a slice is about one pixel, so placed cells vanish without a wide stroke.
filtered=$(mktemp --suffix=.svg)
trap 'rm -f "$filtered"' EXIT
sed -e '/stroke="#C0C0C0" fill="none"/d' \
    -e 's/stroke="#808080"/stroke="#E0E0E0"/' \
    -e 's/stroke="#FF3030"/stroke="#D00000" stroke-width="12"/' \
    "$svg" > "$filtered"
placed=$(grep -c 'stroke="#D00000"' "$filtered" || true)

rsvg-convert -w "$width" -b white -f png -o "$png" "$filtered"

# Check the result
size=$(stat -c %s "$png")
actual=$(od -An -tu1 -j16 -N4 "$png" | awk '{print $1 * 16777216 + $2 * 65536 + $3 * 256 + $4}')
echo "placement_png: $placed placed cells, ${actual} pixels wide, $size bytes"
if [ "$actual" -ne "$width" ]; then
    echo "placement_png: width is $actual, expected $width" >&2
    exit 1
fi
if [ "$size" -gt "$limit" ]; then
    echo "placement_png: $size bytes is over the $limit byte limit" >&2
    exit 1
fi
