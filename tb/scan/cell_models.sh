#!/usr/bin/env bash
# ===========================================================================
# cell_models.sh  Kit cell models for every threshold flavour
# ===========================================================================
set -euo pipefail

stdcell=$1
out=$2

# The kit ships RVT models only, while the slice is built mostly from LVT and
# SLVT cells. The same function is compiled under each suffix, renaming the
# modules only, so the user primitives keep one definition.
sources=(
  "$stdcell"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  "$stdcell"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  "$stdcell"/asap7sc7p5t_AO_RVT_TT_201020.v
  "$stdcell"/asap7sc7p5t_OA_RVT_TT_201020.v
  "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  "$stdcell"/empty.v
)
for file in "${sources[@]}"; do
  [ -r "$file" ] || { echo "cell model missing: $file"; exit 1; }
done

mkdir -p "$(dirname "$out")"
{
  cat "${sources[@]}"
  for vt in L SL; do
    cat "${sources[@]}" | sed -E "s/^(module [A-Za-z0-9]+_ASAP7_75t)_R\b/\1_$vt/"
  done
} > "$out.new"
mv "$out.new" "$out"
