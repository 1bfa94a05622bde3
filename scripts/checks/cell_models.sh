#!/usr/bin/env bash
set -euo pipefail
kit="$1"
output="$2"
mkdir -p "$(dirname "$output")"
shopt -s nullglob
sources=("$kit"/asap7sc7p5t_*_RVT_TT_*.v)
if [ ${#sources[@]} -ne 5 ]; then
    echo "expected the kit's five RVT model files in $kit, found ${#sources[@]}" >&2
    exit 1
fi

# The kit models only its RVT cells. A cell's function is the same in
# every flavour, so each model is written once more under the LVT and SLVT
# names. Flop and latch outputs get 10 ps, because with zero-delay clock
# trees a register behind a deeper tree would otherwise take the new value
# of its neighbour in the same edge.
for flavour in R L SL; do
    for source in "${sources[@]}"; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\tbuf (Q\(N\?\), int_fwire_IQ\(N\?\));/\tbuf #(0.01) (Q\1, int_fwire_IQ\2);/' \
            "$source"
    done
done > "$output.tmp"

delayed=$(grep -c 'buf #(0.01)' "$output.tmp" || true)
if [ "$delayed" -eq 0 ]; then
    echo "no register output found to delay in the kit's models" >&2
    exit 1
fi
mv "$output.tmp" "$output"
echo "cell models: $(grep -c '^module' "$output") cells, $delayed register outputs delayed, in $output"
