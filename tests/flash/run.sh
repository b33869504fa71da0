#!/bin/bash
# Flash image assembly and check on a small design
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${FLASH_TEST_DIR:-build/flash_test}
rm -rf "$build"
mkdir -p "$build"
passed=0
failed=0

fail() {
    echo "flash test: $1"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
}

for tool in yosys nextpnr-ecp5 ecppack python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# build a small design for the LFE5U-85F
build_tiny() {
    local name=$1 source=$2
    yosys -q -l "$build/$name.yosys.log" -p "read_verilog $source; synth_ecp5 -top flash_tiny -json $build/$name.json" \
        || fail "synthesis of $source failed"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$build/$name.json" --lpf tests/cases/flash_tiny.lpf \
        --textcfg "$build/$name.config" --log "$build/$name.nextpnr.log" --quiet || fail "place and route of $source failed"
}

# Take the golden stand-in from the golden commit, as flow/golden.sh does, and
# let the field stand-in differ from it as a later release would.
golden_commit=$(flow/golden.sh --commit)
git show "$golden_commit:tests/cases/flash_tiny.v" > "$build/golden_tiny.v" \
    || fail "tests/cases/flash_tiny.v of $golden_commit is not in this repository's history"
sed 's/count\[23\]/count[22]/' tests/cases/flash_tiny.v > "$build/field_tiny.v"
echo "flash test: building the field and golden stand-ins"
start=$(date +%s)
build_tiny field "$build/field_tiny.v"
build_tiny golden "$build/golden_tiny.v"
echo "flash test: built in $(( $(date +%s) - start )) s"

# pack the images as flow/flash.sh and flow/golden.sh do, one with the
# LFE5U-45F IDCODE, and one golden image from the field's working tree
size=0x800000
field=0x000000
golden=0x400000
ecppack --spimode fast-read --usercode $((0x4F544D46)) --bootaddr $golden "$build/field.config" "$build/field.bit" \
    || fail "ecppack failed"
ecppack --spimode fast-read --usercode $((0x4F544D47)) --bootaddr $field "$build/golden.config" "$build/golden.bit" \
    || fail "ecppack failed"
ecppack --spimode fast-read --idcode 0x41112043 --bootaddr $field "$build/golden.config" "$build/golden_45f.bit" \
    || fail "ecppack failed"
ecppack --spimode fast-read --usercode $((0x4F544D47)) --bootaddr $field "$build/field.config" "$build/golden_tree.bit" \
    || fail "ecppack failed"

# write a provenance file as flow/golden.sh does
provenance() {
    local file=$1 commit=$2 tree=$3 version=$4 bit=$5
    {
        echo "commit $commit"
        echo "tree $tree"
        echo "seed 1"
        echo "version $version"
        echo "usercode 0x4F544D47"
        echo "bootaddr $field"
        echo "plain_sha256 none"
        echo "golden_sha256 $(sha256sum "$bit" | cut -d' ' -f1)"
    } > "$file"
}
provenance "$build/provenance.txt" "$golden_commit" "unmodified, 1 file matches the commit" 0x00010000 "$build/golden.bit"
provenance "$build/provenance_tree.txt" "$(git rev-parse HEAD)" "modified, the working tree" 0x00010000 \
    "$build/golden_tree.bit"
provenance "$build/provenance_version.txt" "$golden_commit" "unmodified, 1 file matches the commit" 0x00010003 \
    "$build/golden.bit"

# VERSION sources of the field stand-in
echo "localparam VERSION_VALUE = 32'h00010003;" > "$build/field_version.v"
echo "localparam VERSION_VALUE = 32'h00010000;" > "$build/old_version.v"

assemble() {
    local output=$1 golden_bit=$2 golden_address=$3
    flow/flash_image.py --size $size --field "$build/field.bit" $field \
        --golden "$golden_bit" "$golden_address" --output "$output" > "$output.log" 2>&1
}

# PROVENANCE and FIELD_SOURCE replace the good files for one call
check() {
    scripts/flash_check.py "$1" --size $size --field $field --golden "${2:-$golden}" \
        --field-usercode 0x4F544D46 --golden-usercode 0x4F544D47 \
        --golden-provenance "${PROVENANCE:-$build/provenance.txt}" --golden-commit "$golden_commit" \
        --golden-version 0x00010000 \
        --field-source "${FIELD_SOURCE:-$build/field_version.v}" --field-version 0x00010003 > "$1.txt" 2>&1
}

result() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "flash test: PASS $1"
    else
        failed=$((failed + 1))
        echo "flash test: FAIL $1"
    fi
}

# expect the check to fail on every named line, and nowhere to crash
expect_fail() {
    local name=$1 image=$2 golden_address=$3
    shift 3
    local good=0
    check "$image" "$golden_address" && good=1
    grep -q "^[0-9]* passed, [0-9]* failed" "$image.txt" || good=1
    for line in "$@"; do
        grep -q "^FAIL $line:" "$image.txt" || { echo "flash test: no FAIL $line in $image.txt"; good=1; }
    done
    [ "$good" -eq 1 ] && cat "$image.txt"
    result "$name" "$good"
}

# assemble and check the good image
good=1
assemble "$build/good.bin" "$build/golden.bit" $golden && check "$build/good.bin" && good=0
grep -q "^19 passed, 0 failed" "$build/good.bin.txt" || good=1
cat "$build/good.bin.txt"
result "good image passes" "$good"

# refuse a golden address inside the field image
good=0
assemble "$build/refused.bin" "$build/golden.bit" 0x100000 && good=1
grep -q "overlaps" "$build/refused.bin.log" || good=1
result "assembler refuses an overlapping golden address" "$good"

# corrupt one byte of each image's configuration frames
tests/flash/mutate.py corrupt "$build/good.bin" "$build/field_byte.bin" --offset 0x010000 > /dev/null
expect_fail "field image with a corrupted byte" "$build/field_byte.bin" $golden "field crc"
tests/flash/mutate.py corrupt "$build/good.bin" "$build/golden_byte.bin" --offset 0x4A0000 > /dev/null
expect_fail "golden image with a corrupted byte" "$build/golden_byte.bin" $golden "golden crc"

# write the golden image over the field image's tail
tests/flash/mutate.py place "$build/good.bin" "$build/overlap_placed.bin" --offset 0x100000 --bit "$build/golden.bit" > /dev/null
tests/flash/mutate.py jump "$build/overlap_placed.bin" "$build/overlap.bin" --offset 0x100000 > /dev/null
expect_fail "golden address overlapping the field image" "$build/overlap.bin" 0x100000 "field bitstream" "no overlap"

# write the golden image over the jump page
tests/flash/mutate.py place "$build/good.bin" "$build/late.bin" --offset 0x700000 --bit "$build/golden.bit" > /dev/null
expect_fail "golden image reaching the jump page" "$build/late.bin" 0x700000 "jump command" "golden bitstream"

# point the jump command at the field image
tests/flash/mutate.py jump "$build/good.bin" "$build/jump.bin" --offset 0x000000 > /dev/null
expect_fail "jump to the wrong address" "$build/jump.bin" $golden "jump command"

# pack the golden image for another device
assemble "$build/idcode.bin" "$build/golden_45f.bit" $golden || fail "assembly failed"
expect_fail "golden image with the LFE5U-45F IDCODE" "$build/idcode.bin" $golden "golden idcode"

# give a golden address off a 64 KB boundary
cp "$build/good.bin" "$build/unaligned.bin"
expect_fail "golden address off a 64 KB boundary" "$build/unaligned.bin" 0x408000 "layout"

# put a golden image packed from the working tree beside the golden flow's record
assemble "$build/tree.bin" "$build/golden_tree.bit" $golden || fail "assembly failed"
expect_fail "golden image from the working tree, golden flow record kept" "$build/tree.bin" $golden \
    "golden sha256"

# record a golden image built from the working tree as its golden flow would
cp "$build/tree.bin" "$build/tree_record.bin"
PROVENANCE=$build/provenance_tree.txt expect_fail "golden image built from the working tree" \
    "$build/tree_record.bin" $golden "golden commit"

# give no golden flow record
cp "$build/good.bin" "$build/no_record.bin"
PROVENANCE=$build/none.txt expect_fail "golden image without a record" "$build/no_record.bin" $golden \
    "golden commit" "golden sha256"

# give each image the other release's VERSION
cp "$build/good.bin" "$build/field_version.bin"
FIELD_SOURCE=$build/old_version.v expect_fail "field sources with the release 1.0 VERSION" \
    "$build/field_version.bin" $golden "field version"
cp "$build/good.bin" "$build/golden_version.bin"
PROVENANCE=$build/provenance_version.txt expect_fail "golden sources with the field image VERSION" \
    "$build/golden_version.bin" $golden "golden version"

# make the image longer than the flash
tests/flash/mutate.py grow "$build/good.bin" "$build/grown.bin" > /dev/null
expect_fail "image larger than the flash" "$build/grown.bin" $golden "flash size"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
