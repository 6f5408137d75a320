.. ===========================================================================
.. power.rst  --  peak power for the IR analysis, and the Vt plan
.. ===========================================================================

=======================================
FAST Decoder Power and Threshold Plan
=======================================

1 Peak Power
============

The power grid of ``fast_decoder`` is sized for the peak workload and checked at 1.25
times its power. The peak workload is the testbench run ``test=peak_workload``
(FAST Decoder Specification, section 11.1). It offers back-to-back one-byte delta and
increment fields in 8-field messages, on distinct channels of the A and B lines spread
evenly over the lanes, in 64-byte packets back to back, with a snapshot re-seed in
progress, so that every lane decodes each cycle.

Power is taken at ``core_clk`` = 1.0 GHz and at the typical corner (TT, 0.7 V, 25 C),
at which the sign-off power and drop checks run. Each part is the sum of dynamic and
leakage power, ``P = a C V^2 f + V I_off`` (CMOS Low Power Cell Library for Digital
Design, section 3.1). Short-circuit power, the third component listed in section 2 of
that paper, is contained in the cells' internal-power tables.

The sign-off power check runs that workload on the final netlist at the typical
corner, with the activity of at least 95% of the pins from the simulation, and counts
the activity over the run's peak window only. In every cycle of the window each lane
sends a field, and a snapshot crosses the re-seed port inside it. The testbench checks
both and fails the run otherwise, as section 11.1 of the FAST Decoder Specification
describes, and prints the window's bounds as ``FIGURE peak_start_ns`` and
``FIGURE peak_end_ns``. ``from_ns`` and ``to_ns`` under ``[power]`` in
signoff/fast_decoder.toml name these two figures. In the sign-off power run of
runs/r16 the window ran from 1,328.0 to 1,870.0 ns, 542 cycles of the run's 4,810.
Without a window the check averaged the whole run, of which about 1,030 cycles
decode, and counted 12.6 mW of standard cells (runs/r14).

The standard-cell figure is the check's total less its macro figure (``power_mw``
less ``macro_power_mw``). Section 2.2 sets it against the estimate of section 2.1.

2 Standard Cells
================

2.1 Estimate
------------

The following table builds the standard-cell estimate at ``LANES = 3`` from the size
estimate made before the RTL (17,750 flip-flops and 46,150 other cells) and the kit's
TT Liberty. It is an estimate. The synthesized design has 14,438 registers (FAST
Decoder Specification, section 2.2), a fifth fewer, so the clock terms are on the high
side.

======================== ============================================================ ========
Part                     Basis                                                        Power
======================== ============================================================ ========
clock at flip-flops      17,750 flops x 0.9 fJ a cycle (0.24 fJ on the clock pin and  12.0 mW
                         0.65 fJ internal, SDFHx1), 75% of flops clocked at peak
clock tree               about 4 pF (19 mm of wire at 0.145 fF/um and 1 pF of buffer  2.5 mW
                         inputs) switched every cycle, and the buffers' own power
logic and flop outputs   64,000 nets x 0.15 transitions a cycle x 0.95 fJ a           9.1 mW
                         transition (2.2 fF at 0.7 V, and internal power)
long buses               input buses busy about one cycle in 13 per lane, egress      1.0 mW
                         fields every cycle
leakage                  TT, at the SLVT limit (section 5.3)                          0.2 mW
total                                                                                 25 mW
======================== ============================================================ ========

A quarter of the flops is not clocked at peak, because the input FIFOs take a beat only
about every 13 cycles and their clock gates stay off in between. The activity of 0.15
transitions a net a cycle is ten times the average that section 2 of Impact of Scaling
on the Effectiveness of Dynamic Power Reduction Schemes assumes for a processor with
clock gating, because the peak workload keeps every lane busy. The clock takes nearly
60% of the dynamic power, above the third to half that the section Clock gating of
Taking a Bite out of Power: Techniques for Low-Power-ASIC Design gives, because more
than a quarter of the cells are flops.

The estimate rests on assumed activity and wire loads. The grid is therefore sized for
30 mW, the middle of a range of 25 to 35 mW.

2.2 Sign-off Figure by Unit
---------------------------

Over the peak window the sign-off power check counted 22.3 mW of standard cells
(runs/r16, on the layout of runs/r14), below the range of section 2.1. On the final
layout, which differs by the clock trunk rule, the same check counted 22.19 mW of
59.02 mW (runs/r22), and no row of the following table moved by more than 0.04 mW.
The following table breaks the r16 figure down by instance name
(``scripts/power_by_unit.py``, run as ``make power-by-unit POWER_RUN=RUN``), beside
the whole-run average of runs/r14.
Synthesis keeps unit names only on registers and clock gates, so the gates it made
form a row of their own, and most of them lie in the lanes. The repair and hold rows
are the layout's buffers and restructured gates, which carry no unit name either.

====================================== ====== ========= ========= ====== =========
Unit                                   Cells  Registers Peak      Share  Whole run
                                                        window           (r14)
                                                        (r16)
====================================== ====== ========= ========= ====== =========
clock tree buffers                     862    0         6.35 mW   28.5%  5.22 mW
hold buffers                           13,421 0         0.43 mW   1.9%   0.10 mW
timing and design-rule repair          4,589  0         2.97 mW   13.3%  0.65 mW
port buffers                           613    0         0.17 mW   0.8%   0.04 mW
scan lockup latch                      1      1         0.00 mW   0.0%   0.00 mW
ingress stage                          376    375       0.31 mW   1.4%   0.44 mW
gap tracker                            643    643       0.81 mW   3.6%   0.80 mW
distributor                            373    373       0.49 mW   2.2%   0.46 mW
decode lane 0                          3,854  3,596     1.67 mW   7.5%   0.66 mW
decode lane 1                          3,787  3,530     1.57 mW   7.0%   0.58 mW
decode lane 2                          3,762  3,505     1.55 mW   7.0%   0.57 mW
egress packer                          1,264  1,264     1.87 mW   8.4%   1.62 mW
re-seed stage                          753    745       0.26 mW   1.2%   0.26 mW
APB bridge and control registers       403    403       0.42 mW   1.9%   0.41 mW
reset synchronizers                    4      4         0.00 mW   0.0%   0.00 mW
synthesized gates without a unit name  38,827 0         3.40 mW   15.3%  0.77 mW
standard cells                         73,532 14,439    22.27 mW  100.0% 12.57 mW
====================================== ====== ========= ========= ====== =========

The clock tree runs in every cycle of either span, so it changes least. The lanes and
the gates and buffers between the registers work only while fields are decoded, which
is about a fifth of the whole run. In the window the lanes take 2.5 to 2.7 times their
whole-run average, and the gates and buffers without a unit name 4.3 to 4.6 times. The
ingress stage takes less in the window, because
the lanes' input FIFOs are full there and it moves a beat only about every fifth
cycle.

The following table sets the same figure, by kind of cell, against the parts of the
estimate. Each kind of the sign-off figure includes its leakage, which the estimate
counts apart. The flops' figure includes the switching of their outputs, which the
estimate counts under logic.

====================================== ============== ============ ============
Part                                   Estimate (2.1) Peak window  Whole run
                                                      (r16)        (r14)
====================================== ============== ============ ============
flip-flops and the latch               12.0 mW        8.44 mW      5.49 mW
clock tree buffers and clock gates     2.5 mW         6.86 mW      5.54 mW
gates, buffers and inverters           10.1 mW        6.97 mW      1.55 mW
leakage                                0.2 mW         (0.13 mW)    (0.14 mW)
total                                  25 mW          22.27 mW     12.57 mW
====================================== ============== ============ ============

The sign-off figure lies 2.5 mW below the estimate's 24.8 mW before rounding, as the
net of three larger differences. The flops take 3.6 mW less, because the design has
14,438 flops and the lockup latch instead of 17,750 flops, and each takes 0.58 fJ a
cycle on average instead of 0.68 fJ (0.9 fJ in 75% of the cycles). The clock tree
takes 4.4 mW more. It was built to a skew of 30 ps with 862 buffers, 709 of them
BUFx12f or BUFx16f, and switches the equivalent of about 14 pF a cycle, not the 4 pF
assumed. The gates, buffers and inverters take 3.1 mW less
than the logic and long buses of the estimate. Over their 57,448 cells that is about
0.13 transitions a cycle at 0.95 fJ each, against the 0.15 assumed. This part includes
2.97 mW of timing-repair cells and 0.43 mW of hold buffers, which the estimate did not
count apart. The activity comes from a simulation without cell delays, so glitches are
not counted, and this part is a lower bound.

3 SRAM Macros
=============

SRAM power for the IR analysis is fixed by the specification at 3.0 mW for each
two-port and 2.0 mW for each single-port macro, taken as accessed every cycle. The
following table gives the totals.

============================ ======= ========= ========= ========= =========
Macro                        Each    Count at  Power at  Count at  Power at
                                     LANES = 3 LANES = 3 LANES = 4 LANES = 4
============================ ======= ========= ========= ========= =========
two-port fakeregfile_128x64  3.0 mW  9         27.0 mW   8         24.0 mW
single-port fakeram7_128x64  2.0 mW  4         8.0 mW    5         10.0 mW
total                                13        35.0 mW   13        34.0 mW
============================ ======= ========= ========= ========= =========

These figures are counted once. The kit's Liberty for these abstract macros carries
placeholder power: 1.345 pJ for each edge on each clock pin, and a leakage of 0.129 mW
for the single-port macro. At 1.0 GHz that would add about 5.4 mW to each two-port
macro (whose two clock pins share ``core_clk``) and 2.8 mW to each single-port macro,
about 60 mW in all at ``LANES = 3``, nearly doubling the peak. The power analysis must
therefore not count the Liberty's macro tables, and its macro figure must equal the
total above (35.0 mW at ``LANES = 3``). The run-time Liberty copies leave out the
internal power but keep the leakage, so the sign-off macro figure is 36.8 mW: the
35.0 mW above, 1.68 mW of leakage (0.129 mW on each of the 13 macros) and 0.15 mW of
switching on their pins (runs/r16).

4 Peak Total and Rail Current
=============================

The following table combines the parts and derives the current in each rail at the
0.7 V supply, for the plan and for the sign-off power run of runs/r16 over the peak
window. The current per um is given for the 421.20 um strip of the frozen outline
(FAST Decoder Specification, section 6.1).

================================= ============== ================== ====================
Quantity                          Plan           Range              Sign-off (r16)
================================= ============== ================== ====================
SRAM macros                       35.0 mW                           36.8 mW (section 3)
standard cells                    30 mW          25 to 35 mW        22.3 mW
peak power P                      65 mW          60 to 70 mW        59.1 mW
1.25 P                            81 mW          75 to 88 mW        73.9 mW
current in each rail at P         93 mA          86 to 100 mA       84.4 mA
current per um of strip at P      0.22 mA/um     0.20 to 0.24 mA/um 0.20 mA/um
current in each rail at 1.25 P    116 mA         107 to 125 mA      105.5 mA
drop at P                         at most 2.4%,                     1.15% VDD, 1.21% VSS
                                  16.8 mV                           (8.44 mV)
================================= ============== ================== ====================

The sign-off figures are estimates, because the SRAM power is the specification's
figure on abstract views. At 1.25 times the sign-off peak the project's IR map gives
1.44% on VDD and 1.51% on VSS (10.5 mV), against the limit of 3%.

The figure per um spreads this current evenly along the strip. The SRAM current, more
than half of the total, is drawn at the macros in the lane zones and the west zone,
and the sign-off drop check uses the placed design.
Static drop is linear in current, so every level's drop changes in proportion to the
peak power. The early IR run on the placed design (FAST Decoder Specification, section
9.3) assumed 76.1 mW, above the upper end of the range (41.1 mW of standard cells at
an activity of 0.2 and 35.0 mW of SRAMs), and its worst drop of 10.50 mV, on the
outline of that run, stayed inside the limit.

5 Threshold Voltages
====================

5.1 Mix
-------

The ASAP7 flavours used are LVT and SLVT, which share footprints and pins. The
specification's limit is SLVT at most 28% of the cells, with LVT unrestricted. Flops,
clock gates and clock buffers are LVT, because LVT is the first library that synthesis
and the tree builder are given. RVT is not used, since the leakage it would save is
under 1 mW at SS (section 5.3) and the 1.0 GHz target at SS needs the speed.

The share is counted by the project's own script on the routed design, as SLVT cells
over the placed cells without fill, decap and tap cells.

5.2 Assignment by slack
-----------------------

Timing comes first, and the fast cells are then swapped back where slack allows, in
the manner that the section Multithreshold design of Taking a Bite out of Power:
Techniques for Low-Power-ASIC Design describes. Raising the threshold cuts leakage
steeply for a delay cost that grows about linearly (Impact of Scaling on the
Effectiveness of Dynamic Power Reduction Schemes, section 4.2). In the kit's SS
Liberty an SLVT cell is 15 to 19% faster than its LVT twin, as the following table
shows at 20 ps input slew.

=========================== =========== =========== =========
Cell (load)                 LVT         SLVT        SLVT/LVT
=========================== =========== =========== =========
INVx1 (2.9 fF)              23.7 ps     20.0 ps     0.84
NAND2xp5 (1.4 fF)           22.0 ps     18.8 ps     0.85
AO21x1 (2.9 fF)             32.7 ps     26.6 ps     0.81
XOR2xp5 (1.4 fF)            35.6 ps     28.9 ps     0.81
SDFHx1 to QN (2.9 fF)       72.9 ps     59.1 ps     0.81
=========================== =========== =========== =========

Assignment runs after the clock tree and again after routing, in these steps:

1. Synthesis and timing repair may use both flavours.
2. An SLVT cell is a candidate for LVT when the worst setup slack through it, at SS
   with 5% OCV, exceeds 20% of its SLVT delay at its own load and slew plus 10 ps. The
   10 ps covers the slower slew that the swap passes on to the next cells.
3. Candidates are swapped in order of falling slack, in batches, with timing updated
   after each batch. A cell whose slack has fallen below its bar is skipped.
4. Hold is checked again at FF. An LVT cell is slower, so hold can only gain.
5. The script fails when SLVT exceeds 28%. The cure then lies in the logic of the
   paths that need the speed, not in the limit.

A swap changes no placement and no routing, since the flavours share footprints and
pins, and only the GDS is written again.

5.3 Leakage at SS and TT
------------------------

The following table gives leakage from the kit's Liberty, as the mean of each cell's
state-dependent values, at SS (0.63 V, 100 C) and TT (0.7 V, 25 C). The logic mix is
the mean of INVx1, NAND2xp5, NOR2xp33, AO21x1, AOI22xp5, XOR2xp5 and BUFx2. The block
totals take 17,750 LVT flops and 46,150 other cells.

=============================== ========== ========== ========== ==========
Cell or block                   LVT TT     LVT SS     SLVT TT    SLVT SS
=============================== ========== ========== ========== ==========
INVx1                           0.5 nW     4.8 nW     5.1 nW     30.7 nW
NAND2xp5                        0.5 nW     4.1 nW     4.7 nW     26.4 nW
AO21x1                          1.2 nW     11.0 nW    11.9 nW    70.1 nW
XOR2xp5                         1.3 nW     12.7 nW    13.3 nW    81.1 nW
SDFHx1                          2.6 nW     25.3 nW    26.4 nW    161.6 nW
logic mix                       0.84 nW    8.07 nW    8.53 nW    51.4 nW
block, all LVT                  0.09 mW    0.82 mW
block, 28% SLVT                 0.22 mW    1.60 mW
=============================== ========== ========== ========== ==========

Leakage at SS is about 10 times that at TT for LVT and 6 times for SLVT, mostly
because of the temperature, on which leakage depends strongly (Impact of Scaling on
the Effectiveness of Dynamic Power Reduction Schemes, sections 2 and 4). An SLVT cell
leaks about 10 times as much as its LVT twin at TT and 6 times at SS. Even at the SLVT
limit and at SS, leakage stays under 3% of the peak power, so the IR budget does not
depend on the Vt mix.

The block is not power-gated. It runs whenever the feeds run, and its leakage is
small, so the switches, isolation and retention that power gating needs (Power Gating:
Circuits, Design Methodologies, and Best Practice for Standard-Cell VLSI Designs,
abstract) would save nothing worth their cost.

6 References
============

The following documents are cited by title and section.

* CMOS Low Power Cell Library for Digital Design. International Journal of VLSI Design
  and Communication Systems, Vol. 4, No. 3, 2013.
* Impact of Scaling on the Effectiveness of Dynamic Power Reduction Schemes.
  Proceedings of the 20th International Conference on Computer Design, 2002.
* Power Gating: Circuits, Design Methodologies, and Best Practice for Standard-Cell
  VLSI Designs. ACM Transactions on Design Automation of Electronic Systems, Vol. 15,
  No. 4, 2010.
* Taking a Bite out of Power: Techniques for Low-Power-ASIC Design. 2007.
