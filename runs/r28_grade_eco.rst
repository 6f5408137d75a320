.. =============================================================================
.. r28_grade_eco.rst : timing ECO of the 1.1 GHz grade, five layouts
.. =============================================================================

=====================================================================
r28 Timing ECO of the 1.1 GHz grade
=====================================================================

1 Start
=======

The grade starts from release 1.1's final database (sha256 e8c5e227efa1 of its DEF,
runs/r27) with its own SPEF, timed with the grade's func constraints at 909 ps and
the egress output delays 12 ps tighter (every core_clk port in the fifth layout).
The ECO stage (flow/grade_eco.tcl, ``make
grade-layout``) read at its start::

    start  slow setup -41.6 (TNS -678.2) hold 27.6  fast setup 160.4 (TNS 0.0) hold 9.5

Five layouts were made, each from the same start. Every figure below comes from the
stage's own timing after routing (the layout tool's reading, SS for setup and FF for
hold) unless it names sign-off. All four kept every release cell in its place and
left no router marker.

2 Layouts
=========

The first layout took the plan's three steps as the repair makes them: threshold
swaps, then upsizing, then buffering, each on the failing paths. The swaps took WNS
from -41.6 to -21.8 ps with 39 cells, and upsizing grew 2 cells. Buffering then
added 1,523 buffers and reached -8.7 ps after routing, with hold at FF 0.7 ps worse
than at the start::

    buffering: 1523 buffers  slow setup -8.0 (TNS -15.5) hold 27.6  fast setup 160.4 (TNS 0.0) hold 8.5
    routed  slow setup -8.7 (TNS -19.3) hold 27.6  fast setup 160.3 (TNS 0.0) hold 8.8

The worst path runs from the gap table's read port through the sequence-number
arithmetic, eight FAx1 carry stages among it, to ``u_gap_tracker.commit_deferred``.
Its cells were already SLVT, and FAx1 has no larger drive. The buffers helped
through the timer's slew merging: a cell's output takes the slowest slew of all its
inputs, so slow side inputs of the full adders (the inputs off the failing
path) slowed every carry behind them. Comparing the path before and after buffering
showed the carry outputs' slews falling from between 63 and 81 ps to between 47 and
79 ps at unchanged load. Hold fell because the repair put an inverter after a hold
buffer on a path into a dictionary bank's write data, which took that buffer's loads
off it. The release leaves 31.9 um2 under 52.5% utilization, room for at most 364 of
the smallest buffer, so this layout was not kept.

The second layout added two steps. Each register that launches or captures a
failing path tried its SLVT twin, kept where the setup around it gained and hold at
its inputs and through its output stayed at 12 ps or more (60 of 74). Each cell on a
failing path and each driver of a side input of one then tried the larger drives and
flavours of its own function in its own sites, one cell at a time, kept where total
negative slack gained (88 cells in three rounds, -21.0 to -12.4 ps). Buffering still
added 1,153 buffers and reached -6.0 ps after routing (TNS -7.0 ps), with hold
unchanged. The area was again over.

The third layout let the buffering step change only the nets of the failing paths
and of their side inputs, 1,854 nets, and took back any buffering round that put a
buffer on a hold path under 12 ps. The side-input step reached two levels back, for
drivers whose slew was above that of the path's own input. It needed 313 buffers for
-6.2 ps before routing and -8.0 ps after (TNS -9.1 ps), at 52.48% utilization. A
sign-off run of its timing (``--only slack,electrical``) read::

    fail setup/func/SS: -0.001622 ns (at least 0), u_gap_tracker.u_gap_table.u_macro/rd_out[0]
    to u_gap_tracker.commit_deferred$_DFF_P_/D; 1 of 30170 endpoints miss, by 0.001622 ns in all

Sign-off read that endpoint 6.4 ps better than the layout tool. The capture register
``commit_deferred`` (SDFHx2, LVT) was one of the 14 refused register swaps: its SLVT
twin gained 3.4 ps of setup but left its scan hop 6.7 ps of hold at FF, under the
release's 9.5 ps.

The fourth layout puts a hold cell (HB1xp67) before the next flop's scan input where
a faster register's own scan hop falls under 12 ps. The hop is timed in shift mode at
10 ns, where the cell costs nothing. With it, 71 of 74 register swaps were kept with
11 hold cells, and the steps after it started 3.4 ps further on. Its full sign-off run
passed (29 checks; ``make signoff-grade``), but its hand-off check failed on the
negative slack that it looks for (G1)::

    corner SS, slack in ps, difference = model - flat
    group     setup flat    model    diff   hold flat    model    diff
    ingress         14.7     14.0    -0.8        58.1     58.1    +0.0
    reseed          -1.5     -2.0    -0.5        30.0     30.0    +0.0
    egress           8.3      7.6    -0.8        55.9     55.9    -0.0
    flat slack is taken without CRPR credit; credit in the flat run: ingress setup 12.2,
    reseed setup 12.2, egress setup 12.2
    FAIL SS reseed setup: model slack -2.0 ps is negative (flat -1.5 ps)

The path runs from the core reset synchronizer across the strip to the gate of
``rsd_tready``, which sign-off passed with 12.2 ps of common-path credit that no top
gets through the model. The egress outputs, taken 12 ps tighter, read +7.6 ps. The
fifth layout, the one kept, therefore takes the input and output delays of every
core_clk port (``ing_*``, ``rsd_*``, ``egr_*``) 12 ps tighter in the repair. The
threshold swaps mended ``rsd_tready`` and ``ing_tready`` with one more cell, and the
model then read +7.9 ps at the re-seed ports and +20.1 ps at the ingress ports.

3 Result
========

The following table gives the four layouts.

=======================  ========  ========  ========  ========  ========
Figure                   Layout 1  Layout 2  Layout 3  Layout 4  Layout 5
=======================  ========  ========  ========  ========  ========
threshold swaps          39        147       151       159       160
cells grown in place     2         37        39        44        44
buffers and hold cells   1,523     1,153     313       355       344
nets routed again        2,735     2,157     645       739       723
setup WNS, routed (ps)   -8.7      -6.0      -8.0      -3.3      -3.4
setup TNS, routed (ps)   -19.3     -7.0      -9.1      -3.3      -3.5
hold WNS at FF (ps)      +8.8      +9.5      +9.5      +9.5      +9.5
sign-off setup WNS (ps)  not run   not run   -1.6      +3.4      +3.4
worst model port slack   not run   not run   not run   -2.0      +7.6
at SS (ps)
within the area          no        no        yes       yes       yes
=======================  ========  ========  ========  ========  ========

The kept layout, the fifth, changes 204 release cells and adds 344, and its final
DEF has sha256 9b08dba82d7a. Its changes are 90 logic threshold swaps (9 OAI21x1, 9
INVx1, 8 NAND2x1, 8 FAx1 and others), 70 scan flops swapped to SLVT (57 SDFHx1, 7
SDFHx2, 3 SDFHx3, 3 SDFHx4), 44 cells grown into free sites (such as INVx1 to INVx2
and AO221x1 to AO221x2), 333 buffers (202 BUFx2, 82 BUFx3, 37 BUFx6f and others) and
11 hold cells. The cells, taps and macros cover 14,967.7 um2 of the 28,511.5 um2
core, 52.497% against the 52.5% bound, so 0.9 um2 of room is left.
``runs/grade_layout.png`` shows the changes: most sit by the gap table and in the
dictionaries of lanes 0 and 1.

Before and after, as ``make grade-timing`` read them (flow/grade_timing.tcl, the
sign-off SDC of each mode)::

    release 1.1 func_1g1 slow  setup WNS  -41.6 ps TNS -662.5 ps  hold WNS 27.6 ps
    release 1.1 func_1g1 fast  setup WNS  160.4 ps TNS    0.0 ps  hold WNS  9.5 ps
    release 1.1 func_1g1 slow  egress output setup  -2.1 ps at egr_tdata[61]
    release 1.1 shift    slow  setup WNS 4885.8 ps                hold WNS 27.6 ps
    release 1.1 shift    fast  setup WNS 4924.3 ps                hold WNS  9.5 ps
    grade       func_1g1 slow  setup WNS   -3.4 ps TNS   -3.5 ps  hold WNS 27.6 ps
    grade       func_1g1 fast  setup WNS  161.1 ps TNS    0.0 ps  hold WNS  9.5 ps
    grade       func_1g1 slow  egress output setup  20.5 ps at egr_tdata[58]
    grade       shift    slow  setup WNS 4885.8 ps                hold WNS 27.6 ps
    grade       shift    fast  setup WNS 4924.3 ps                hold WNS  9.5 ps

Neither mode has a slew, capacitance or fanout violation before or after. The
layout tool reads ``commit_deferred`` about 6.7 ps worse than sign-off, which read
the fourth layout at +3.4 ps. The fifth layout's sign-off runs are runs/r29.

The ECO stage took 6 to 7 minutes on 8 threads, most of it in the one-cell-at-a-time
sizing. Detailed routing of the 723 nets took 11 s, and the final views and the GDS
about 2 minutes. Two runs of the fourth layout's stage gave the same final DEF.

4 Not checked
=============

Power and drop are judged by the sign-off run of r29, not here. The layout tool's
timing read the worst endpoint 6.4 to 6.7 ps worse than sign-off on layouts 3 and 4,
so the stage's own figures are not a sign-off figure. The SRAM paths, the worst
among them, rest on the SRAMs' typical-only views and are *estimates*.
