.. =============================================================================
.. r16_peak_window.rst : sign-off power and IR drop over the peak window
.. =============================================================================

====================================================
r16 Sign-off power and IR drop over the peak window
====================================================

1 Cause
=======

The sign-off power check takes its activity from the bench run
``test=peak_workload``. With no window set it averaged the whole run of 4,810
cycles, of which about 1,030 decode the 48 packets of 64 fields on the three lanes.
The rest is reset, template loading over APB at 100 MHz, seeding, register reads and
drain. The standard cells then came to 12.6 mW of the signed-off 49.3 mW (runs/r14),
against 25 to 35 mW in the FAST Decoder Power and Threshold Plan, section 2. The drop
"at peak" and the IR map at 1.25 times peak were therefore taken at an average power,
not at the peak that the specification defines, in which every lane decodes each
cycle with a snapshot re-seed in progress.

2 Change
========

The bench now opens a peak window once every lane has sent 16 fields and closes it
when one lane has sent 568. Lane 0 applies the 8 records of the additive re-seed of
channel 66 after its 576th field, so the window closes 8 cycles before those record
writes reach the lane's output. In every cycle of the window the bench requires a
field of every lane in the egress beat taken, and it requires a whole snapshot with
records (header to last beat) to be taken on the re-seed port inside the window.
Either miss fails the run. It prints the bounds as ``FIGURE peak_start_ns`` and
``FIGURE peak_end_ns``, and ``from_ns`` and ``to_ns`` under ``[power]`` in
signoff/fast_decoder.toml name them. Two steps of the vector control stream carry the
window (``ref/make_vectors.py``, tb/vectors/README.rst section 5), and only
``peak_workload.ctl`` changed among the vectors.

The workload and its order are unchanged. The snapshot for channel 66 already
crosses the re-seed port while every lane is busy (1,729.5 to 1,737.5 ns), so no step
of the run had to move. Two bad windows, generated outside the repository, were seen
to fail: one closed 8 fields past the records (lane 0 sent no field in 10 cycles) and
one opened after the snapshot had crossed (no snapshot with records in the window).

``scripts/power_by_unit.py`` breaks the standard-cell power down by instance name and
by kind of cell, and checks its sum against the run's power less its macro power.
``make test-power-by-unit`` shows it failing on a row cut short
(tests/cases/power_bad_row).

3 Runs
======

All runs read the routed layout of runs/r14 (``build/flow/final``, DEF sha256
856ec58efcd6), with 4 threads each. The sign-off command ran as ``signoff run
signoff/fast_decoder.toml --only CHECKS -j 4 --out FOLDER``, and the IR map as ``make
check-ir-map CHECK_SIGNOFF=build/signoff/peak_power IR_OUT=build/checks_peak/ir_map``.
The following table lists the runs.

======================================== ==============================================
Run                                      Result
======================================== ==============================================
sign-off lock, design, bench, mutants    SIGNOFF PARTIAL, 5 passed: bench 16 of 16,
and coverage (build/signoff/peak_bench)  coverage 99.5% of lines and 97.9% of branches,
                                         mutants 29 of 30 and 18 of 20 (survivors 30,
                                         95 and 103)
``python3 tests/test_fast_model.py``     25 passed, 0 failed
``make check-vectors``                   tb/vectors match the generator
sign-off power and ir                    SIGNOFF PARTIAL, power 4 of 4 (781 s) and ir
(build/signoff/peak_power)               2 of 2 (1,202 s) passed
IR map at 1.25 times peak                PASS, VDD 1.44% and VSS 1.51% (limit 3%)
``make test-power-by-unit``              failed the bad input as expected
======================================== ==============================================

The power check's activity run printed the window and passed on the final netlist:

::

    FIGURE peak_start_ns 1328.0
    FIGURE peak_end_ns 1870.0
    peak window of 542 cycles, 1 snapshots with 8 records taken on re-seed
    FIGURE fields_per_lane_cycle 0.9954
    BENCH PASS

The sign-off command reported:

::

    PASS  power        4 of 4 items passed, 781 s
            note: activity is counted from 1328 to 1870 ns of the run's 4810
    PASS  ir           2 of 2 items passed, 1202 s
    power total   59.1 mW on the run test=peak_workload, mode func, corner TT
    drop/VDD      1.1494 % (at most 2.4), 8.05 mV at
                  gen_lane[0].u_lane.u_template_store.u_macro (68.472, 60.754)
    drop/VSS      1.2059 % (at most 2.4), 8.44 mV at
                  gen_lane[2].u_lane.gen_bank[0].u_bank.u_macro (336.312, 64.926)

4 Before and After
==================

The following table compares the last signed-off run (runs/r14, runs/signoff.csv and
the README) with this run. Power, drop and the map are estimates, because the SRAM
power is the specification's figure on abstract views.

=================================== ========================= =========================
Figure                              Before (r14, whole run)   After (r16, peak window)
=================================== ========================= =========================
span counted                        0 to 4,810 ns             1,328.0 to 1,870.0 ns
total power                         49.28 mW                  59.10 mW
macros (35.0 mW and Liberty         36.71 mW                  36.82 mW
leakage and pins)
standard cells                      12.57 mW                  22.27 mW
of which clock tree and gates       5.54 mW                   6.86 mW
of which flip-flops                 5.49 mW                   8.44 mW
of which gates and buffers          1.55 mW                   6.97 mW
current in each rail                70.4 mA                   84.4 mA
drop at peak, VDD                   1.07% (7.50 mV)           1.15% (8.05 mV)
drop at peak, VSS                   1.07% (7.48 mV)           1.21% (8.44 mV)
drop at 1.25 times peak (IR map)    1.34% on each rail        1.44% VDD, 1.51% VSS
                                    (9.4 mV)                  (10.1 and 10.5 mV)
limit at 1.25 times peak            3%                        3%
=================================== ========================= =========================

Both rails stay within the limit with about half of it to spare, so the grid is
unchanged. The SRAMs draw 35.0 mW in both spans and dominate the current, so for 20%
more power the drop rises by 7% on VDD and 13% on VSS. The standard cells' 22.3 mW lies below
the estimate's range of 25 to 35 mW. The FAST Decoder Power and Threshold Plan,
section 2.2, gives the breakdown by unit and the comparison with the estimate.

5 Not Run
=========

- No whole sign-off run was made. The ``record`` check compares with
  runs/signoff.csv, which still holds the whole-run 49.28 mW, so the next whole run
  will find ``power_mw`` 20% off until runs/signoff.csv is written again with
  ``--record``. That run also records the two new bench figures
  (``bench_peak_start_ns``, ``bench_peak_end_ns``).
- ``gatesim`` was not run with the new bench. The power check's activity run passed
  it on the final netlist from its own start, but not from the three random starts
  and all ones that ``gatesim`` uses.
- doc/ir_map.png still shows the map of runs/r14. The map of this run was written to
  ``build/checks_peak/ir_map/ir_map.png`` and is not committed.
- The activity comes from a simulation without cell delays, so glitch power is not
  counted.
