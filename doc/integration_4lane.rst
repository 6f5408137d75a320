.. ===========================================================================
.. integration_4lane.rst  --  notes for the chip team, four-lane derivative
.. ===========================================================================

===================================================
FAST Decoder Four-Lane Derivative Integration Notes
===================================================

1 Block
=======

``fast_decoder_4lane`` is release 1.3 of the FAST decoder. It is release 1.1, with
its POISON_COUNT register, built with four decode lanes in place of three, and it is
one flat hard block in ASAP7 at 1.0 GHz like the release. Its outline is 451.98 x
75.33 um (runs/r31), and it sits in the same strip between the PCIe controller
(north) and the MAC/PCS complex (south), with the UDP offload at its west edge and
the host and the strategy engine at its east edge. Its ports and registers are those
of release 1.1 except as section 9 of the FAST Decoder Interface Datasheet gives, and
its design is given in section 14 of the FAST Decoder Specification.

The block holds 13 SRAM macros, 8 two-port (two dictionary banks a lane) and 5
single-port (a template store a lane and the gap table). Channel ``c`` belongs to
lane ``c mod 4``, so each lane serves 32 channels, and the ID register reads
0xFD00_0004. Signal pins lie on the two short edges only, and both long edges abut
the neighbours and carry no pins. Signals inside the block use M2 to M7, M8 and M9
carry its power grid only, and the chip routes nothing over the block. The module
and its view files keep the release's name, ``fast_decoder``.

Every section of the FAST Decoder Integration Notes (doc/integration.rst) holds for
the derivative as it holds for release 1.1, except where these notes give the
derivative's own figures. This applies in particular to the resets, the scan modes,
the rules for the UDP offload, the host and the strategy engine, and the SRAM
placeholders. The eight scan chains hold 2,170 or 2,171 flops each (runs/r32). The
derivative is signed off by ``make signoff-4lane``, and its sign-off record is
runs/r35, on the layout of runs/r33. The sign-off figures of doc/integration.rst
belong to the releases and do not apply to the derivative, whose own are given in
runs/r33 and r35.

The 16-byte ingress bus, not the lanes, sets the rate of some packet shapes at four
lanes (interface datasheet, section 9.2). 55-byte packets of 3-field messages are
taken at 0.75 fields per lane per cycle, because each packet's start beat waits one
cycle in the distributor, and long packets interleaved by ``ing_lane_ready`` at about
0.92 to 0.94 (bench runs ``short_messages`` and ``long_packets``, runs/r35). The
peak workload's 64-byte packets are not limited (0.9966). The rules for the UDP
offload of section 6 of doc/integration.rst hold, with channel ``c`` on lane ``c mod
4``.

Three tables in these notes are generated from the derivative's build by the scripts
named in their marker comments. ``make 4lane-integration-figures`` rewrites them from
the final DEF, the hand-off Liberty models and the sign-off run, and they must be
rewritten after a new final layout or sign-off run before the notes are handed over.

2 Pins
======

The derivative has 711 signal pins on M4 and M6, 298 on the west edge and 413 on the
east edge (runs/r32). Two points differ from release 1.1. ``ing_lane_ready`` has
4 bits, bit ``l`` for lane ``l``, so the west edge has one pin more. Egress slot 3,
``egr_tdata[255:192]`` and ``egr_tuser[75:57]``, carries a field from lane 3 in the
layout of the other slots, where release 1.1 ties it low (interface datasheet,
section 9). The following table gives the pins by bus, as read from the final DEF.
The span runs along the edge from the south-west or south-east corner of the die.

.. begin generated pin_table: written by scripts/pin_table.py build/4lane/flow/final/fast_decoder.def, do not edit

==== ======================= ====== ==== ============== ========================
Edge Bus                     Dir    Pins Layers (pins)  Span along the edge (um)
==== ======================= ====== ==== ============== ========================
west ``scan_in[7:0]``        input  8    M4 4, M6 4     1.024 to 1.440
west ``ing_tdata[127:0]``    input  128  M4 81, M6 47   7.872 to 41.504
west ``scan_en``             input  1    M6 1           10.624 to 10.656
west ``ing_tkeep[15:0]``     input  16   M4 13, M6 3    13.152 to 18.264
west ``core_clk``            input  1    M4 1           38.592 to 38.616
west ``scan_out[7:0]``       output 8    M4 6, M6 2     38.976 to 40.728
west ``ing_tlast``           input  1    M4 1           43.776 to 43.800
west ``ing_tuser[39:0]``     input  40   M4 23, M6 17   43.872 to 54.744
west ``ing_tready``          output 1    M6 1           44.928 to 44.960
west ``ing_lane_ready[3:0]`` output 4    M4 2, M6 2     45.696 to 46.680
west ``ing_tvalid``          input  1    M4 1           45.888 to 45.912
west ``apb_prdata[31:0]``    output 32   M4 15, M6 17   47.488 to 52.000
west ``core_rst_n``          input  1    M4 1           48.384 to 48.408
west ``scan_mode``           input  1    M6 1           48.384 to 48.416
west ``apb_pslverr``         output 1    M4 1           48.480 to 48.504
west ``apb_rst_n``           input  1    M6 1           48.512 to 48.544
west ``apb_pready``          output 1    M6 1           48.640 to 48.672
west ``apb_psel``            input  1    M4 1           48.864 to 48.888
west ``apb_penable``         input  1    M4 1           49.056 to 49.080
west ``apb_paddr[15:0]``     input  16   M4 10, M6 6    49.408 to 73.504
west ``apb_pwdata[31:0]``    input  32   M4 20, M6 12   49.440 to 55.456
west ``apb_pwrite``          input  1    M4 1           50.112 to 50.136
west ``apb_clk``             input  1    M6 1           50.816 to 50.848
east ``rsd_tdata[63:0]``     input  64   M4 35, M6 29   13.536 to 62.880
east ``egr_tdata[255:0]``    output 256  M4 147, M6 109 31.776 to 62.520
east ``egr_tuser[75:0]``     output 76   M4 49, M6 27   34.176 to 62.328
east ``egr_tready``          input  1    M4 1           46.464 to 46.488
east ``egr_tvalid``          output 1    M6 1           46.464 to 46.496
east ``rsd_tuser[11:0]``     input  12   M4 10, M6 2    49.632 to 57.432
east ``rsd_tready``          output 1    M6 1           51.200 to 51.232
east ``rsd_tvalid``          input  1    M6 1           51.328 to 51.360
east ``rsd_tlast``           input  1    M4 1           51.744 to 51.768
==== ======================= ====== ==== ============== ========================

.. end generated pin_table

The pins were placed on the derivative's own outline, so their spans along the edges
are not those of release 1.1, and the neighbours' pins are to be matched to this
table.

3 Clocks and Port Budgets
=========================

The clocks, their relation and the port budgets are those of section 3 of
doc/integration.rst, with ``core_clk`` at 1.0 GHz and ``apb_clk`` at 100 MHz. The
budgets are measured against the mean clock arrival at the block's port registers,
and the chip's clock tree must balance the block's ``core_clk`` pin plus its
insertion delay against the neighbours' registers. The derivative's clock tree was
built to a skew bound of 20 ps, in place of the release's 30 ps, so that the port
registers at the west end of the longer strip stay close to the mean (runs/r32).

The following table gives the insertion delay from each clock pin to the block's
registers, as the minimum and maximum clock-tree paths of the derivative's hand-off
Liberty models, at 20 ps input transition.

.. begin generated liberty_figures: written by scripts/liberty_figures.py --slew 20 build/4lane/flow/views/fast_decoder_slow.lib build/4lane/flow/views/fast_decoder_typ.lib build/4lane/flow/views/fast_decoder_fast.lib, do not edit

============ ================= ============= ============= ============= =============
Clock        Corner            Rise min (ps) Rise max (ps) Fall min (ps) Fall max (ps)
============ ================= ============= ============= ============= =============
``core_clk`` SS, 0.63 V, 100 C 295.6         335.1         303.5         355.8
``core_clk`` TT, 0.70 V, 25 C  224.9         254.2         231.9         263.5
``core_clk`` FF, 0.77 V, 0 C   184.4         209.3         189.9         218.6
``apb_clk``  SS, 0.63 V, 100 C 46.4          54.8          50.3          58.1
``apb_clk``  TT, 0.70 V, 25 C  36.1          42.4          38.3          44.4
``apb_clk``  FF, 0.77 V, 0 C   29.9          34.8          31.5          36.4
============ ================= ============= ============= ============= =============

.. end generated liberty_figures

The hand-off check of ``make 4lane-handoff`` times every stream and APB port through
the Liberty models at SS and FF and compares the result with flat timing of the
block. It also holds the models to no negative port slack at either corner, because
a top times the block through them and the models carry no common-path credit of the
block's clock tree. As in release 1.1, the reset and scan ports are bounded by
maximum delays that a model cannot carry, so they are not judged through the models.
The following table gives the worst port slack of each judged group through the
models of the sign-off layout (runs/r33), with flat timing of the block beside it.
Flat slack is taken without the common-path credit of the block's tree.

=========  ===========  ===========  ==========  ==========
Group      Setup SS     Setup FF     Hold SS     Hold FF
=========  ===========  ===========  ==========  ==========
ingress    +34.7 ps     +235.7 ps    +41.9 ps    +15.4 ps
reseed     +54.4 ps     +223.4 ps    +57.0 ps    +20.2 ps
egress     +20.3 ps     +235.6 ps    +48.9 ps    +18.8 ps
apb        +5065.1 ps   +5249.7 ps   +33.5 ps    +9.4 ps
=========  ===========  ===========  ==========  ==========

Every figure lies within 0.8 ps of flat timing. The egress outputs are the nearest to
their budget at SS.

4 Power Feed
============

The block's power grid is fed only from the chip's bumps, on the 50 um pitch of
section 8 of doc/integration.rst, with VDD where i + j is even and VSS where it is
odd. A bump feeds the block only where its whole 16 um pad lies over the die. On the
derivative's outline this takes nine bumps, all in the row at y = 25 um:

* VDD at x = 25, 125, 225, 325 and 425 um,
* VSS at x = 75, 175, 275 and 375 um.

The pads of the row at y = 75 um would reach 8 um beyond the north edge, and that row
is not part of the block's feed. Its VSS bumps stand above VDD bumps of the first
row, and they must not be landed on the block's M9 straps, which would short the
rails. The block has its supply pins only on the straps under the nine bumps. The
placement rules of the release hold unchanged. The block's origin lies 25 um west
and 25 um south of a VDD bump, a move must be a multiple of 50 um in x and in y with
an even number of steps in all, and the block is neither mirrored nor rotated.

At both ends of the strip the outermost VSS bump lies farther in than the VDD bump,
so VSS is fed from one side there and takes three of every four M8 straps from
x = 1.08 to 75 um and from x = 375 to 450.90 um. Between these segments the rails
alternate (runs/r31).

The following table gives the current of each bump at peak power, over the peak
window of the run ``test=peak_workload``, in which all four lanes decode each cycle
and a snapshot re-seed is taken. Each figure is the net current between the grid and
the bump's 15 feed points in the IR results of the derivative's sign-off run
(runs/r33). The figures rest on the SRAMs' placeholder views and are therefore
*estimates*.

.. begin generated bump_currents: written by scripts/bump_currents.py --run build/signoff/fast_decoder_4lane, do not edit

In this run the bumps carry 90.43 mA on VDD and 90.43 mA on VSS, at 63.30 mW.

==== ====== ====== ============ =============
Rail x (um) y (um) Current (mA) Share of rail
==== ====== ====== ============ =============
VDD  25     25     12.77        14.1%
VSS  75     25     26.50        29.3%
VDD  125    25     23.86        26.4%
VSS  175    25     20.83        23.0%
VDD  225    25     20.70        22.9%
VSS  275    25     20.92        23.1%
VDD  325    25     22.73        25.1%
VSS  375    25     22.17        24.5%
VDD  425    25     10.36        11.5%
==== ====== ====== ============ =============

.. end generated bump_currents

The power and the static drop at peak power are given in runs/r33. As for the
release, the drop is measured from the bump landings to the cell rails, and the
block's share of the chip's IR budget must still be agreed with the chip.

5 Spare Cells
=============

The derivative carries 550 spare cells for later fixes in the metal layers alone.
They stand in 22 groups on a grid of 2 rows and 11 columns over the core, numbered
00 to 21 row by row from the south-west, and each group fills three cell rows about
its grid point. The following table gives the content of a group, as
flow/settings_4lane.tcl sets it.

=============================================== ======
Masters (``_ASAP7_75t_L``)                      Count
=============================================== ======
NAND2x1, NOR2x1 and INVx1                       4 each
AOI21x1 and OAI21x1                             2 each
AOI22x1, OAI22x1 and XOR2x1                     1 each
BUFx2                                           3
DFFHQNx1, a plain flop                          2
TIELOx1, which holds the spare inputs low       1
=============================================== ======

The cells are named ``spare_<group>_<index>`` and ``spare_<group>_tie``, and each
group's tie net is ``spare_<group>_low``. Every spare input is tied low on that net,
and every spare output is left open. The spares are placed FIXED and are dont_touch
in the final layout. Each of the 44 spare flops is clocked
from an ungated ``core_clk`` leaf that clocks flops alone, so that a fix can use it
without rebalancing the clock tree. The spare flops are kept off the scan chains.
Every standard cell of the block lies within 40 um of a group, measured Manhattan
from the cell's centre to the group's box, the smallest rectangle round the group's
cells. The spare grid check of ``make signoff-4lane``
(``make 4lane-check-spares``) holds the final DEF and netlist to these rules, and the
worst distance is recorded in runs/r33.

A metal-only fix takes spares near the logic to be changed. Their inputs are
disconnected from the group's tie net and wired into the logic, and their outputs
are wired to the new loads. Only the metal and via layers change, while every cell
keeps its master, place and base layers, so the fix needs new masks for those layers
only. A spare flop used in a fix is not on a scan chain, and it has no reset.

The hand-off file spare_cells.txt lists every spare with its group, name, master,
place (the lower-left corner in um, in block coordinates), orientation and placement
status. It is written from the final DEF by scripts/spare_list.py.

6 Hand-off Views
================

``make 4lane-handoff`` gathers the derivative's views in
``build/4lane/flow/handoff``. They are the set of release 1.1, with the spare list
added:

* GDS, DEF and netlist of the final layout,
* LEF abstract,
* Liberty models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C),
* the two SPEF files of the one extraction,
* ``func`` and ``shift`` SDC,
* IR map at 1.25 times peak,
* spare_cells.txt,
* MANIFEST.txt, with each file's size, SHA-256 and the commit it was built from.

The views are checked as section 10 of doc/integration.rst describes, and the
Liberty models are also held to no negative port slack (section 3). ``make
signoff-4lane`` builds the views after the sign-off run, the equivalence proof of the
final netlist and the own checks. Timing and power in these views that rest on the
SRAMs are *estimates*.

7 Not Checked
=============

Besides the points of section 11 of doc/integration.rst, which hold for the
derivative, the following were not checked:

* Timing at the top: no top has been timed with the derivative's views. The Liberty
  models were compared with flat timing of the block at SS and FF only, not at TT,
  and shift mode was not timed through a model.
* SRAM figures: the timing, power, bump currents and drop that rest on the 13
  macros are estimates from their placeholder views.
* Spare cells in use: no fix has been made with the spares, and no fix has been
  timed, routed or checked with them.
