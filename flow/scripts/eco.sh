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

# A pass whose detailed route stops on a pin without an access point (DRT-1231) writes "router stopped" lines
# instead of its figures. It runs again in a new session with the wires of the named pins' nets taken off too
# (attempt 2), then with every signal wire taken off (attempt 3); a stop in the third drops the pass.
run_pass() {
  local report=$build/reports/eco_pass$1.txt
  local pins=""
  local attempt
  for attempt in 1 2 3; do
    rm -f "$report"
    FLOW_ECO_PASS=$1 FLOW_ECO_DB=$database FLOW_ECO_SPEF=$parasitics FLOW_ECO_ATTEMPT=$attempt \
      FLOW_ECO_STOPPED_PINS="$pins" openroad -exit -no_init -threads "$FLOW_THREADS" flow/scripts/eco.tcl
    if ! grep -q "^router stopped: " "$report"; then
      if (( attempt > 1 )); then
        echo "pass $1 routed at attempt $attempt" >> "$summary"
      fi
      return
    fi
    cp "$report" "$build/reports/eco_pass$1_stopped$attempt.txt"
    grep "^router stopped: " "$report" | sed "s/^/pass $1, attempt $attempt: /" >> "$summary"
    pins="$pins $(sed -n 's/^router stopped: Pin \(\S*\) does not have access point$/\1/p' "$report" | tr '\n' ' ')"
  done
}

# true when the pass's report says that its detailed route stopped, and the pass is dropped
stopped() {
  local report=$build/reports/eco_pass$1.txt
  if grep -q "^router stopped: " "$report"; then
    grep "^router stopped: " "$report" | sed "s/^/pass $1: /" >> "$summary"
    echo "pass $1 dropped: its detailed route stopped in three attempts" >> "$summary"
    return 0
  fi
  return 1
}

# Pass 0 splits the clock leaves over FLOW_CLOCK_SLEW_LIMIT and nothing else. It is kept when it leaves fewer
# clock pins over the limit and no router violation.
run_pass 0
report=$build/reports/eco_pass0.txt
if grep -q "^nothing to split$" "$report"; then
  echo "pass 0: no clock leaf over the limit" >> "$summary"
elif stopped 0; then
  :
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
  run_pass "$pass"
  report=$build/reports/eco_pass$pass.txt
  if stopped "$pass"; then
    break
  fi
  read -r setup_before hold_before slew_before clock_before < <(figures before "$report")
  read -r setup_after hold_after slew_after clock_after < <(figures after "$report")
  if [[ -z "${clock_after:-}" || -z "${clock_before:-}" ]]; then
    echo "pass $pass: no figures in $report" >&2
    exit 1
  fi
  violations=$(sed -n 's/^router violations \(\S*\)$/\1/p' "$report")
  head -n 8 "$report" >> "$summary"

  # a pass is kept when it gains setup, hold where hold missed, or clears slew or clock slew without losing any,
  # and without a router violation or a new hold miss
  keep=$(awk -v sb="$setup_before" -v sa="$setup_after" -v lb="$slew_before" -v la="$slew_after" \
    -v cb="$clock_before" -v ca="$clock_after" -v hb="$hold_before" -v ha="$hold_after" -v drv="$violations" \
    'BEGIN { gain = (sa > sb + 1.0 || la < lb || ca < cb || (hb < 0 && ha > hb + 1.0));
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
