Function runs
=============

Each is ``signoff run signoff/sharpbill_bre.toml --only lock,design,bench,coverage,mutants``.

fn-2: the reworked front end
----------------------------

RTL of f010ff5 with the bench of f38bee0. Bench 11 of 11 items, re_per_cycle 4.000,
report_latency_cycles 125, coverage 3 of 3 items. Mutants: 24 of 30 over all modules (80%, bar 85%),
18 of 20 in control logic. Survivors: the energy logarithm's bit 30 (no energy that large), carrier 7's
covariance set gate held open (no case set carrier 7's IMR against another carrier's commits), the
decoder's second-resource select, the history wrapper's posted-write forwarding, the reset
synchronizer's test_mode bypass (no run with test_mode = 1), a rejected configuration on carriers 4
to 7, the combiner's ``partial_valid`` and the decoder's symbol-4 select of entry 17. The mutant bar
stood in the pending list until fn-3.

fn-3: the stronger bench
------------------------

RTL of 66c02e1 (frozen) with the bench of d27489a: a new run ``carriers`` over all eight carriers and
all 24 entries on every symbol, energies at every log2 input bit and per-field saturation in ``sinr``,
every entry beside entry 0 in ``sequence``, and the reset tests again with ``test_mode = 1``.

Bench 14 of 14 items, eleven runs in 24.8 s; lines 100% (1,792 of 1,792), branches 99.5% (579 of 582).
Mutants: 29 of 30 over all modules (96.7%), 19 of 20 in control logic (95%). Survivors: the history
wrapper's posted-write forwarding (a read comes at least 4 cycles after a write to the staging bank
and 39 to the committed bank, even with eight reports queued, and the wrapper forwards only within one
cycle), and the combiner's ``partial_valid`` stuck at 1, which makes a beat without samples rewrite a
set with its own value; it is believed equivalent, with no proof. The three branches not reached are a
constant branch of the combiner's heap, the covariance count's saturation at 65,535 (an occasion has
at most 28,672 samples) and the history wrapper's forwarding.

fn-4: the registered entry-read select and the review cases
-----------------------------------------------------------

``make function THREADS=3`` on 1f9ec6b: RTL of ed19b1d (the register file's entry-read select decoded a
cycle ahead of the read) with the bench of 1f9ec6b (directed occasions for DR-18 in ``sinr`` and DR-20 in
``capture``, and the handshake monitor of DR-19 in ``reset_phases``). Bench 14 of 14 items, RTL
simulation 29.5 s; lines 100%, branches 99.5%. Mutants: 96.7% over all modules and 95% in control logic,
with the same two survivors as fn-3 (the history wrapper's forwarding, which the report order never
reaches, and the combiner's ``partial_valid`` stuck at 1, now proved equivalent at the covariance sets
by ``make combiner-mutant``). The same run on ed19b1d's bench, before the review cases, gave the same
figures.

Interface corrections: capture's idle point and reports under a stopped report stream
------------------------------------------------------------------------------------

Documents and the case generator only, RTL and bench unchanged. A read of ``bre_capture`` and
``bre_output`` shows capture returning to idle when the output takes the drain's last beat into its
two-beat buffer (head and skid registers), where the interface had said after its last packet; with
``m_axis_rpt_tready`` low an arm after a drain of one or two beats is therefore taken. The interface now
says so, gives the window in which an arm may find capture busy or idle, and states that a report
starts only once the one before has entered the output buffer, the latency bound for up to 40 pairs,
the start of the count for a last symbol without ``tlast``, 300 cycles for each queued report, and the
first edge for ``s_axis_re_tready`` with ``test_mode`` high. The case generator now refuses an arm that
meets a drain under a stopped report stream; ``model/gen_cases.py --check`` on 80a889b still matches all
16 case files, and the model test of the refusal fails on the generator before it. No bench run was
made for these changes.
