.. =============================================================================
.. r15_signoff_repeat.rst : make signoff from a clean checkout of cd3013a
.. =============================================================================

==========================================================
r15 make signoff repeated at the final flow (SIGNOFF PASS)
==========================================================

1 Run
=====

After runs/r14 the hand-off views gained the TT Liberty model (``make handoff``),
and the mutant proofs, documents and CI steps were added. A fresh clone of commit
cd3013a with an empty ``build/`` ran ``make signoff CHECK_THREADS=6 THREADS=8``
again. It took 55 minutes of wall time, with at most 9.5 GB resident, and ``make``
exited 0.

- The sign-off command gave ``SIGNOFF PASS fast_decoder: 28 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults, record``, with the same
  28 checks passing as in r14.
- The final netlist was proved equal to the RTL, and the own checks passed with
  the figures of r14 (scan shift 8 chains, 0 wrong; reset_x; SLVT 3.3%;
  utilisation 52.3%; core_clk skew 28 ps at SS and 20 ps at FF; IR map 1.34% on
  each rail at 1.25 times peak).
- The final DEF is byte for byte that of r14, and ``--record`` rewrote
  ``runs/signoff.csv`` with no change.
- ``build/flow/handoff`` held the SS, TT and FF Liberty models.

2 Not run
=========

The commits after cd3013a change only CI steps and documents, and no input of the
sign-off run.
