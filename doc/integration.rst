.. ===========================================================================
.. integration.rst  --  notes for the chip team
.. ===========================================================================

==============================
FAST Decoder Integration Notes
==============================

1 Block
=======

``fast_decoder`` is one flat hard block in ASAP7 at 1.0 GHz. It sits in a strip
between the PCIe controller (north) and the MAC/PCS complex (south), takes packets
from the UDP offload at its west edge and delivers decoded fields to the strategy
engine at its east edge. Its ports and their behaviour are given in the FAST Decoder
Interface Datasheet, and its architecture in the FAST Decoder Specification.

The outline is a 6:1 rectangle of 421.20 x 70.20 um, sized for 52% utilization of the
routed design (specification, section 6.1). It is frozen at RTL freeze. Both long edges
abut the neighbours and carry no pins.

Signals inside the block use M2 to M7, and M8 and M9 carry its power grid only. The
chip routes nothing over the block. The block contains 13 SRAM macros, which are the
kit's placeholder memories. Their layout uses copies of the kit's abstracts in which
the M4 supply strips and obstruction start 0.1 um from the pin edge, because the kit's
own abstracts leave the pins unreachable (specification, section 5). The chip must
replace them with production memories of the same size and pins, check that their pin
edges can be routed, and repeat timing and power with their views, since every figure
that rests on the placeholder views is an estimate.

2 Pins
======

Pins lie on the west and east edges only, on M4 and M6. The following table gives the
pin count of each edge at ``LANES = 3``.

====== ============================================================ ======= ==========
Edge   Ports                                                        Pins    Layers
====== ============================================================ ======= ==========
west   ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``,    297     M4, M6
       ``ing_*``, ``apb_p*``, ``scan_*``
east   ``egr_*``, ``rsd_*``                                         413     M4, M6
north  none                                                         0
south  none                                                         0
====== ============================================================ ======= ==========

At ``LANES = 4`` the west edge has one more pin (``ing_lane_ready`` is one bit per
lane).

3 Clocks
========

The following table gives the clocks and where they come from.

=========== ========== ============================================ ===================
Clock       Frequency  Source                                       Relation
=========== ========== ============================================ ===================
core_clk    1.0 GHz    the chip's core clock, shared with the UDP   synchronous to the
                       offload, the re-seed source and the          three stream
                       strategy engine                              neighbours
apb_clk     100 MHz    the chip's APB clock                         asynchronous to
                                                                    core_clk
=========== ========== ============================================ ===================

In shift mode both clock ports run at 10 ns from one tester clock. The port budgets
are measured against the mean clock arrival at the block's port registers. The chip's
clock tree must therefore balance the block's ``core_clk`` pin, plus the insertion
delay given in the block's Liberty view (about 300 ps planned), against the clock of
the neighbours' registers.

4 Resets
========

The following table gives the rules for the two reset pins.

=========== ======= =========================== ==========================================
Reset       Active  Minimum pulse               Synchronization
=========== ======= =========================== ==========================================
core_rst_n  low     4 ``apb_clk`` cycles (40    two flops on assertion and release, in
                    ns), both clocks running    the ``core_clk`` domain
apb_rst_n   low     4 ``apb_clk`` cycles (40    two flops on assertion and release, in
                    ns), both clocks running    the ``apb_clk`` domain
=========== ======= =========================== ==========================================

Either reset may be asserted alone, at any time and in mid-traffic. The pins may
change asynchronously. Every effect of a core reset at the ports begins at the second
``core_clk`` edge after ``core_rst_n`` falls and ends at the second edge after it
rises, so the neighbours see it on timed edges. In test mode ``scan_mode`` bypasses
the synchronizers. What each reset does is given in section 8 of the interface
datasheet. For the neighbours this means the following:

* During a core reset, ``ing_tready``, ``ing_lane_ready``, ``rsd_tready`` and
  ``egr_tvalid`` are low, and every packet, field and snapshot in flight is discarded.
* After a core reset, the block discards ingress beats until a start-of-packet beat
  for each lane and re-seed beats until a header, so the sources may simply restart
  at a packet boundary.
* A core reset keeps the templates, clears the counters and forgets every channel, so
  each channel's first packet afterwards is a gap and its fields are flagged until a
  snapshot restores it.
* An APB reset alone abandons an access in flight, and the first access after it is
  carried out correctly.

5 Port Budgets
==============

The following table gives the port budgets, against the mean clock arrival at the
block's port registers, with minimum delays of 0 everywhere. Every input is driven by
``BUFx4_ASAP7_75t_L`` in the budgets.

==================== ====== ================ ================= =============== =======
Ports                Mode   Input delay      Output delay      Clock           Load
==================== ====== ================ ================= =============== =======
``ing_*``            func   0.400 ns         0.400 ns          core_clk        5 fF
``rsd_*``            func   0.500 ns         0.500 ns          core_clk        5 fF
``egr_*``            func   0.450 ns         0.450 ns          core_clk        5 fF
``apb_p*``           func   4.5 ns           4.5 ns            apb_clk         10 fF
``scan_in*``,        shift  4.5 ns           4.5 ns            both at 10 ns   10 fF
``scan_out*``
==================== ====== ================ ================= =============== =======

The ready outputs carry their interface's budget (``ing_tready`` and
``ing_lane_ready`` 0.400 ns, ``rsd_tready`` 0.500 ns), so each neighbour spends the
same share of the cycle in both directions. Every stream port is registered at the
block edge. Of a 1.000 ns cycle with 30 ps of setup uncertainty, the block keeps 0.570
ns for an ingress input, 0.470 ns for a re-seed input and 0.520 ns for an egress
output. The reset pins carry no budget because they are synchronized inside, and
``scan_en`` and ``scan_mode`` are constant in each mode.

6 Power Feed and IR Share
=========================

The block's power grid is fed only from the chip's bumps, on a 50 um pitch from
(25, 25) um of the block origin, with VDD where i + j is even and VSS where it is odd.
The block's M9 has a landing under each bump that lies inside it. The block must
therefore be placed with its origin 25 um west and 25 um south of a VDD bump. A move
relative to the bump array must be a multiple of 50 um in x and in y with an even
number of steps in all, or VDD and VSS change places. The block is neither mirrored
nor rotated.

The following table gives the bumps inside the 421.20 um die, the length of strip that
each feeds, and its estimated current (FAST Decoder Power and Threshold Plan, section
4), with each rail's 93 mA (65 mW at 0.7 V) spread evenly along the strip. It is an
estimate.

====== ========= ================= ============ =============
Rail   x (um)    Strip fed (um)    Current at P At 1.25 P
====== ========= ================= ============ =============
VDD    25        0 to 75           16.5 mA      20.7 mA
VSS    75        0 to 125          27.6 mA      34.5 mA
VDD    125       75 to 175         22.0 mA      27.6 mA
VSS    175       125 to 225        22.0 mA      27.6 mA
VDD    225       175 to 275        22.0 mA      27.6 mA
VSS    275       225 to 325        22.0 mA      27.6 mA
VDD    325       275 to 421.20     32.2 mA      40.3 mA
VSS    375       325 to 421.20     21.2 mA      26.5 mA
====== ========= ================= ============ =============

The VDD bump at x = 325 um feeds the east end of the strip from one side, and the
block's M8 grid gives VDD three quarters of its straps there (specification, section
9.3).

The block holds static drop to 3% at 1.25 times its peak power, from the bumps to its
cell rails (2.4%, or 16.8 mV at 0.7 V, at peak). Drops in a hierarchy add, so the
package, the bumps and the chip's supply above them come on top of the block's own.
The block's share of the chip's IR budget must therefore be agreed with the chip, and
this share is still open. The hand-off includes the block's drop map at 1.25 times
peak with its worst figure for each rail.

7 Hand-off Views
================

The Makefile builds the views in the following table from a clean checkout.

============ ================================================== ======================
View         Content                                            Corners or modes
============ ================================================== ======================
GDS          routed layout, merged with the kit's cell layouts  none
LEF          abstract: outline, signal pins on M4 and M6, VDD   none
             and VSS pins on the M9 landings, obstructions
Liberty      timing model of the block, without the port        SS (0.63 V, 100 C),
             drivers' delay                                     TT (0.7 V, 25 C),
                                                                FF (0.77 V, 0 C)
netlist      final Verilog netlist with the scan chains         none
             stitched
SPEF         parasitics of the routed design                    one set (slow and fast
                                                                names, same content)
SDC          clocks, port budgets and case analysis             func, shift
IR map       static drop at 1.25 times peak, worst figure per   TT
             rail
============ ================================================== ======================

Each Liberty model is written in a session of its own with only its corner's cell
views loaded. With several corners loaded at once, the fast model would get the slow
corner's clock-to-output delays and hide hold misses at the top. As a check, the
clock-to-output arc of ``egr_tvalid`` at the smallest load reads 516 ps (SS),
381 ps (TT) and 305 ps (FF) in the models built on 2026-12-20. The models are timed
from a copy of the constraints without ``set_driving_cell``, so the port driver's
delay is not counted into every arc. ASAP7 has one set of extraction rules, so the
SPEF is the same at every corner, and the TT model reads the slow-named file.

Timing and power in these views that rest on the abstract SRAM views, which have only
a typical timing view and placeholder power, are estimates.

8 Obligations of the Neighbours
===============================

8.1 UDP offload
---------------

The ingress source must keep to section 5.1 of the interface datasheet. In particular:

* every beat carries its channel, and the first beat of each packet carries the
  start-of-packet bit and the sequence number;
* the beats of one lane's packets come in order, one packet after the other, and only
  a packet's last beat may be partial;
* packets longer than 64 bytes keep every lane busy only when their beats are
  interleaved across lanes by ``ing_lane_ready``, offering a beat for lane ``l`` only
  in a cycle in which ``ing_lane_ready[l]`` is high;
* a new packet can start every third cycle at most.

8.2 Host
--------

The host software must keep to the following rules:

* Every template is written, or marked unused by operator 7 in its first descriptor,
  before traffic starts. The template stores are not cleared by any reset, and a
  template in use must not be changed.
* A snapshot has the format of section 5.3 of the interface datasheet: a header beat
  with the snapshot sequence number, then at most 8 record beats of one slot each, with
  ``rsd_tlast`` on the final beat (on the header if there are no records). A snapshot
  with more records is rejected.
* After a gap or a decode error, the host reads the awaited sequence number (register
  AWAITED) and sends the snapshot for exactly that sequence. It is then applied however
  far the live traffic has moved on. The host learns of a gap from the poison flags at
  egress or from CHANNEL_STATE.

8.3 Strategy engine
-------------------

The egress sink receives one field per lane in each beat, with slot ``k`` for lane
``k`` (slot 3 is never valid at ``LANES = 3``). Fields of one channel arrive in order,
while the order between lanes is free. Each field carries its poison and null bits
(interface datasheet, section 5.2). The sink may hold ``egr_tready`` low at any time,
and the block buffers 4 fields a lane without loss.
