#!/bin/bash
# Golden image from the release 1.0 commit
set -euo pipefail
cd "$(dirname "$0")/.."

golden_commit=aa35ff2a2e8af0218cf131bb76befcb9eda4a615
golden_seed=2

# checksums of the release 1.0 run's bitstream and golden image at that commit
release_plain_sha256=ea2bc2979cc6b7312fa1bd70b8648fbbeba5970db61aa9a77f2f861001a9ded5
release_golden_sha256=e034aac8f8cc42118e6eb427d71597dc12a4e34f55a5eb1c1038c63f59ffb399

# describe what the rebuild depends on besides this script
describe() {
    echo "commit $golden_commit"
    echo "seed $golden_seed"
    yosys -V
    nextpnr-ecp5 --version 2>&1 | head -1
    ecppack --version 2>&1 | head -1
    python3 --version
}

# print the commit for other scripts, or the stage inputs for the stage cache
case "${1:-}" in
--commit)
    echo "$golden_commit"
    exit 0 ;;
--inputs)
    describe > "$2"
    exit 0 ;;
esac

out=build/golden
source_dir=$out/source
rm -rf "$source_dir" "$out"/plain.bit "$out"/golden.bit "$out"/provenance.txt "$out"/record.md

# The commit's own stage cache knows nothing of the tools, so clear its
# build folder whenever the commit or a tool version changes.
mkdir -p "$out"
describe > "$out/inputs_now.txt"
if ! cmp -s "$out/inputs_now.txt" "$out/work/inputs.txt"; then
    echo "golden: commit or tools changed, clearing $out/work"
    rm -rf "$out/work"
fi
mkdir -p "$out/work"
mv "$out/inputs_now.txt" "$out/work/inputs.txt"

# A shallow clone lacks the commit, so stop with the cure rather than
# build anything else under its name.
if ! git cat-file -e "$golden_commit^{commit}" 2> /dev/null; then
    echo "golden: commit $golden_commit is not in this repository's history"
    [ "$(git rev-parse --is-shallow-repository)" = true ] \
        && echo "golden: the clone is shallow, run 'git fetch --unshallow' first"
    exit 1
fi

# extract the commit's own tree, never the working tree
echo "golden: extracting $golden_commit into $source_dir"
mkdir -p "$source_dir"
git archive "$golden_commit" | tar -x -C "$source_dir"
ln -s ../work "$source_dir/build"

# compare every extracted file with its blob in the commit
git ls-tree -r "$golden_commit" | awk '{print $3 "\t" $4}' | sort -k2 > "$out/tree_expected.tsv"
cut -f2 "$out/tree_expected.tsv" | sed "s|^|$source_dir/|" | git hash-object --stdin-paths > "$out/tree_hashes.txt"
paste "$out/tree_hashes.txt" <(cut -f2 "$out/tree_expected.tsv") | sort -k2 > "$out/tree_found.tsv"
extra=$(find "$source_dir" -path "$source_dir/build" -prune -o -type f -print | sed "s|^$source_dir/||" \
    | sort | comm -13 <(cut -f2 "$out/tree_expected.tsv") -)
files=$(wc -l < "$out/tree_expected.tsv")
if ! cmp -s "$out/tree_expected.tsv" "$out/tree_found.tsv" || [ -n "$extra" ]; then
    echo "golden: the extracted tree differs from $golden_commit"
    diff "$out/tree_expected.tsv" "$out/tree_found.tsv" | head -5 || true
    echo "$extra" | head -5
    exit 1
fi
echo "golden: $files files match the commit"

# run the commit's own flow with its own build folder
echo "golden: synthesis and place and route of seed $golden_seed with the commit's own flow"
start=$(date +%s)
PYTHONDONTWRITEBYTECODE=1 make -C "$source_dir" --no-print-directory pnr SEED=$golden_seed > "$out/flow.log" 2>&1 \
    || { tail -20 "$out/flow.log"; echo "golden: the commit's flow failed"; exit 1; }
echo "golden: flow finished in $(( $(date +%s) - start )) s"
routed=$out/work/pnr/seed$golden_seed
(cd "$source_dir" && PYTHONDONTWRITEBYTECODE=1 python3 flow/timing_summary.py "build/pnr/seed$golden_seed") > "$out/timing.txt"
tail -2 "$out/timing.txt"

# the tree must still be the commit after its flow ran
find "$source_dir" -path "$source_dir/build" -prune -o -type f -print | sort | sed "s|^$source_dir/||" \
    | comm -3 <(cut -f2 "$out/tree_expected.tsv") - > "$out/tree_changes.txt"
cut -f2 "$out/tree_expected.tsv" | sed "s|^|$source_dir/|" | git hash-object --stdin-paths \
    | cmp -s - "$out/tree_hashes.txt" || echo "content changed" >> "$out/tree_changes.txt"
if [ -s "$out/tree_changes.txt" ]; then
    echo "golden: the commit's flow changed its own tree"
    head -5 "$out/tree_changes.txt"
    exit 1
fi

# read VERSION from the sources the image was built from
version=$(sed -n "s/.*localparam VERSION_VALUE *= *32'h\([0-9A-Fa-f_]*\);.*/0x\1/p" \
    "$source_dir/rtl/host/host_regs.v" | tr -d _)
[ -n "$version" ] || { echo "golden: no VERSION_VALUE in rtl/host/host_regs.v"; exit 1; }
echo "golden: VERSION $version in the commit's rtl/host/host_regs.v"

# pack the plain bitstream as the commit's flow/bitstream.sh does
ecppack --spimode fast-read "$routed/oxted_tm.config" "$out/plain.bit"

# pack the golden image as flow/flash.sh did at the release
# ecppack takes the USERCODE in decimal only
golden_usercode=0x4F544D47
field_address=0x000000
ecppack --spimode fast-read --usercode $((golden_usercode)) --bootaddr $field_address \
    "$routed/oxted_tm.config" "$out/golden.bit"

# record where the image came from
{
    echo "commit $golden_commit"
    echo "tree unmodified, $files files match the commit"
    echo "seed $golden_seed"
    echo "version $version"
    echo "usercode $golden_usercode"
    echo "bootaddr $field_address"
    echo "plain_sha256 $(sha256sum "$out/plain.bit" | cut -d' ' -f1)"
    echo "golden_sha256 $(sha256sum "$out/golden.bit" | cut -d' ' -f1)"
} > "$out/provenance.txt"
cat "$out/provenance.txt"

# compare with the release 1.0 record
python3 flow/golden_record.py "$out" --release-record runs/release_1.0.md --seed $golden_seed \
    --plain-sha256 $release_plain_sha256 --golden-sha256 $release_golden_sha256 > "$out/record.md"
tail -1 "$out/record.md"
