.. ===========================================================================
.. integration.rst  --  notes for the chip team
.. ===========================================================================

==============================
FAST Decoder Integration Notes
==============================

1 Block
=======

``fast_decoder`` is one flat hard block in ASAP7 at 1.0 GHz, 421.20 x 70.20 um, in the
strip between the PCIe controller (north) and the MAC/PCS complex (south). It takes
packets from the UDP offload at its west edge, snapshots from the host at its east
edge, and delivers decoded fields to the strategy engine at its east edge. Its ports
and their behaviour are given in the FAST Decoder Interface Datasheet, and its design
in the FAST Decoder Specification. Both long edges abut the neighbours and carry no
pins. Signals inside the block use M2 to M7, M8 and M9 carry its power grid only, and
the chip routes nothing over the block.

These notes describe release 1.0, and section 12 gives what release 1.1 changes.
Release 1.0 was signed off on its final layout by ``make signoff`` from a clean
checkout (runs/r22), and the release run of the sign-off command passed on the same
build (runs/r23). The figures in these notes come from that layout and that run
unless a section names another run.
Figures marked *estimate* rest on the SRAMs' placeholder views (section 9).

Three tables are generated from the build by the scripts named in their marker
comments, and ``make integration-figures`` rewrites them. After a new final layout or
sign-off run they must be rewritten before the notes are handed over. ``make
test-integration-figures`` shows each script failing on a bad input.

2 Pins
======

Signal pins lie on the west and east edges only, on M4 and M6, 297 on the west edge and
413 on the east edge at ``LANES = 3``. The following table gives them by bus, read from
the final DEF. The span runs along the edge from the south-west or south-east corner
of the die.

.. begin generated pin_table: written by scripts/pin_table.py build/flow/final/fast_decoder.def, do not edit

==== ======================= ====== ==== ============== ========================
Edge Bus                     Dir    Pins Layers (pins)  Span along the edge (um)
==== ======================= ====== ==== ============== ========================
west ``scan_in[7:0]``        input  8    M4 4, M6 4     1.024 to 69.024
west ``scan_out[7:0]``       output 8    M4 6, M6 2     7.200 to 8.184
west ``ing_tdata[127:0]``    input  128  M4 73, M6 55   17.024 to 53.152
west ``ing_tkeep[15:0]``     input  16   M4 9, M6 7     23.520 to 46.368
west ``scan_en``             input  1    M6 1           33.024 to 33.056
west ``ing_tready``          output 1    M6 1           34.688 to 34.720
west ``core_clk``            input  1    M4 1           34.752 to 34.776
west ``apb_prdata[31:0]``    output 32   M4 18, M6 14   38.208 to 41.504
west ``ing_lane_ready[2:0]`` output 3    M4 2, M6 1     40.448 to 45.432
west ``ing_tvalid``          input  1    M4 1           40.896 to 40.920
west ``apb_pslverr``         output 1    M6 1           41.216 to 41.248
west ``core_rst_n``          input  1    M4 1           41.472 to 41.496
west ``scan_mode``           input  1    M4 1           41.568 to 41.592
west ``apb_rst_n``           input  1    M6 1           41.600 to 41.632
west ``ing_tlast``           input  1    M4 1           41.760 to 41.784
west ``apb_pready``          output 1    M4 1           41.952 to 41.976
west ``apb_pwdata[31:0]``    input  32   M4 21, M6 11   41.984 to 52.632
west ``apb_paddr[15:0]``     input  16   M4 11, M6 5    42.048 to 69.152
west ``ing_tuser[39:0]``     input  40   M4 19, M6 21   42.112 to 51.960
west ``apb_psel``            input  1    M6 1           42.240 to 42.272
west ``apb_penable``         input  1    M4 1           42.720 to 42.744
west ``apb_pwrite``          input  1    M4 1           43.776 to 43.800
west ``apb_clk``             input  1    M6 1           44.032 to 44.064
east ``egr_tuser[75:0]``     output 76   M4 44, M6 32   2.048 to 26.904
east ``egr_tdata[255:0]``    output 256  M4 146, M6 110 2.112 to 26.912
east ``egr_tready``          input  1    M6 1           27.904 to 27.936
east ``egr_tvalid``          output 1    M4 1           28.128 to 28.152
east ``rsd_tdata[63:0]``     input  64   M4 35, M6 29   38.528 to 54.456
east ``rsd_tuser[11:0]``     input  12   M4 7, M6 5     38.592 to 51.480
east ``rsd_tready``          output 1    M4 1           48.192 to 48.216
east ``rsd_tvalid``          input  1    M6 1           48.384 to 48.416
east ``rsd_tlast``           input  1    M4 1           49.056 to 49.080
==== ======================= ====== ==== ============== ========================

.. end generated pin_table

The placer put ``apb_paddr[1:0]``, which the block does not read, at the north end of
the west edge, so that bus spans most of the edge. ``egr_tdata[255:192]`` and
``egr_tuser[75:57]`` belong to field slot 3, which is tied low at ``LANES = 3``. At
``LANES = 4`` the west edge has one more pin (``ing_lane_ready[3]``), and that variant
has not been laid out.

3 Clocks and Port Budgets
=========================

The following table gives the clocks.

=========== ========== ============================================ ===================
Clock       Frequency  Source                                       Relation
=========== ========== ============================================ ===================
core_clk    1.0 GHz    the chip's core clock, shared with the UDP   synchronous to the
                       offload, the re-seed source and the          three stream
                       strategy engine                              neighbours
apb_clk     100 MHz    the chip's APB clock                         asynchronous to
                                                                    core_clk
=========== ========== ============================================ ===================

The port budgets are measured against the mean clock arrival at the block's port
registers. The chip's clock tree must therefore balance the block's ``core_clk`` pin
plus the block's insertion delay against the clock of the neighbours' registers. The
plan assumed about 300 ps. The following table gives the insertion delay from each clock
pin to the block's registers, as the minimum and maximum clock-tree paths of the
hand-off Liberty models of runs/r22, at 20 ps input transition.

.. begin generated liberty_figures: written by scripts/liberty_figures.py --slew 20 build/flow/views/fast_decoder_slow.lib build/flow/views/fast_decoder_typ.lib build/flow/views/fast_decoder_fast.lib, do not edit

============ ================= ============= ============= ============= =============
Clock        Corner            Rise min (ps) Rise max (ps) Fall min (ps) Fall max (ps)
============ ================= ============= ============= ============= =============
``core_clk`` SS, 0.63 V, 100 C 280.1         322.8         290.4         333.0
``core_clk`` TT, 0.70 V, 25 C  214.4         245.3         221.1         254.0
``core_clk`` FF, 0.77 V, 0 C   175.1         201.6         180.9         210.6
``apb_clk``  SS, 0.63 V, 100 C 48.5          57.2          52.5          60.5
``apb_clk``  TT, 0.70 V, 25 C  38.0          44.3          40.3          46.4
``apb_clk``  FF, 0.77 V, 0 C   31.6          36.5          33.2          38.2
============ ================= ============= ============= ============= =============

.. end generated liberty_figures

The registers capture on the rising edge. Sign-off measured a mean ``core_clk``
latency of 320 ps with 28 ps of skew at SS, and the port registers of every interface
within 12 ps of the mean (runs/r22).

The following table gives the port budgets, with minimum delays of 0 everywhere. Every
input is driven by ``BUFx4_ASAP7_75t_L`` in the budgets.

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
``ing_lane_ready`` 0.400 ns, ``rsd_tready`` 0.500 ns). Every stream port is
registered at the block edge. The reset pins carry no budget because they are
synchronized inside, and ``scan_en`` and ``scan_mode`` are constant in each mode.

4 Resets
========

Each reset pin enters a two-flop synchronizer (``reset_sync``) in its own clock
domain, which synchronizes both assertion and release. Every unit then uses the
synchronized reset synchronously, and every ready and valid output is its port
register gated by it. The following table gives the rules for the two pins.

=========== ======= ============================== ======================================
Reset       Active  Minimum pulse                  Synchronizer
=========== ======= ============================== ======================================
core_rst_n  low     4 ``apb_clk`` cycles (40 ns),  ``u_core_reset``, two flops on
                    both clocks running            ``core_clk``
apb_rst_n   low     4 ``apb_clk`` cycles (40 ns),  ``u_apb_reset``, two flops on
                    both clocks running            ``apb_clk``
=========== ======= ============================== ======================================

Either reset may be asserted alone, at any time and in mid-traffic, and the pins may
change asynchronously. Every effect of a core reset at the ports begins at the second
``core_clk`` edge after ``core_rst_n`` falls and ends at the second edge after it
rises, so the neighbours see it on timed edges. The block behaves as follows during and
after each reset (interface datasheet, section 8):

* During a core reset, ``ing_tready``, ``ing_lane_ready``, ``rsd_tready`` and
  ``egr_tvalid`` are low, and every packet, field and snapshot in flight is discarded.
  Every dictionary entry is poisoned and restarted, the sequence table's flags and the
  counters are cleared, and the template stores and the sequence table's words keep
  their contents.
* After a core reset, ingress discards beats until a start-of-packet beat for each
  lane, and re-seed discards beats until a header, so the sources may restart at a
  packet boundary. Each channel's first packet is then a gap, and its fields are
  flagged until a snapshot restores the channel.
* An APB access ends at once with ``apb_pslverr`` from at most 3 ``apb_clk`` cycles
  after a core reset asserts until at most 3 cycles after it is released. An access in
  flight when the reset asserts ends with ``apb_pslverr``, unless the core has already
  carried it out, in which case it can end normally within 3 ``apb_clk`` cycles of the
  assertion. A write that ends with ``apb_pslverr`` may already have taken effect. The core takes no new request until the
  bridge's request has fallen, so the first access after the core reset is carried
  out whole.
* During an APB reset ``apb_pready`` is low and an access in flight is abandoned. A
  write so cut may or may not take effect. The core finishes that access without
  acknowledging it before it takes a new request, so the first access after the APB
  reset is carried out correctly.

The testbench runs ``core_reset``, ``apb_reset`` and ``table_race`` check these rules,
with accesses at once after each reset, and the four-state reset check finds no
control output unknown after reset (all passed in runs/r22).

5 Scan
======

Full scan uses mux-D flops (SDFH), which have only a QN output, so each chain inverts
once per flop. The following table gives the scan structure of the final netlist.

==================== ==============================================================
Item                 Value
==================== ==============================================================
chains               8, ``scan_in[k]`` to ``scan_out[k]``, 1,804 or 1,805 flops
                     each (own scan shift check, runs/r22)
flops off the chains the four flops of the two reset synchronizers
chain 0              the 89 ``apb_clk`` flops of the APB bridge, then the lockup
                     latch ``scan_lockup_latch`` (DLLx1, open while ``apb_clk`` is
                     low), then ``core_clk`` flops
chains 1 to 7        ``core_clk`` flops only
clock gates          test enable on ``scan_en``, so every flop shifts
==================== ==============================================================

The following table gives the test controls in the two signed-off modes. There is no
capture mode in the constraints.

====== ========== ============ =========================================================
Mode   scan_en    scan_mode    Constraints
====== ========== ============ =========================================================
func   0          0            constraints/func.sdc
shift  1          1            constraints/shift.sdc: one 100 MHz tester clock on both
                               clock ports with the same waveform, scan ports at the
                               budgets of section 3, functional inputs and outputs
                               bounded to one tester period without hold checks
====== ========== ============ =========================================================

Both clock ports must be driven from the one tester clock in shift. The lockup latch
holds chain 0's bit for half a cycle where the short ``apb_clk`` tree hands over to
the much later ``core_clk`` tree (section 3). Sign-off met shift at SS, TT and FF,
with +4,889 ps of setup slack at SS and +9.7 ps of hold slack at FF (runs/r22). The
shift simulation of the final netlist moved 1,038 bits out of the chains with none
wrong (runs/r22).

With ``scan_mode`` high both reset pins bypass their synchronizers and reach the
registers directly, so the tester drives them as ordinary data inputs. It holds them,
like every functional input, steady while the chains shift, and may change them only
between shifts. A core reset then acts at once: the ready outputs are low at the first
``core_clk`` edge, every control output at the second, and nothing stays low after the
pin rises (testbench run ``core_reset``).

6 UDP Offload
=============

The UDP offload must keep to section 5.1 of the interface datasheet. In particular:

* Every beat carries its channel in ``ing_tuser[38:32]``. The first beat of each packet
  has ``ing_tuser[39]`` set and carries the sequence number.
* Channel ``c`` belongs to lane ``c mod 3``. The beats of one lane's packets come in
  order, one packet after the other, and only a packet's last beat may be partial, with
  ``ing_tkeep`` contiguous from bit 0.
* Beats of packets for different lanes may be interleaved. The offload should offer a
  beat for lane ``l`` only in a cycle in which ``ing_lane_ready[l]`` is high, and is
  then never stalled by a full lane. A beat for a full lane holds ``ing_tready`` low
  until that lane has room, which blocks the ingress for every lane.
* A new packet may start every third cycle at most, because the sequence table takes
  one packet check every 3 cycles.
* After a core reset the offload may restart at any packet boundary (section 4).

Interleaving decides the rate for long packets. The testbench measured 1.000 fields per
lane per cycle with 1,400-byte packets interleaved by ``ing_lane_ready``, and 0.3595
with the same packets sent whole, one after the other (run ``long_packets``, sign-off
bench in runs/r22). Packets of up to 64 bytes keep every lane busy even when sent whole
(interface datasheet, section 5.4), and the peak workload's 64-byte packets back to
back gave 0.9954 (run ``peak_workload``).

7 Host and Strategy Engine
==========================

The host software must write every template, or mark it unused by operator 7 in its
first descriptor, before traffic starts. No reset clears the template stores, and a
template in use must not be changed. A snapshot is a header beat with the snapshot
sequence number and at most 8 record beats of one slot each, with ``rsd_tlast`` on the
final beat (interface datasheet, section 5.3). After a gap or a decode error the host
reads the awaited sequence number (register AWAITED) and sends the snapshot for that
sequence, which is then applied however far the live traffic has moved on.

The strategy engine receives one field per lane in each egress beat, with slot ``k``
for lane ``k``. Fields of one channel arrive in order, and the order between lanes is
free. The engine may hold ``egr_tready`` low at any time, and the block buffers 4
fields a lane without loss.

8 Power Feed
============

The block's power grid is fed only from the chip's bumps, on a 50 um pitch from
(25, 25) um of the block origin, with VDD where i + j is even and VSS where it is odd.
Only the row at y = 25 um lies inside the block: VDD bumps at x = 25, 125, 225 and
325 um, and VSS bumps at x = 75, 175, 275 and 375 um. Under each bump the block has five
2 um M9 straps, and its supply pins are the parts of these straps over the 14 um square
under the bump. The block must be placed with its origin 25 um west and 25 um south of
a VDD bump. A move relative to the bump array must be a multiple of 50 um in x and in
y with an even number of steps in all, or VDD and VSS change places. The block is
neither mirrored nor rotated.

The following table gives the current of each bump at peak power, 59.02 mW at TT and
0.7 V over the peak window of the run ``test=peak_workload``, in which every lane
decodes each cycle and a snapshot re-seed is taken. Of this power sign-off counted
36.83 mW for the SRAMs (*estimate*). Each figure is the net current between the grid
and the bump's 15 feed points in the sign-off IR results of runs/r22. Those results
give each grid segment's current without its
direction, so the script orients the segments by Kirchhoff's current law and fails
unless the bumps of each rail carry the whole load to within 0.5%.

.. begin generated bump_currents: written by scripts/bump_currents.py --run build/signoff/fast_decoder, do not edit

In this run the bumps carry 84.31 mA on VDD and 84.31 mA on VSS, at 59.02 mW.

==== ====== ====== ============ =============
Rail x (um) y (um) Current (mA) Share of rail
==== ====== ====== ============ =============
VDD  25     25     12.21        14.5%
VSS  75     25     26.27        31.2%
VDD  125    25     22.78        27.0%
VSS  175    25     21.30        25.3%
VDD  225    25     23.74        28.2%
VSS  275    25     22.08        26.2%
VDD  325    25     25.59        30.3%
VSS  375    25     14.66        17.4%
==== ====== ====== ============ =============

.. end generated bump_currents

At each end of the strip the outermost bump of one rail feeds the end from one side
and carries the largest share of its rail: VSS at x = 75 um the west end, and VDD at
x = 325 um the east end, where the block's M8 grid gives that rail three of every four
straps (specification, section 9.3). The outermost bumps of the other rail carry the
smallest share.

Before runs/r16 the power was averaged over the whole bench run (49.28 mW and
70.4 mA in each rail in runs/r14), which is not the peak. After a new power run the
table is rewritten by ``make integration-figures INTEGRATION_RUN=FOLDER``, and the
power and drop figures of this section must then be taken from the same run.

At peak power sign-off measured a static drop of 1.15% on VDD (8.05 mV) and 1.21% on
VSS (8.44 mV), limit 2.4%, and the own drop map gives 1.44% and 1.51% at 1.25 times
the peak (limit 3%), all from the bump landings to the cell rails (runs/r22,
*estimates*). Drops in a hierarchy add, so the package, the bumps and the chip's supply
above them come on top of the block's own, and the block's share of the chip's IR
budget must still be agreed with the chip.

9 SRAM Placeholders
===================

The block's 13 macros are the kit's placeholder memories, which have an abstract, a
typical-only timing view and placeholder power, and no layout. The following table
lists them.

================== ========== ===== ============== ================================ ======
Master             Kind       Count Size (um)      Signal pins                      Power
================== ========== ===== ============== ================================ ======
fakeregfile_128x64 two-port   9     8.36 x 33.6    210 on M4 at the west edge of    3.0 mW
                   128 x 64                        the abstract
fakeram7_128x64    one-port   4     16.72 x 21.6   138 on M4 at the west edge of    2.0 mW
                   128 x 64                        the abstract
================== ========== ===== ============== ================================ ======

Every macro is turned (R90 on the north core edge, R270 on the south), so that its pin
edge faces the centre band. The layout and sign-off read run-time copies of the kit's
abstracts, rebuilt by ``make macro-lefs`` and never committed, in which every M4
supply strip and the M4 obstruction start 0.1 um in from the pin edge. With the kit's
own abstracts 1,974 of the 2,442 macro pins had no router access when turned
(runs/r04), and with the copies every pin was routed (runs/r07). The copies change no
drawn shape, since the macros have none. The power column gives each macro's figure
for an access every cycle, which the specification fixes and sign-off counts in place
of the Liberty's placeholder tables.

Production memories must match the placeholders in the following points, or the
block's floorplan, routing and sign-off must be redone:

* Size. The outline must be that of the placeholder, since every macro sits against
  a core edge with a 2 um halo (specification, section 6.3).
* Pins. The names, directions and widths must be the same, with one cycle of read
  latency and read data held until the next read.
* Pin edge and layer. Every signal pin must lie on M4 along the same long edge, at the
  placeholder's positions, with no supply metal or obstruction on M4 within 0.1 um of
  that edge.
* Timing. The worst setup paths at SS start at SRAM reads, timed from the typical view
  with a 10% derate (239.8 ps from clock to read data), and keep +57.5 ps (runs/r22,
  *estimate*). The production memory's SS and FF views must be timed in the block
  again, for setup and for hold.
* Power. Each two-port memory may draw at most 3.0 mW and each one-port memory 2.0 mW
  when accessed every cycle at TT, the figures with which the grid was checked.

10 Hand-off Views
=================

``make handoff`` gathers the views of the final layout in ``build/flow/handoff``, with a
manifest of each file's size, SHA-256 and the commit it was built from (runs/r19). The
following table lists them.

======================= ==========================================================
View                    Content
======================= ==========================================================
GDS                     the final DEF merged with the kit's cell layouts
DEF, LEF                final layout, and its abstract with signal pins on M4 and
                        M6, supply pins on the M9 landings and obstructions
netlist                 final Verilog netlist with the scan chains stitched
SPEF                    one extraction, under a slow and a fast name, since ASAP7
                        has one set of extraction rules
Liberty                 timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and
                        FF (0.77 V, 0 C), in ``func`` mode
SDC                     ``func`` and ``shift``, with the port groups and derates
                        inlined, and the mean clock arrival resolved to one
                        register clock pin per clock
IR map                  static drop at 1.25 times peak, with each rail's worst figure
======================= ==========================================================

Each Liberty model is written in a session of its own with only its corner's cell
views loaded, because with several corners loaded the fast model would get the slow
corner's clock-to-output delays and hide hold misses at the top. The models are timed
without the port driver, so its delay is not counted into every arc. At SS and FF the
models' setup and hold slack at every stream and APB port lay within 1.2 ps of flat
timing of the block (``make check-handoff`` in runs/r22; the method is in runs/r19).
The reset and scan ports are bounded by maximum delays that a model cannot carry, so a
top that times them through it reads the reset bound 186 ps more optimistic and
``scan_out`` 312 ps more pessimistic at SS than flat timing.

A top that captures an egress output at the early arrival of the block's reference
clock pin, as it must through the model, reads 71.8 ps of egress output setup slack at
SS (runs/r22). Sign-off captures at the late arrival and reads more (runs/r19). Timing
and power in these views that rest on the SRAMs are *estimates*.

11 Not Checked
==============

The following were not checked, each for the reason given:

* Electromigration and current density: the sign-off command does not judge them and
  the project has no check of its own, although the IR results hold every segment's
  current.
* Crosstalk and noise: no coupling delay or noise analysis was run, in the flow or
  at sign-off.
* Dynamic IR drop: only the static drop at the mean power of the peak window was
  computed, by sign-off and the own drop map.
* Glitch power: the activity comes from a simulation without cell delays, so glitches
  are not counted in the power (runs/r16).
* SRAM timing: every path through the 13 macros at SS and FF rests on their
  typical-only views with a 10% derate, including the worst setup path of the block.
* SRAM power and drop: the macro power rests on the specification's figures and the
  placeholder views, so the power, the bump currents and the drop are estimates.
* DRC outside the sampled windows: sign-off judged 69 of 344 windows, and 114,770
  markers in 15 rules that stock ASAP7 blocks also break were not judged (runs/r22).
* Antennas: the kit has no antenna rules, so sign-off had nothing to judge.
* Production memory abstracts: their pin access is untried, since only the derived
  placeholder copies have been routed.
* Liberty models: the TT model was not compared with flat timing, and shift mode was
  not timed through a model (runs/r19).
* Flat timing at the top: the block was timed alone. Hold at FF is +9.7 ps, and a chip
  that times the block flat may read a few picoseconds less.
* Skew between the two clock pins in shift: the shift constraints give both pins one
  waveform, and no skew between them at the pins was analysed.
* Scan patterns: no test patterns or fault coverage were generated, and no capture
  cycle was timed.
* ``LANES = 4``: built only to synthesis and placement (runs/r01).
* Surviving mutants: the three are proved equivalent to the RTL only at harnesses of
  their units, whose assumptions about the neighbouring units are read from the RTL
  (specification, section 11.2).

12 Release 1.1
==============

Release 1.1 adds the read-only register POISON_COUNT at 0x0028, which counts the
fields sent at egress with the poison flag set (FAST Decoder Interface Datasheet,
section 6). In release 1.0 that address is unmapped, and an access to it ends with
``apb_pslverr``. Nothing else changes at the ports. Host software that must run on
both releases can tell them apart by an access to 0x0028.

The change was made as an ECO on the routed database of release 1.0 (FAST Decoder
Specification, section 12). The sign-off command's frozen check keeps the ports, the
pin shapes and their order on each edge, the outline, every cell's place and the
clock tree of release 1.0, so the pin table of section 2 and the power feed of
section 8 hold for release 1.1 unchanged. The clock tree gains 38 sinks on leaves of
plain flops. The following table compares the figures of the two releases at the
block's boundary, from the sign-off runs of runs/r25 (release 1.1) and runs/r22
(release 1.0).

============================== ======================= =======================
Figure                         Release 1.1             Release 1.0
============================== ======================= =======================
registers (core_clk tree       14,385 (+38 new)        14,347
sinks that are flops)
core_clk insertion at SS       308 to 336 ps           306 to 334 ps
(mean)                         (321 ps)                (320 ps)
port registers from the mean   12.5 ps                 12.0 ps
at SS
worst setup at SS, func        +55.8 ps                +57.5 ps
worst hold at FF, func         +9.7 ps                 +9.7 ps
power over the peak window     59.11 mW                59.02 mW
(TT, 0.7 V)
static drop, VDD and VSS       1.15% and 1.21%         1.15% and 1.21%
at peak power
============================== ======================= =======================

The power and drop figures are *estimates*, as in section 8, because they rest on
the SRAMs' placeholder views. Release 1.1 draws 0.09 mW more over the peak window,
so each bump's current of section 8 rises by less than 0.2%.

``make eco-handoff`` gathers the hand-off views of release 1.1 in
``build/eco/flow/handoff``, with the same views, manifest and checks as section 10,
and ``make signoff`` builds them after those of release 1.0. Every view file differs
from release 1.0's, since the cells and wires inside the block changed, while the LEF
abstract keeps its pins and the Liberty models keep their ports. The generated
tables of sections 2, 3 and 8 were read from release 1.0's views and runs.

13 Release 1.2, the 1.1 GHz Grade
=================================

Release 1.2 is a speed grade of release 1.1 with ``core_clk`` at 1.1 GHz (0.909 ns
at SS). Its function, registers, ports, pins, outline, macros and power feed are
those of release 1.1, so sections 2 to 9 hold for it, and it drops into the same slot
of the strip (FAST Decoder Specification, section 13). The port budgets of section 3
stay the same in picoseconds, ``apb_clk`` stays at 100 MHz and the scan shift clock
at 10 ns. The neighbours on the three stream interfaces must run at the grade's
clock.

The grade was made as a timing ECO on release 1.1's routed database: threshold
swaps, larger drives grown into free sites, buffers and 11 hold cells on scan hops,
with every release cell in its place and the clock tree unchanged. The clock tree's
insertion delay and skew are therefore those of release 1.1. The following table
gives the figures at the block's boundary from the grade's sign-off run and own
checks of runs/r29, beside release 1.1's of runs/r25.

=============================== ======================= =======================
Figure                          1.1 GHz grade           Release 1.1
=============================== ======================= =======================
core_clk period at SS           0.909 ns                1.000 ns
core_clk insertion at SS        308 to 336 ps           308 to 336 ps
(mean)                          (321 ps)                (321 ps)
port registers from the mean    12.5 ps                 12.5 ps
at SS
worst setup at SS, func         +3.4 ps                 +55.8 ps
worst hold at FF, func          +9.7 ps                 +9.7 ps
power over the peak window      64.93 mW                59.11 mW
(TT, 0.7 V)
static drop at 1.25 times peak  VDD 1.58%, VSS 1.66%    VDD 1.44%, VSS 1.51%
=============================== ======================= =======================

The following table gives the worst slack of each port group as a top reads it
through the grade's Liberty models, from the hand-off check of runs/r29. The reset
and scan ports are bounded by maximum delays that a model cannot carry (section 10).

=========== =============== ===============
Ports       Setup at SS     Hold at FF
=========== =============== ===============
``ing_*``   +20.1 ps        +21.2 ps
``rsd_*``   +7.9 ps         +9.5 ps
``egr_*``   +7.6 ps         +23.0 ps
``apb_p*``  +4,959.7 ps     +9.1 ps
=========== =============== ===============

A top that times the grade through its Liberty models reads every stream port with
positive slack at SS and FF. The models carry no common-path credit of the block's
clock tree, which flat timing of the block takes (12.2 ps at SS), so the grade's
repair held every core_clk port 12 ps tighter than its budget, and the hand-off check
fails on any negative port slack of a model. The power and drop figures are
*estimates*, as in section 8, and rest on the specification's SRAM power scaled to the
grade's clock (3.301 and 2.201 mW a macro). Each bump's current of section 8 rises in
proportion to the power.

``make grade-handoff`` gathers the grade's views in ``build/1g1/flow/handoff``, with
the views, manifest and checks of section 10. The Liberty models and the two SDC
files are timed with the grade's func constraints (constraints/func_1g1.sdc), whose
core period and bounds of one core period are 909 ps.
