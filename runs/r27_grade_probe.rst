.. =============================================================================
.. r27_grade_probe.rst : release 1.1's layout timed as at 909 ps
.. =============================================================================

=====================================================================
r27 Timing probe of release 1.1 at 909 ps
=====================================================================

1 Run
=====

``make eco-final`` rebuilt release 1.0 and release 1.1 from a clean build folder in
8 min 17 s on 8 threads. The final DEFs have sha256 b9007d02bcef (release 1.0) and
e8c5e227efa1 (release 1.1), those of runs/r22 and r25, so the grade starts from the
signed-off database.

``make grade-probe`` (flow/grade_probe.tcl) read release 1.1's final database, its
slow SPEF and the release's func constraints at SS, and raised the setup uncertainty
of ``core_clk`` from 30 to 121 ps. Every func path starts and ends on a rising
``core_clk`` edge and the port budgets are absolute, so this times each path as a
909 ps period does. The same script on release 1.0's final database gave the
figures of the grade's plan (WNS -36.4 ps, TNS -694.9 ps, 66 endpoints), which
checks the script.

2 Result
========

The following table gives the failing endpoints by unit::

    WNS -41.6 ps  TNS -664.4 ps  failing endpoints 67
    registers on failing paths 72, other path cells 567, side-input drivers 2355,
    nets of path cells 1582

    unit                                 endpoints   WNS (ps)   TNS (ps)
    gen_lane[0].u_lane.u_dictionary             12      -33.8     -161.8
    gen_lane[0].u_lane.u_input_fifo              2      -20.6      -35.1
    gen_lane[0].u_lane.u_sequencer               1       -0.9       -0.9
    gen_lane[0].u_lane.u_tokenizer              15       -7.3      -50.1
    gen_lane[1].u_lane.u_dictionary              4      -24.5      -51.4
    gen_lane[1].u_lane.u_input_fifo              1      -17.3      -17.3
    gen_lane[1].u_lane.u_template_store          5      -24.2      -54.7
    gen_lane[1].u_lane.u_tokenizer               1       -5.1       -5.1
    gen_lane[2].u_lane.u_dictionary              5      -19.0      -51.0
    gen_lane[2].u_lane.u_input_fifo              4      -31.5      -60.8
    gen_lane[2].u_lane.u_item_queue              1       -0.9       -0.9
    gen_lane[2].u_lane.u_sequencer               1       -2.1       -2.1
    gen_lane[2].u_lane.u_template_store          1      -10.3      -10.3
    gen_lane[2].u_lane.u_tokenizer               1      -18.2      -18.2
    u_control                                    3      -41.6      -70.0
    u_distributor                                2       -5.6      -10.3
    u_gap_tracker                                7      -21.8      -60.5
    u_reseed                                     1       -4.0       -4.0

The worst endpoint is new in release 1.1. The control registers hold three failing
endpoints against one in release 1.0's probe, and the worst, ``accepted_count[31]``,
misses by 41.6 ps at the end of its 32-bit increment. Release 1.1's ECO put the
POISON_COUNT counter and its read path among these registers (runs/r24). The lanes hold 54 of the 67 endpoints, as in release
1.0, with the dictionary results after the bank read (up to -33.8 ps) and the input
FIFO counts after the tokenizer's offset (up to -31.5 ps). The gap tracker's 7
endpoints and the distributor's 2 all start at the gap table's read port, whose
word passes the sequence-number arithmetic in the same cycle. No
egress output fails (release 1.0 had one at -0.1 ps).

The following table compares the probe with release 1.0's.

=======================  ===========  ===========
Figure                   Release 1.0  Release 1.1
=======================  ===========  ===========
WNS (ps)                 -36.4        -41.6
TNS (ps)                 -694.9       -664.4
Failing endpoints        66           67
Egress outputs failing   1            0
=======================  ===========  ===========

3 What follows
==============

The ECO's goals (signoff/fast_decoder_1g1.toml) are set from this probe. Every cell
that the ECO may change is on a failing path or drives a side input of one, two
levels back: 72 registers, 567 other path cells and 2,355 side-input drivers,
so at most 2,994 cells are resized. No cell is removed or moved. The buffers are
bounded by the area that release 1.1 leaves under 52.5% utilization, 31.9 um2, or
364 of the smallest buffer (0.0875 um2). The probe counts only the SS corner in func
mode. Hold and shift mode are timed by the ECO stage itself (runs/r28).
