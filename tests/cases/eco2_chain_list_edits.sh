# Two broken copies of a chain list: one flop fewer on chain 0 (short), and two
# neighbours of chain 0 swapped (swapped), each beside a link to the layout.
# Usage: sh tests/cases/eco2_chain_list_edits.sh BUILD_DIR OUT_DIR
set -e
source_dir=$(realpath "$1")
for case in short swapped; do
  mkdir -p "$2/$case"
  ln -sf "$source_dir/final.def" "$2/$case/final.def"
done
sed '100d' "$source_dir/scan_chains.txt" > "$2/short/scan_chains.txt"
awk 'NR == 100 {held = $0; next} NR == 101 {print; print held; next} {print}' "$source_dir/scan_chains.txt" \
  > "$2/swapped/scan_chains.txt"
