#!/usr/bin/env bash
# A's third pass on the routed second pass: the repairs and incremental global
# route (flow/eco_fix.tcl), then the detailed route (flow/detail_route.sh)
# Usage: RDC_ECO_DB=6_1_fill.odb RDC_ECO_RESULTS=DIR RDC_ECO_REPORTS=DIR RDC_VIEWS=DIR
#   RDC_ECO_SDC=SDC [RDC_FIX_HOLD_MARGIN=NS] flow/eco_fix.sh THREADS LOG_DIR
set -euo pipefail
threads="$1"
logs="$2"
flow="$(cd "$(dirname "$0")" && pwd)"
mkdir -p "$logs" "$RDC_ECO_RESULTS" "$RDC_ECO_REPORTS"

openroad -exit -no_init -threads "$threads" -log "$logs/eco_fix.log" "$flow/eco_fix.tcl"
"$flow/detail_route.sh" "$threads" "$logs"
