.. =============================================================================
.. r34_ingress_feed.rst : ingress feed rates and a whole make signoff
.. =============================================================================

=========================================================
r34 Ingress Feed Rates and a Whole Clean make signoff
=========================================================

1 Feed rates
============

The two bench runs that miss release 1.1's bar at four lanes (design review D6) were
first read as a bus bound for ``long_packets`` and as the start beat's grant cycle for
``short_messages``. The second reading implied that a start beat without the wait
would lift the 55-byte packets to 1.0. ``make 4lane-ingress-bound`` now counts, from
the derivative's generator, the packets, beats and fields of each phase with a bar,
and gives the rate at which the ingress can feed a lane on average over the phase,
with and without the grant cycle of each start beat.

The following table gives its figures for the two phases below their bar, in fields
per lane per cycle, beside the bench's measured rates (runs/r33).

=========================================  ======  ========  ==========  ==========
Phase                                      Bar     Measured  Feed rate   Feed rate
                                                             (grant)     (no grant)
=========================================  ======  ========  ==========  ==========
``long_packets``, 1,400-byte interleaved   0.98    0.9397    0.9213      0.9318
``short_messages``, 3-field items          0.98    0.7500    0.7500      0.9375
=========================================  ======  ========  ==========  ==========

The first phase brings each lane 328 fields in 352 beats of 4 packets, the second 90
fields in 96 beats of 24 packets. Four lanes at 0.98 take 3.92 fields a beat, and
these phases carry 3.73 and 3.75. The grant cycle therefore explains the second
phase's 0.75 exactly, but a distributor without it would still feed only 0.9375. Both
phases are bounded by the 128-bit ingress itself, and every other phase with a bar is
fed at 1.05 fields per lane per cycle or more. The measured 0.9397 lies above the
phase's average feed of 0.9213 because the bench's window opens once every lane has
started, with beats already waiting in the lane FIFOs.

At three lanes the same phases are fed at 1.2285 and 1.0000 with the grant cycle,
which agrees with the 1.0 that release 1.1's bench measured on both.

2 Result
========

No ordering of these packets and no change to the RTL behind the 128-bit ingress can
meet the two bars at four lanes. Two vector sets were run (runs/r33), and a third
attempt behind this interface would be bounded in the same way. The pending rows
of the two runs now give the feed rates, and design review D6, interface section 9.2,
the specification's open points and the README were corrected where they said that a
start beat without the grant wait would meet the bar on short items.

3 Clean-checkout make signoff
=============================

A fresh clone of commit a719a27, beside the locked limits and with an empty build
folder, ran ``make signoff`` from 03:55 UTC. It built release 1.0 to GDS, ran its
sign-off beside the layouts of releases 1.1 and 1.2 and the derivative, then the
derivative's sign-off, and last the sign-off of releases 1.1 and 1.2 side by side.
CI ran in another fresh clone of commit 3472b1e during the first step (section 4).
``make signoff`` exited 0 after 8,893 s (2 h 28 min), with no entry in any
configuration's list of failed steps.

The following table gives each configuration's results in that run.

==================  =========================  ============  ===========  ==========  ========
Configuration       Sign-off verdict           Final DEF     Equivalence  Own checks  Hand-off
==================  =========================  ============  ===========  ==========  ========
fast_decoder        SIGNOFF PASS, 28 passed    b9007d02bcef  passed       all passed  passed
fast_decoder_4lane  SIGNOFF OPEN, 24 passed    a10d6c118163  passed       all passed  passed
fast_decoder_eco    SIGNOFF PASS, 29 passed    e8c5e227efa1  passed       all passed  passed
fast_decoder_1g1    SIGNOFF PASS, 29 passed    9b08dba82d7a  passed       all passed  passed
==================  =========================  ============  ===========  ==========  ========

All four final DEFs are those of runs/r33, so every sign-off figure of that run
stands, and runs/signoff.csv was rewritten unchanged. The derivative's run ended::

    SIGNOFF OPEN fast_decoder_4lane (not signed off): 24 passed; open: bench, coverage,
    mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its open items are the eight rows of signoff/pending, each failing on the two runs of
section 1::

    fail run/test=long_packets: BENCH FAIL, after: [3803] mismatch:
        fields_per_lane_cycle_1400_interleaved is 0.9397, below 0.980
    fail run/test=short_messages: BENCH FAIL, after: [2718] mismatch:
        fields_per_lane_cycle_3field_items is 0.7500, below 0.980

4 CI
====

``.ci/run`` in a fresh clone of commit 3472b1e, with an empty HOME and at low
priority beside the first step of the clean-checkout run, gave ``ci: 16 passed, 0
failed`` in 726 s. A second run in a fresh clone of commit de79fba, alone on the
machine, gave the same 16 passed in 678 s.

5 Release run of the derivative
===============================

``signoff run signoff/fast_decoder_4lane.toml --release -j 8`` on the clean-checkout
build, with its own output folder, judged the same final DEF (a10d6c118163) in 2,180
s and exited 1::

    SIGNOFF FAIL fast_decoder_4lane (not signed off): 25 passed; failed: bench,
    coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The release run admits no pending row, so the four checks that the ordinary run gave
as open fail here, on the same two bench runs. Every other check passed, the record
check too, which compares the run's figures with runs/signoff.csv.

6 Hold correlation
==================

The derivative keeps release 1.0's flow margins (10 ps of hold and setup in repair),
since no earlier run had compared its layout slack with sign-off. The flow's final
stage extracts the routed design and reports slack with one SPEF a corner. The
following table sets that report (``reports/final_summary.rpt`` of each build in the
clean-checkout run) against the sign-off figures of the same final DEFs.

==================  ============  ============  ============  ============
Configuration       Hold at FF    Hold at FF    Setup at SS   Setup at SS
                    (flow)        (sign-off)    (flow)        (sign-off)
==================  ============  ============  ============  ============
fast_decoder        +9.7 ps       +9.7 ps       +54.6 ps      +57.5 ps
fast_decoder_eco    +9.5 ps       +9.7 ps       +49.4 ps      +55.8 ps
fast_decoder_4lane  +9.7 ps       +9.2 ps       +16.6 ps      +20.2 ps
==================  ============  ============  ============  ============

The flow's hold slack lies within 0.5 ps of sign-off's on the derivative and within
0.2 ps on the releases, so the 10 ps repair margin arrives at sign-off nearly whole.
A smaller margin would save hold cells (about 700 a picosecond on the scan hops,
runs/r08), but it would hand the chip team less hold slack at the block's ports,
where the top's own clock arrivals are added. The margins were therefore kept.

7 Not run
=========

The feed rates are counted from the generator and not measured on a changed RTL. No
distributor without the grant cycle was built.
