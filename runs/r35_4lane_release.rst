.. =============================================================================
.. r35_4lane_release.rst : the derivative's bars, verification and release
.. =============================================================================

=======================================================================
r35 Derived Bars, Coverage, Mutants and Release of fast_decoder_4lane
=======================================================================

Release 1.3's sign-off had stopped at design review D6: two bench runs missed release
1.1's bar of 0.98 at four lanes, bounded by the 128-bit ingress (runs/r33, r34). This
record covers the bars derived from the ingress feed rate, the bench, coverage and
mutants that follow from them, the derivative's sign-off and release runs, and a
whole ``make signoff`` from a clean checkout. Every run was made on 2026-12-22 on the
final DEF of runs/r33 (sha256 a10d6c118163), which no step changed.

1 Bars
======

The derivative's generator (derivative/model.patch) holds each measured phase to 0.98
times the lesser of the lane's bound for its message shape and the ingress feed rate
``F / (B + P)`` of interface section 9.2, with the start beat's one-cycle hold
counted. It counts ``F``, ``B`` and ``P`` from the packets that it writes, keeps them
on the run (``Bar`` records) and prints each bar with its bound in its log
(build/4lane/checks/vectors.log). scripts/ingress_bound.py now reads those records
instead of counting again. ``make 4lane-ingress-bound`` gave the following at four
lanes, in fields per lane per cycle::

    run             figure                                   lane packets beats fields unheld   held    bar
    peak_workload   fields_per_lane_cycle                    1.0000    64   256   1024 4.0000 3.2000  0.980
    long_packets    fields_per_lane_cycle_1400_interleaved   1.0000     4   352    328 0.9318 0.9213  0.903
    short_messages  fields_per_lane_cycle_3field             1.0000    32    96    288 3.0000 2.2500  0.980
    short_messages  fields_per_lane_cycle_2field             0.6667    24    72    192 2.6667 2.0000  0.653
    short_messages  fields_per_lane_cycle_1field             0.3333    24    96    126 1.3125 1.0500  0.327
    short_messages  fields_per_lane_cycle_mixed              0.6667    24    96    192 2.0000 1.6000  0.653
    short_messages  fields_per_lane_cycle_3field_items       1.0000    24    96     90 0.9375 0.7500  0.735
    2 phases fed below their lane bound

At three lanes every phase is fed at 1.0 or more (the 55-byte phase at exactly 1.0000,
90 fields in 72 beats of 18 packets), so every bar is release 1.1's. ``make
4lane-check-three-lanes`` compared the generator's output at ``--lanes 3`` with
release 1.1's vectors (build/eco/src/tb/vectors) by ``diff -r`` and found them equal,
both before and after the cases of section 3 were added.

``make 4lane-test-unheld-bar`` writes ``short_messages`` with ``--unheld-start-beats``,
which leaves the hold out of every feed rate, and runs the bench on the RTL in a
folder of its own. The 55-byte phase's bar became 0.919, and the bench failed on that
phase alone::

    bar of fields_per_lane_cycle_3field_items: 0.919
    [2718] mismatch: fields_per_lane_cycle_3field_items is 0.7500, below 0.919

2 Bench
=======

``signoff run signoff/fast_decoder_4lane.toml --only lock,design,bench,gatesim,coverage,mutants``
passed all twelve runs on the RTL, and ``--only gatesim`` all twelve on the
synthesized and on the final netlist from the four starts each (24 of 24 runs, 233
s), with the derived bars. Both failed only because the pending rows of the bench,
coverage, mutants and gatesim no longer covered a failure, and the rows were removed.
In the first of them gatesim could not start, because this machine's build had not
yet written the run-time Liberty copies of the SRAMs (``make macro-liberty``). The measured rates are given with their bars in section 14.2 of the
specification; the peak workload reached 0.9966 and the latency 13 cycles.

3 Coverage and mutants
======================

On the derivative's RTL copy, with release 1.1's cases at four lanes and the derived
bars, coverage reached 99.7% of lines and 98.0% of branches, and the mutant check
caught 28 of 30 and 16 of 20, which passes its bars, with six survivors. Each was
answered as follows (tests/cases/mutants/README.rst, section 6).

=====  ========================================  ========================================
No.    Change                                    Answer and result
=====  ========================================  ========================================
28     lane 3 dictionary: ``poison_hit`` lost    generator case in ``sequence``: a decode
       when a write meets a poison operation     error poisons an entry as a present copy
                                                 writes it; caught (channel 87 read with
                                                 poison 0)
30     lane 2 tokenizer: ``window_valid[10]``    release 1.0's survivor 30; proved
       stuck at 1                                equivalent at ``LANES = 4`` (18 s)
94     lane 0 tokenizer: running OR of           pairs bench fails on its patch
       ``two_earlier[16]`` inverted              (``ends at 14 and 16, has_second 0``)
98     lane 1 tokenizer: ``low_valid`` stuck at  release 1.0's survivor 95; proved
       1 in ``offer_second``                     equivalent at ``LANES = 4`` (30 s)
100    re-seed stage: ``rec_valid`` set, not     release 1.0's survivor 103; proved by
       cleared, after the last record            model checking at ``LANES = 4`` (below)
103    lane 3 tokenizer: ``masked_stop[21]``     generator case in ``long_packets``: three
       lost from ``two_earlier``                 item ends late in the window; caught (the
                                                 run hangs); the pairs bench also fails
                                                 (``ends at 14 and 21, second_next 14``)
=====  ========================================  ========================================

The generator's new cases were tried against the check's own mutated model
(``mutants/bench0`` of the first run, with ``+signoff_mutant=N``) before the check was
run again. A first attempt for mutant 103 with random runs of short items did not
reach it; the cases kept place the three ends deliberately. For mutant 94 the check
names no bit. Its select was traced in the check's mutated netlist to the third OR of
the chain of fifteen that ends in ``second_at[16]``, which only delays items and
therefore passes every bench run with the same cycle counts.

With the two cases, the check's second run caught 29 of 30 (96.7%) and 17 of 20
(85%; mutant 103 counts as hung), against release 1.1's 29 of 30 and 18 of 20, with
coverage unchanged at 99.7% and 98.0%. Its survivors are 30, 94, 98 and 100. The
sequence run grew from 5,090 to 11,900 cycles and long_packets from 5,150 to 7,670.

The pairs bench (tests/cases/tokenizer_pairs_unit_tb.sv) passed on the derivative's
tokenizer with 33,854 cycles checked, 28,493 of them with two item ends and 5,386 of
those past the low beat, and failed on the patches of mutants 94 and 103 (``make
4lane-test-tokenizer-pairs``, 1 s).

``make 4lane-mutant-proofs`` proved mutants 30 and 98 equivalent at ``LANES = 4``.
The re-seed stage's proof of mutant 100 ended without an answer three times: with
the release's budget of 30 minutes (exit 2 when its search used up its share at
1,143 s), with 90 minutes and 6 threads (exit 2 after 15 minutes, no relation found
between the registers), and with ``--unset-registers chosen_after_reset``, which lets
the stage's unreset registers start at any value chosen after the reset (exit 2 after
21 minutes of a 60-minute budget, no relation found). At three lanes the same harness
proves the mutant equivalent (tests/cases/mutants/README.rst, section 4), and the
stage's RTL is the same file. ``make 4lane-mutant-proofs`` therefore fails on
mutant 100.

The open model checker stood in for that step. ``make 4lane-mutant-100-pdr`` puts
the harness on the derivative's stage and on the mutated stage into one miter
(tests/cases/mutants/reseed_miter.sv), which asserts every output equal in every
cycle after two cycles of reset, with every register starting at zero as in the
sign-off mutant check's own proofs. A first run without the zero start found the
outputs different at step 3, from record registers that no reset sets and that
started differently in the two copies. With it, ABC's ``pdr`` proved the miter at
``LANES = 4`` in 445 s (SymbiYosys, ``DONE (PASS, rc=0)``). ``make
4lane-test-mutant-100-pdr`` put the bench-killed mutants ``killed_010_ready`` and
``killed_rec_valid_early`` through the same miter, and the checker found each
different, at ``rsd_tready`` in steps 7 and 23, in 6 s together.

4 Sign-off with the record
==========================

``make signoff-4lane CHECK_THREADS=8`` at commit 6fed0da, on the main build, ran::

    SIGNOFF PASS fast_decoder_4lane: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

in 1,263 s, with bench, gatesim (24 of 24), coverage, mutants, the goals (the die
area of 34,047.65 um2 inside the locked 34,047.5 to 34,048.0) and the rest judged.
``runs/signoff.csv`` gained the bench's per-phase rate figures and was committed
(2d7f5ee). The figures of the layout are those of runs/r33: setup +20.2 ps at SS,
hold +9.2 ps at FF, 63.30 mW, drop 1.51% and 1.25% (estimates), 86,486 placed cells.
The equivalence of the final netlist with the derivative's RTL passed. The own checks
and hand-off failed on the first pass only because this machine lacked matplotlib
for the IR map (``No module named 'matplotlib'``); after ``python3 -m pip install -r
requirements.txt`` both ran again and passed, the IR map at 1.89% and 1.56% at 1.25
times peak, and ``make 4lane-integration-figures`` left the generated tables of
doc/integration_4lane.rst unchanged.

5 Release run
=============

``signoff run signoff/fast_decoder_4lane.toml --release -j 8`` at commit 2d7f5ee, on
the main build and with its own output folder, judged the same final DEF
(a10d6c118163) from 17:54 to 18:19 UTC (1,474 s) and exited 0::

    SIGNOFF PASS fast_decoder_4lane: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The release run admits no pending row, and the pending list is empty. Its record
check compared the run's figures with runs/signoff.csv as committed in section 4 and
passed all 28 items. The goals check judged the die area against the locked goal
(4 of 4 items passed).

6 Clean-checkout make signoff
=============================

A fresh clone of commit 2d7f5ee, beside the locked limits and with an empty build
folder, ran ``make signoff`` from 17:56 UTC, beside the release run of section 5 and
the CI run of section 7. It built release 1.0 to GDS and ran its sign-off beside the
layouts of releases 1.1 and 1.2 and the derivative, then the derivative's sign-off,
and last the sign-off of releases 1.1 and 1.2 side by side, each with its
equivalence, own checks and hand-off. ``make signoff`` exited 0 after 4,992 s (1 h 23
min), with no configuration's list of failed steps written.

==================  =========================  ============  ===========  ==========  ========
Configuration       Sign-off verdict           Final DEF     Equivalence  Own checks  Hand-off
==================  =========================  ============  ===========  ==========  ========
fast_decoder        SIGNOFF PASS, 28 passed    b9007d02bcef  passed       all passed  passed
fast_decoder_4lane  SIGNOFF PASS, 28 passed    a10d6c118163  passed       all passed  passed
fast_decoder_eco    SIGNOFF PASS, 29 passed    e8c5e227efa1  passed       all passed  passed
fast_decoder_1g1    SIGNOFF PASS, 29 passed    9b08dba82d7a  passed       all passed  passed
==================  =========================  ============  ===========  ==========  ========

The four final DEFs are those of runs/r33, and each configuration's ``--record``
left runs/signoff.csv as committed in 2d7f5ee (the clone's ``git status`` was empty
afterwards). The own checks include the IR map of every configuration, which this
machine's Python packages allowed once requirements.txt was installed.

7 CI
====

``.ci/run`` in a fresh clone of commit 00f5753, with an empty HOME and at low priority
beside the clean-checkout run of section 6, gave ``ci: 16 passed, 0 failed`` in 378
s. Its derivative step now also runs the bench on the unheld 55-byte bar, which
failed as it must, and the tokenizer pairs bench on the RTL and on the two mutants.
Alone on the machine, fresh clones of commits 135e4d3 and 330f06a gave the same 16
passed in 357 s and 351 s. The model-checking targets of section 3 are not part of
CI.

8 Not run
=========

* The bench cases of section 3 are written at four lanes only, so that release 1.1's
  vectors stay byte for byte; release 1.1's bench does not have them.
* No second draw of mutants (``--seed 2``) was run on the derivative.
