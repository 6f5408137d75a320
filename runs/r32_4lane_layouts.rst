.. =============================================================================
.. r32_4lane_layouts.rst : layouts of the four-lane derivative
.. =============================================================================

========================================
r32 Layouts of the four-lane derivative
========================================

1 Runs
======

The derivative's layout runs the release's stages on its own settings (``make
4lane-final``, 8 threads, about 7 minutes from synthesis to GDS). Six runs decided
something. The first two were trials without spare cells, the last four carried
them. Each later run took the fix of the one before it.

=====  ================================  ==========================================
Run    Change                            Result
=====  ================================  ==========================================
T1     release settings, no spares       clock tree 50.6 ps wide, ingress port
                                         registers 38.1 ps off the mean (SS);
                                         global route 1 edge over capacity
T2     skew bound 20 ps                  22.6 ps wide, port registers 15.5 ps off;
                                         global route clean
L1     spares                            global route 1 edge over at lane 3's
                                         template store
L2     0.05 of M4 in reserve             global route 4 edges over, M2, M4, M6
L3     placement density 0.55            routed with no violation, final stage
                                         at 52.3% utilization
L4     outline frozen as derived         final DEF identical to L3 (513ac65d4a95)
L5     APB part of chain 0 kept off a    sign-off layout of r33 (a10d6c118163), at
       synchronizer's first stage (r33)  51.9% utilization
=====  ================================  ==========================================

2 Clock tree
============

With the release's skew bound of 30 ps, the tree builder estimated 22.3 ps of skew,
but after the stage's repair the timer read the core_clk registers from 342.1 to
392.7 ps at SS. The latest were the ingress port registers at the west end, whose
leaf buffer took 62.7 ps against 24 to 39 ps elsewhere::

    slow   core_clk registers 17278: latency mean 354.6 ps, range 342.1 to 392.7 ps (50.6 ps)
    slow   port registers 822: worst 38.1 ps from the mean (u_ingress.main_beat[156]$_DFFE_PP_)

That breaks the 30 ps bound on the port registers. A bound of 20 ps balanced the
leaves more finely, and gave 15.5 ps at the same stage and 8.7 ps at the final stage.
A bound of 15 ps built the same tree, so 20 ps is kept (``clock_max_skew`` in
``flow/settings_4lane.tcl``). Setup at SS after the tree rose from +20.5 to +42.4 ps
with it.

3 Congestion
============

Each of T1, L1 and L2 ended global routing with gcell edges one track over their
adjusted capacity, which the flow refuses before detailed routing. The report of L1
placed its edge on M4 under the corner of lane 3's template store, whose M4 pin row
faces the centre band::

    violation type: Horizontal congestion
        comment: capacity:23 usage:24 congestion:1
        bbox = (335.7300, 51.8700) - (336.3000, 52.4400) on Layer -

Keeping 0.05 of M4 in reserve in place of 0.10 (L2) moved the overflow to four edges
on M2, M4 and M6 under the north macros, each at a capacity of 12 to 19 tracks. The
cells there were packed to the placer's target density of 0.60, while they take
about 48% of the free core. Two placements from the same netlist, at 0.55 and 0.50,
both routed globally with no overflow, with +44.0 and +15.3 ps of setup at SS, so
0.55 is kept. L3 at 8 threads repeated the 0.55 result and was routed with no
violation.

4 Final layout
==============

The following table gives the final stage's own summary of L3 and L4, and of L5,
against release 1.1's sign-off figures (r25). L5 differs from L4 only in the order
of the last APB flops of chain 0, and its placement, tree and repairs followed that
order to another result. Sign-off's figures of L5 are in r33.

=========================  ===============  ===============  ===============
Figure                     Release 1.1      L3 and L4        L5
=========================  ===============  ===============  ===============
placed cells               73,831           87,304           86,486
hold cells                 13,200 (r18)     16,582           16,023
utilization (final stage)  52.4%            52.3%            51.9%
setup at SS                +55.8 ps         +45.0 ps         +16.6 ps
hold at FF                 +9.7 ps          +9.2 ps          +9.7 ps
core_clk range at SS       308 to 336 ps    343.5 to 362.2   320.4 to 342.7
port registers at SS       12.5 ps          8.7 ps           8.1 ps
routing violations         0                0                0
=========================  ===============  ===============  ===============

Hold cells are 19.0% of the placed cells of L4, 13,820 of them on scan hops, and
18.5% of L5's, 13,537 on scan hops (``scripts/cell_kinds.py``). L5 built twice, in
a clean checkout and in the working folder, to the same final DEF. The chains hold 2,170 to 2,171 flops each, and the 44
spare flops stayed off them. The layout kept release 1.0's margins of 10 ps for
setup and hold and 5 ps in the ECO, since no run here measured the correlation of
its hold slack with sign-off that another figure would need. The placed count is
2.7% over the plan's 85,000, mostly hold cells.

``make 4lane-check-floorplan`` on the placed design passed every target::

    PASS outline: die 451.98 x 75.33 um, 6.000:1 against 6:1
    PASS halo: 0 cells within 2 um of a macro
    PASS macro: 13 macros, each flush with a long edge
    PASS pins: 711 signal pins, west and east only, on M4/M6
    PASS chains: 8 chains of 2170 to 2171 flops
    PASS vt: SLVT 5.8% of 69146 cells, limit 28%

5 Not checked
=============

T1, T2 and the two density trials ran on 6 threads or fewer, the kept runs on 8.
Neither density was tried with the release's M4 reserve of 0.10.
