#!/bin/bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
cd "$here/../.."
build=${BUILD:-build}

# The whole sign-off runs of both levels, which must have run first.
exec python3 "$here/ir_drop.py" --run "${ENGINE_DESIGN:-zoom_engine}=${ENGINE_RUN:-$build/signoff/engine_full}" \
  "${TOP_DESIGN:-bagworm_spec}=${TOP_RUN:-$build/signoff/top_full}"
