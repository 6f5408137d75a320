.. =============================================================================
.. r18_cell_count.rst : placed cells by kind against synthesis and the estimate
.. =============================================================================

=============================
r18 Placed cells by kind
=============================

1 Run
=====

``scripts/cell_kinds.py`` sorted every component of the final DEF into kinds by its
instance name and master. The layout steps name what they insert (``clkbuf_*`` in
the clock tree, ``hold*`` in hold repair, ``rebuffer*`` and ``remap*`` in setup repair,
``load_slew*`` in design-rule repair, ``input*`` and ``output*`` at the ports, ``TAP_*``
and ``PHY_EDGE_ROW_*`` for taps, ``FILLER_*`` for fill), and synthesis names its cells
``_N_`` or after the RTL register. The same script counted the synthesized netlist by
master::

    python3 scripts/cell_kinds.py build/flow/final/fast_decoder.def \
        --netlist build/flow/synth/synth.v

The DEF is the one that the sign-off run of ``runs/signoff.csv`` read (SHA-256
856ec58e...). The count took 17 seconds. The script stops on a component line that it
cannot read and on a component of no known kind, and ``make test-cell-kinds`` shows
both failures on the cases ``tests/cases/cell_kinds_*.def``.

2 Count by kind
===============

The following table gives the components of the final DEF by kind, beside the
synthesized netlist. Sign-off's ``placed_cells`` (73,532) and ``synth_cells`` (54,078)
are the sums of the kinds that it counts as placed cells, and the script gives the same
two figures.

======================  ========  =======  =========  =====================================
Kind                    Final     Share    Synthesis  Masters
======================  ========  =======  =========  =====================================
logic                   38,825    52.8%    39,432     INV 10,748, AO32 6,209, AO21 3,058
flops                   14,438    19.6%    14,438     SDFH 14,434, DFFHQN 4 (reset
                                                      synchronizers)
hold cells              13,421    18.3%               HB1 9,953, HB2 2,268, HB3 505, HB4 502,
                                                      BUF 193
setup repair buffers    3,797     5.2%                INV 2,270, BUF 1,488, CKINVDC 27, HB 12
setup repair logic      716       1.0%                AND2 98, OR2 83, INV 76, OAI21 74
clock tree buffers      862       1.2%                BUF 862
port buffers            613       0.8%                BUF 558, HB1 47, HB2 8
ties                    577       0.8%     2          TIEHI 576, TIELO 1
clock gates             206       0.3%     206        ICG 206
rule repair buffers     76        0.1%                BUF 76
lockup latch            1         0.0%                DLLx1
placed cells            73,532    100%     54,078
macros                  13                 13         fakeregfile 9, fakeram7 4
well taps               1,576                         TAPCELL
end caps                1,158                         TAPCELL
fill                    425,590                       FILLER, FILLERxp5
decap                   0
======================  ========  =======  =========  =====================================

The port buffers include the two test-control buffers (``scan_en_port``,
``scan_mode_port``). Synthesis has one tie of each kind. The layout tool gives each
SRAM pin tied high its own TIEHI, so 575 ties are copies. The logic holds 607 cells
fewer than synthesis, 115 of them buffers. Setup repair removes buffers and rebuilds
gates as the ``remap*`` cells. The 55 port buffers and 12 setup repair buffers with HB masters were
resized by hold repair and keep the name of the step that inserted them.

3 Hold cells
============

The following table gives the hold cells by the pins that each chain of them ends on,
from the nets of the final DEF.

==================================  ========
Chain ends on                       Cells
==================================  ========
scan inputs (SI) alone              11,082
flop data inputs (D)                1,405
SRAM input pins                     597
logic inputs                        270
SI or D together with logic         67
total                               13,421
==================================  ========

Five of six hold cells delay a scan hop, where a flop's QN drives the next flop's SI
with almost no wire between. Such a hop meets hold at FF by less than 20 ps before
repair (tools/README.rst), so the flow's hold margin of 10 ps (5 ps in the ECO) puts
most hops under it, and each picosecond of margin costs about 700 cells. The stage files of the same build give where the cells came
in, and the counts match the layout logs.

===============================  =====  ========
Stage (file)                     Mode   Added
===============================  =====  ========
clock tree (clock_tree.def)      func   8,719
clock tree (cts.def)             shift  354
global route (global_route.def)  func   1,973
ECO (eco_func.def)               func   1,519
ECO (final)                      shift  856
===============================  =====  ========

4 Against the estimate
======================

The specification planned about 50,000 placed cells, the value that ``LANES`` was
chosen to come nearest. The following table sets the plan against the result at
``LANES = 3``, the smallest value that the RTL allows.

=================================  ============  ===========
Figure                             Estimate      Final
=================================  ============  ===========
synthesized standard cells         51,200        54,078
placed cells                       about 50,000  73,532
hold cells                         1,000-1,500   13,421
repair cells (setup and rules)     2,600-4,200   4,589
clock tree cells                   about 500     862
=================================  ============  ===========

The estimates of the last three rows are those of design review finding R9, made for
``LANES = 4``, and the synthesized count is that of the Architecture Plan, section 4.
The design is 47% over the estimate. Synthesis alone is 8% over it, with 14,438
registers, all but four of which become scan flops. Layout then adds 20,061
cells and removes 607. Hold cells on the scan hops are the largest share of the
difference, 11,082 cells, and the review's hold estimate is short by a factor of nine.

5 Not checked
=============

The kinds rest on the names that the layout steps give. A cell renamed by a step
would fall into no kind and stop the script, so a silent misclassification needs a
step that reuses another step's prefix. The hold chains are traced through hold cells
only, so a hold cell that drives a repair buffer counts as ending on a logic input. No
layout was run for this record.
