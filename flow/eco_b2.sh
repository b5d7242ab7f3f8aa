#!/usr/bin/env bash
# B's second pass on B's routed first pass: the repairs and incremental global
# route (flow/eco_b2.tcl), fresh guides for the nets that it routes again
# (flow/eco_renet.tcl), then the detailed route (flow/detail_route.sh)
# Usage: RDC_ECO_DB=6_1_fill.odb RDC_ECO_START=eco_start.tcl RDC_ECO_RESULTS=DIR
#   RDC_ECO_REPORTS=DIR RDC_VIEWS=DIR [RDC_ECO_MARGINS=...] [RDC_ECO_MAX_WIRE=UM]
#   flow/eco_b2.sh THREADS LOG_DIR
set -euo pipefail
threads="$1"
logs="$2"
flow="$(cd "$(dirname "$0")" && pwd)"
mkdir -p "$logs" "$RDC_ECO_RESULTS" "$RDC_ECO_REPORTS"

openroad -exit -no_init -threads "$threads" -log "$logs/eco_b2.log" "$flow/eco_b2.tcl"
RDC_RENET_LIST="$RDC_ECO_REPORTS/eco_renet.txt" \
  openroad -exit -no_init -threads "$threads" -log "$logs/eco_renet.log" "$flow/eco_renet.tcl"
"$flow/detail_route.sh" "$threads" "$logs"
