The combiner's partial_valid stuck at 1
=======================================

The function runs of the sign-off leave one control survivor in the combiner::

  note: survivor 108 (control): rtl/bre_combiner.sv:319: u_combiner.partial_valid stuck at 1

``partial_valid`` marks a beat of the product stage that carries interference samples. Stuck at 1, it
raises ``imr_valid`` in every cycle, so the covariance sets commit every beat of their pipeline. The
mutant is not equivalent at the combiner's ports, where ``imr_valid`` differs in every cycle without
samples. Two effects reach the sets:

- A beat without samples has zero products and a count of zero, so its commit writes the set's own value
  back (the covariance's pipeline keeps the latest result valid for exactly this case).
- In the two cycles after a reset, the product and sum stages still hold a beat from before it, because
  only their valid bits are reset. The mutant commits that stale beat to the set of its carrier. The next
  occasion of that carrier clears the set when its opening beat commits, and a report reads no set that
  has not been opened since the reset, because ``bre_input`` clears every ``occasion_open`` at reset and
  the first symbol of a carrier after it always opens.

No bench run can see either effect, so the mutant stays a survivor and no test was added.

The proof
---------

``make combiner-mutant`` compares the original combiner with one patched by
``tests/cases/combiner_partial_valid_stuck_1.patch``, each driving its own ``bre_covariance``, from a start
of zeros. It asserts that every combiner output other than ``imr_valid`` is equal, and that the sums,
count and saturation flag of every carrier opened since the last reset are equal in both, with the
selected covariance output. Helper assertions on the table read and the latest result of opened carriers
make the property inductive. The environment is held to what the design guarantees:

- at most two interference samples a beat, which the decoder's selection ensures;
- ``scan_en`` at 0, since shift opens every set's clock gate and writes the latest result into it.

The products are replaced by a cut point with the assumption that a beat without samples sums to zero.
The script first proves that assumption on the combiner alone with ``sat`` (two cycles, operand zero at
the first). The clock gates are the ``ICGx1`` model of ``tb/models``, with ``multiclock`` and the clock
forced to toggle at every solver step. PDR and k-induction run side by side, and only a pass from one of
them is a proof.

``make combiner-mutant-fault`` runs the same script on ``partial_valid`` stuck at 0, which drops every
interference beat. It gave a counterexample in 7 cycles::

  summary: engine_1 (smtbmc yices) returned FAIL for basecase
  summary:   failed assertion combiner_mutant._witness_.check_20432 at combiner_mutant.sv:177.9-177.75 step 14
  COMBINER-MUTANT FAIL combiner_partial_valid_stuck_0.patch: counterexample in .../engine_1/trace.vcd

Result
------

The run of ``make combiner-mutant`` with the default depth of 20 solver steps (10 cycles) gave::

  products of a beat without samples sum to zero: proved
  engine_1.induction: Temporal induction successful.
  engine_1.induction: Status returned by engine for induction: pass

The induction closed over nine steps (the step-11 query of 20). The base case had passed steps 0 to 16
when the run was stopped after 15 minutes, so it covers the nine steps that the induction needs, but the
tool gave no verdict and the check did not pass in that run. PDR had not finished either. The script now
asks for a depth of 12, which covers the induction's nine steps with a shorter base case.

The run of ``make combiner-mutant`` at depth 12 (commit of this record's change) passed::

  products of a beat without samples sum to zero: proved
  SBY 20:52:06 [combiner_mutant] summary: successful proof by k-induction.
  SBY 20:52:06 [combiner_mutant] DONE (PASS, rc=0)
  COMBINER-MUTANT PASS combiner_partial_valid_stuck_1.patch: proved for every reachable state

The proof holds at the combiner and covariance pair under the assumptions above. That a report reads no
set that has not been opened since reset rests on the reading of ``bre_input`` given above; it is not part
of the proof.
