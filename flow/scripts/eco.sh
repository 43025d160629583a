#!/usr/bin/env bash
# ECO passes on the routed database: each repairs on the extraction of the one before, routes its changes
# and extracts again. The passes stop when one gains nothing, and a pass that made the design worse is dropped.
set -euo pipefail

build=$FLOW_BUILD
passes=$FLOW_ECO_PASSES
database=$build/route.odb
parasitics=$build/route.spef
summary=$build/reports/eco.txt

# setup wns, hold wns, slew violations and clock pins over the clock slew limit from a pass report's line
figures() {
  sed -n "s/^$1: setup ss wns \(\S*\) ps, hold ff wns \(\S*\) ps, slew violations \(\S*\), clock slew over limit \(\S*\)$/\1 \2 \3 \4/p" "$2"
}

: > "$summary"

# Pass 0 splits the clock leaves over FLOW_CLOCK_SLEW_LIMIT and nothing else. It is kept when it leaves fewer
# clock pins over the limit and no router violation.
FLOW_ECO_PASS=0 FLOW_ECO_DB=$database FLOW_ECO_SPEF=$parasitics \
  openroad -exit -no_init -threads "$FLOW_THREADS" flow/scripts/eco.tcl
report=$build/reports/eco_pass0.txt
if grep -q "^nothing to split$" "$report"; then
  echo "pass 0: no clock leaf over the limit" >> "$summary"
else
  read -r setup_before hold_before slew_before clock_before < <(figures before "$report")
  read -r setup_after hold_after slew_after clock_after < <(figures after "$report")
  violations=$(sed -n 's/^router violations \(\S*\)$/\1/p' "$report")
  if [[ -z "${clock_after:-}" || -z "${clock_before:-}" || -z "${violations:-}" ]]; then
    echo "pass 0: no figures in $report" >&2
    exit 1
  fi
  head -n 8 "$report" >> "$summary"
  if (( clock_after < clock_before && violations == 0 )); then
    echo "pass 0 kept" >> "$summary"
    database=$build/eco_pass0.odb
    parasitics=$build/eco_pass0.spef
  else
    echo "pass 0 dropped: clock slew not reduced or router violations left" >> "$summary"
  fi
fi

for pass in $(seq 1 "$passes"); do
  FLOW_ECO_PASS=$pass FLOW_ECO_DB=$database FLOW_ECO_SPEF=$parasitics \
    openroad -exit -no_init -threads "$FLOW_THREADS" flow/scripts/eco.tcl
  report=$build/reports/eco_pass$pass.txt
  read -r setup_before hold_before slew_before clock_before < <(figures before "$report")
  read -r setup_after hold_after slew_after clock_after < <(figures after "$report")
  if [[ -z "${clock_after:-}" || -z "${clock_before:-}" ]]; then
    echo "pass $pass: no figures in $report" >&2
    exit 1
  fi
  violations=$(sed -n 's/^router violations \(\S*\)$/\1/p' "$report")
  head -n 8 "$report" >> "$summary"

  # a pass is kept when it gains setup or clears slew or clock slew without losing any, and without a
  # router violation or a new hold miss
  keep=$(awk -v sb="$setup_before" -v sa="$setup_after" -v lb="$slew_before" -v la="$slew_after" \
    -v cb="$clock_before" -v ca="$clock_after" -v hb="$hold_before" -v ha="$hold_after" -v drv="$violations" \
    'BEGIN { gain = (sa > sb + 1.0 || la < lb || ca < cb);
             loss = (sa < sb - 1.0 || la > lb || ca > cb || (ha < 0 && ha < hb) || drv > 0);
             print (gain && !loss) ? 1 : 0 }')
  if [[ "$keep" != 1 ]]; then
    echo "pass $pass dropped: it gained nothing or lost ground" >> "$summary"
    break
  fi
  echo "pass $pass kept" >> "$summary"
  database=$build/eco_pass$pass.odb
  parasitics=$build/eco_pass$pass.spef
done

cp "$database" "$build/eco.odb"
echo "eco database: $(basename "$database")" >> "$summary"
