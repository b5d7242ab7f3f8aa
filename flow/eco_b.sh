#!/usr/bin/env bash
# B's timing ECO on routed A: the repairs and incremental global route
# (flow/eco.tcl with RDC_ECO_ROUTE=incremental), new guides around a full
# macro corner for the changed nets that cross it (flow/eco_b_reguide.tcl),
# then the detailed route (flow/detail_route.sh). The settings are those of
# flow/eco.sh.
# Usage: RDC_ECO_DB=6_final.odb RDC_ECO_RESULTS=DIR RDC_ECO_REPORTS=DIR RDC_VIEWS=DIR
#   RDC_ECO_ROUTE=incremental [RDC_ECO_MARGINS=...] [RDC_ECO_MAX_WIRE=UM] flow/eco_b.sh THREADS LOG_DIR
set -euo pipefail
threads="$1"
logs="$2"
flow="$(cd "$(dirname "$0")" && pwd)"
mkdir -p "$logs" "$RDC_ECO_RESULTS" "$RDC_ECO_REPORTS"

openroad -exit -no_init -threads "$threads" -log "$logs/eco.log" "$flow/eco.tcl"
openroad -exit -no_init -threads "$threads" -log "$logs/eco_reguide.log" "$flow/eco_b_reguide.tcl"
"$flow/detail_route.sh" "$threads" "$logs"
