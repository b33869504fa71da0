#!/bin/bash
# Build the dual-boot SPI flash image
set -euo pipefail

seed=${1:-2}
config=build/pnr/seed$seed/oxted_tm.config
golden=${GOLDEN_DIR:-build/golden}
out=${FLASH_DIR:-build/flash}
mkdir -p "$out"
rm -f "$out"/field.bit "$out"/golden.bit "$out"/oxted_tm_flash.bin "$out"/oxted_tm_field.bin "$out"/flash_check.txt
[ -f "$config" ] || { echo "flash: no routed configuration at $config"; exit 1; }
for file in golden.bit provenance.txt; do
    [ -f "$golden/$file" ] || { echo "flash: no $golden/$file, run make golden first"; exit 1; }
done

# layout from the interface specification, Configuration flash
flash_size=0x800000
field_address=0x000000
golden_address=0x400000
field_usercode=0x4F544D46
golden_usercode=0x4F544D47

# pack the field image from the working tree's routed seed
# ecppack takes the USERCODE in decimal only
echo "flash: packing the field image from $config"
ecppack --spimode fast-read --usercode $((field_usercode)) --bootaddr $golden_address \
    "$config" "$out/field.bit"

# take the golden image that flow/golden.sh packed from its own commit
echo "flash: golden image from $golden/golden.bit"
cp "$golden/golden.bit" "$out/golden.bit"

# place the images and the jump command
# ecpmulti is not used, because it aborts on a golden image with one input
flow/flash_image.py --size $flash_size \
    --field "$out/field.bit" $field_address \
    --golden "$out/golden.bit" $golden_address \
    --output "$out/oxted_tm_flash.bin"

# cut the field region out for updates that leave the golden image alone
head -c $((golden_address)) "$out/oxted_tm_flash.bin" > "$out/oxted_tm_field.bin"

# check the result, the golden image's origin and each image's VERSION
scripts/flash_check.py "$out/oxted_tm_flash.bin" --size $flash_size \
    --field $field_address --golden $golden_address \
    --field-usercode $field_usercode --golden-usercode $golden_usercode \
    --field-bit "$out/field.bit" --golden-bit "$out/golden.bit" \
    --golden-provenance "$golden/provenance.txt" --golden-commit "$(flow/golden.sh --commit)" \
    --golden-version 0x00010000 \
    --field-source rtl/host/host_regs.v --field-version 0x00010003 > "$out/flash_check.txt" \
    && status=0 || status=$?
cat "$out/flash_check.txt"
exit $status
