.. =============================================================================
.. r06_constraints_by_mode.rst : port delays only where a mode has a budget
.. =============================================================================

=================================
r06 Constraints of the two modes
=================================

1 Run
=====

The sign-off command's early run (``signoff run CONFIG --early DEF``) reads
``constraints/func.sdc`` and ``constraints/shift.sdc`` on a placed design and
holds them to the locked limits. It was run three times on a stand-in
netlist of the same ports and hierarchy while the RTL was written, and once
on the placed RTL of r02. The configuration lived under ``build/`` and
named both modes, both SRAM masters and the two resets.

2 Findings
==========

The locked limits give port budgets by mode: the ingress, re-seed, egress
and APB ports in ``func`` only, the scan ports in ``shift`` only. The first
SDC gave every port a delay in both modes, at the ingress budget for the
scan ports in ``func`` and at the scan budget for the functional ports in
``shift``. The sdc check refused those delays because no limit gives them.
With the delays removed, the constrained check refused the same ports as
inputs and outputs without a delay. Both checks accept a port that
``set_max_delay`` bounds and that has no delay, as the resets already were.

The scan ports in ``func`` and the functional ports in ``shift`` are
therefore bounded by ``set_max_delay -ignore_clock_latency`` (one core_clk
period in ``func``, one tester period in ``shift``) with
``set_false_path -hold``, each with its reason in the SDC. The
``apb_clk``/``core_clk`` crossing keeps its clock-to-clock bound of one
core_clk period and was accepted as no blanket exception.

The following table gives the early checks before and after.

======================  ==========================  ===========================
Early check             First SDC                   Final SDC
======================  ==========================  ===========================
sdc                     FAIL (4 items: scan ports   PASS (21 items)
                        in func, functional ports
                        in shift)
constrained             PASS                        PASS (19 items; resets noted
                                                    as bounded alone)
exceptions              PASS                        PASS
placement (taps)        PASS                        PASS
======================  ==========================  ===========================

On the placed RTL (``build/flow/place.def``) the early run passed the same
five checks, first with a configuration under ``build/`` and then with the
project's ``signoff/fast_decoder.toml``, with 65,067 timed endpoints and 20
exceptions in the two modes. It takes about eight minutes on this design.

3 Not checked
=============

An early run does not judge slack, clock latency, reference pins or what a
port delay counts from; those wait for a routed database. The scan chains
are stitched in the placed design, so the shift paths were traced.
