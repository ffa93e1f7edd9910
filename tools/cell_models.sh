#!/bin/bash
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: tools/cell_models.sh OUTPUT.v" >&2
  exit 1
fi

# Delay-free models from the typical Liberty. Clock gates get none (UTIL-014).
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
gatesyn models \
  --lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  --lib "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" \
  -o "$1"
