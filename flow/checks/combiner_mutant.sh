#!/bin/bash
set -uo pipefail

build=$1
patch_file=$2

rm -rf "$build"
mkdir -p "$build"
if [ ! -s "$patch_file" ]; then
  echo "combiner-mutant: no patch $patch_file"
  exit 1
fi

# the mutated combiner under its own module name, beside the original
cp rtl/bre_combiner.sv "$build/bre_combiner_mutant.sv"
if ! patch -s "$build/bre_combiner_mutant.sv" < "$patch_file"; then
  echo "combiner-mutant: $patch_file does not apply to rtl/bre_combiner.sv"
  exit 1
fi
sed -i 's/^module bre_combiner (/module bre_combiner_mutant (/' "$build/bre_combiner_mutant.sv"
if ! grep -q '^module bre_combiner_mutant (' "$build/bre_combiner_mutant.sv"; then
  echo "combiner-mutant: no module bre_combiner in the patched file"
  exit 1
fi

# A beat without samples has products that sum to zero in the combiner on its own. The proof below takes
# this as an assumption in place of the products.
if ! timeout 600 yosys -p "read_slang --top bre_combiner rtl/bre_combiner.sv; prep -top bre_combiner; flatten; \
    sat -seq 2 -set-at 1 operand 0 -prove-skip 1 -prove sum_next 0 -verify" > "$build/products.log" 2>&1; then
  echo "COMBINER-MUTANT FAIL: products of a beat without samples not proved zero, see $build/products.log"
  exit 1
fi
echo "products of a beat without samples sum to zero: proved"

# Property-directed reachability and k-induction run side by side, and the first to decide ends the run. Either
# proves the assertions for every reachable state or gives a trace that breaks one. Within the time-out they
# may do neither, which fails the check. A solver step is half a clock period, and the induction needs nine.
cat > "$build/combiner_mutant.sby" <<EOF
[options]
mode prove
depth 12
multiclock on

[engines]
abc pdr
smtbmc yices

[script]
read_verilog -formal -sv combiner_mutant_clock.sv
read_slang --extern-modules --top combiner_mutant bre_clock_gate.sv ICGx1_ASAP7_75t_L.v bre_combiner.sv bre_combiner_mutant.sv bre_covariance.sv combiner_mutant.sv
prep -top combiner_mutant
flatten
setundef -zero -init
opt -full
cutpoint w:u_original.sum_next w:u_mutant.sum_next
opt -full

[files]
$PWD/flow/checks/combiner_mutant_clock.sv
$PWD/rtl/bre_clock_gate.sv
$PWD/tb/models/ICGx1_ASAP7_75t_L.v
$PWD/rtl/bre_combiner.sv
bre_combiner_mutant.sv
$PWD/rtl/bre_covariance.sv
$PWD/flow/checks/combiner_mutant.sv
EOF

(cd "$build" && timeout 5400 sby -f combiner_mutant.sby > sby.log 2>&1)
status=$?
grep -E "summary|DONE" "$build/sby.log"

if [ $status -eq 0 ] && grep -q "DONE (PASS" "$build/sby.log"; then
  echo "COMBINER-MUTANT PASS $(basename "$patch_file"): proved for every reachable state"
  exit 0
fi
trace=$(ls "$build"/combiner_mutant/engine_*/trace.vcd 2> /dev/null | head -n 1)
if grep -q "DONE (FAIL" "$build/sby.log" && [ -n "$trace" ]; then
  echo "COMBINER-MUTANT FAIL $(basename "$patch_file"): counterexample in $trace"
else
  echo "COMBINER-MUTANT FAIL $(basename "$patch_file"): no proof (exit status $status), see $build/sby.log"
fi
exit 1
