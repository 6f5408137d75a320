.. ===========================================================================
.. specification.rst  --  architecture, floorplan, clocks, power grid and test
.. ===========================================================================

===========================
FAST Decoder Specification
===========================

1 Design
========

``fast_decoder`` turns FAST-encoded market-data packets from the A and B feed lines
into decoded 64-bit field values. It is one flat block in ASAP7 at 1.0 GHz with 13
SRAM macros, first estimated at about 50,000 placed cells (section 2.2 gives the
current estimate), and its power grid is fed from the chip's bumps. The block lies in
a strip between the PCIe controller (north) and the MAC/PCS complex (south). Data
flows from the UDP offload at the west edge to the strategy engine at the east edge.

What the block shows at its ports and registers is specified in the FAST Decoder
Interface Datasheet. This document gives the architecture that implements it, with
the floorplan, clocks, power grid, test and verification.

1.1 Data flow
-------------

Packets arrive on the 128-bit ingress stream and are registered at the edge by the
ingress stage. At the first beat of each packet the gap tracker checks the sequence
number against the gap table (the sequence table of the interface datasheet) and
returns a verdict: in order, duplicate or gap. The distributor drops duplicates and
steers every other beat to the lane that owns its channel (channel mod ``LANES``),
with the verdict in-band on the packet's first beat. Beats for different lanes may
arrive interleaved, and ``ing_lane_ready`` tells the source which lanes have room.

Each decode lane has an 8-beat input FIFO, a tokenizer, a template sequencer and a
dictionary unit. It decodes one field a cycle against its own template store and
dictionary banks. The egress packer at the east edge holds 4 fields for each lane and
gathers one field per lane into each 256-bit egress beat.

Snapshots from the host arrive on the 64-bit re-seed stream at the east edge. The
re-seed stage holds one snapshot at a time. Its header takes a slot of the gap
tracker, and an accepted snapshot sends an in-band marker down its lane's queue and
its records over a record bus to that lane. Lanes report decode errors to the gap
tracker. The APB bridge on ``apb_clk`` reaches the counters, the template stores and
the gap table through the control registers.

1.2 Fixed names
---------------

The names in the following table are fixed, because the sign-off limits, the
constraints and the layout scripts refer to them.

==================================== ==================================================
Item                                 Name
==================================== ==================================================
top module and sign-off level        ``fast_decoder`` (signoff/fast_decoder.toml)
clocks (SDC names equal the ports)   ``core_clk``, ``apb_clk``
resets                               ``core_rst_n`` (design reset), ``apb_rst_n``
modes                                ``func``, ``shift``
port prefixes                        ``ing_`` ingress, ``rsd_`` re-seed, ``egr_``
                                     egress, ``apb_p`` APB, ``scan_`` test
sizing parameter                     ``LANES``, 3 or 4 (working value 3)
==================================== ==================================================

2 Units
=======

2.1 Hierarchy
-------------

The instance names in the following table are fixed, so that scripts can find objects
by query. The dictionary banks per lane are ``B = 3`` at ``LANES = 3`` and ``B = 2``
at ``LANES = 4``.

======================================= ==================== =============================
Instance                                Module               Contains
======================================= ==================== =============================
u_core_reset, u_apb_reset               reset_sync           two flops each
u_ingress                               ingress_stage        edge registers, packet state
u_gap_tracker                           gap_tracker          u_gap_table (sram_1p_128x64)
u_distributor                           distributor          lane select, credits
gen_lane[l].u_lane                      decode_lane          gen_bank[b].u_bank
                                                             (sram_2p_128x64),
                                                             u_template_store
                                                             (sram_1p_128x64)
u_egress                                egress_packer        queues, beat assembly
u_reseed                                reseed_stage         snapshot buffer, record bus
u_apb_bridge                            apb_bridge           APB3 slave on apb_clk
u_control                               control_registers    counters, SRAM windows
======================================= ==================== =============================

SRAMs, clock gates and synchronizers are reached only through wrappers:
``sram_2p_128x64`` (on fakeregfile_128x64), ``sram_1p_128x64`` (on fakeram7_128x64),
``clock_gate`` (an ASAP7 ICG cell with its test enable on ``scan_en``), ``sync_2ff``
and ``reset_sync``. Each SRAM wrapper holds its macro as ``u_macro``.

2.2 Sizes
---------

The following table gives the size of each unit before scan insertion and the clock
tree. All figures are estimates until the first synthesis, which replaces them. They
include the per-entry null and restarted flags, the lane-ready logic, the decode-error
reports and the APB capture registers.

============================== ========================================== ======= ========
Unit                           Function                                   Flops   Cells
============================== ========================================== ======= ========
ingress_stage                  edge registers on ``ing_*``, packet state  400     1,000
gap_tracker                    slot sequencer, known and awaiting flags   550     2,400
                               (256), duplicate drop, gap detect, error
                               reports
distributor                    lane select, verdicts and markers in-band, 350     1,500
                               credits, ``ing_lane_ready``
decode_lane (each, LANES = 3)  input FIFO, tokenizer, item queue,         4,400   15,100
                               sequencer, extractor, dictionary unit
                               with 1,032 entry flags
egress_packer                  4-entry queue per lane, credit return,     1,700   4,000
                               256-bit beat assembly
reseed_stage                   edge registers on ``rsd_*``, one snapshot  900     2,000
                               (header and 8 records), record bus
apb_bridge, control_registers  APB3 slave, handshake, capture registers,  650     2,700
                               counters, SRAM windows
total at LANES = 3                                                        17,750  58,900
total at LANES = 4 (lanes of                                              21,350  72,000
4,200 flops and 14,600 cells)
============================== ========================================== ======= ========

``LANES`` is set at the first synthesis to the value whose placed count comes nearest
50,000. The tree, timing repair and port hold buffers are expected to add 4,000 to
6,000 cells, which gives about 63,000 to 65,000 placed cells at ``LANES = 3`` and 76,000
to 78,000 at ``LANES = 4`` (estimates). ``LANES = 3`` is therefore the working value,
and the figures in this document are for it unless stated. Both counts lie under the
specification's ceiling of 100,000 cells.

At ``LANES = 3`` the block decodes 3 G fields/s, about 1.5 times the field rate of both
feed lines at their average density. At ``LANES = 4`` it decodes 4 G fields/s, about
twice that rate.

3 Pipeline
==========

3.1 Decode lane
---------------

The tokenizer retires up to two stop-bit items a cycle from a 16-byte window of a
32-byte buffer into a 4-entry item queue. The sequencer takes one field item a cycle,
and up to three items (the last field, the presence map and the template ID) at a
message boundary. It prefetches descriptors two fields ahead, and reads the next
template's first descriptor as soon as the descriptors in hand show where the next
template ID lies in the queue. Absent fields consume no item. The conditions that stop
a packet are those of section 4.4 of the interface datasheet.

The dictionary of a lane holds its local channels times 8 slots. Entry
``i = local channel x 8 + slot`` lies in bank ``i mod B`` at row ``i div B``, so
successive fields of a message use different banks. The following table gives the
resulting sizes.

========= ============== ======= ====== ================ =============
LANES     Local channels Entries Banks  Rows per bank    Entry flags
========= ============== ======= ====== ================ =============
3         43             344     3      115 of 128       1,032
4         32             256     2      128 of 128       768
========= ============== ======= ====== ================ =============

Each entry has three flags in flops: null, poison and restarted. Flops are used
because a gap sets the 8 poison and restarted flags of a channel at once, and a core
reset sets every poison and restarted flag in one cycle.

The dictionary unit reads the previous value from its bank one cycle before execute,
with the read issued from registered entry indices. Execute applies the operator with
a 64-bit add and a bypass mux, with the flags taken from their flops. The result is
written back to the bank at the end of execute, and the flags change on the same
edge. A read issued in cycle n returns the bank contents from before any write landing
in cycle n. The bypass therefore covers every write still in flight: the result
register of the previous execute and the write landing in the read cycle. The match
that selects the bypass is computed a cycle earlier from registered indices. Snapshot
records pass through execute as writes and are forwarded in the same way. The only
stalls are these: the sequencer issues at most one operation a cycle, and an APB
template write takes one cycle from the lane's template read.

3.2 Latency
-----------

Latency is defined in section 5.4 of the interface datasheet and is at most 13 cycles.
The following table is the latency budget by stage. The counted pipeline replaces it
once the RTL is integrated, and the run ``test=latency`` measures the latency
(``FIGURE latency_cycles``).

====== =======================================================
Cycle  Stage (budget)
====== =======================================================
1      ingress register
2      gap table read
3      verdict and lane select
4      lane input register at the end of the ingress bus
5      input FIFO bypass, window load
6      tokenizer, item queue bypass
7      header, template read
8      descriptor, field extraction, dictionary read
9      execute: operator, forwarding, poison
10     lane output register
11     egress queue and gather register
12     egress output register
13     spare
====== =======================================================

3.3 Throughput
--------------

The following table states the rates and the conditions under which they hold. These
are the only throughput conditions of the block.

============================================ ============================ ====================
Condition                                    Rate                         Measured by
============================================ ============================ ====================
messages of three or more fields             one field per lane per cycle ``test=peak_workload``
messages of one or two fields                one message per 3 cycles     bench case
packets of up to 64 bytes sent whole,        every lane busy              ``test=peak_workload``
spread evenly over the lanes
longer packets, beats interleaved by         every lane busy              bench case
``ing_lane_ready``
longer packets sent whole                    lower rate, because a packet bench case, rate
                                             for a full lane blocks the   recorded
                                             ingress until it drains
new packets (one gap-table slot each)        one every 3 cycles at most   bench case
egress while ``egr_tready`` is high          one field per lane per cycle ``test=peak_workload``
============================================ ============================ ====================

The peak-workload run must reach at least 0.98 fields per lane per cycle
(``FIGURE fields_per_lane_cycle``). At line rate both feeds together bring a packet
about every 13 cycles, so the limit of one packet check every 3 cycles has a margin of
about 4. At the peak workload a lane takes 1.25 bytes a cycle (8 one-byte fields and
2 header bytes per message), so the three lanes use 3.75 of the 16 bytes a cycle that
the ingress bus carries.

3.4 Single-cycle loops
----------------------

Two loops must close in one cycle. The tokenizer loop runs from the offset register
through the thermometer mask, the first- and second-stop-bit priority encode over 16
bytes, and the offset add. The forwarding loop runs from the execute result register
through the bypass mux and the 64-bit add (delta) or increment back to that register.
The dictionary read path (218 ps clock-to-output plus a 10% derate for a typical-only
view) ends in the same adder, so the execute logic is placed between the lane's banks.

4 Gap Tracking and Re-seed
==========================

The rules are those of sections 4.3 to 4.5 and 7 of the interface datasheet. This
section gives how the block carries them out.

4.1 Gap table
-------------

For each channel the gap table holds the expected sequence ``E`` and the awaited
sequence ``A`` in one word of ``u_gap_table``, and the known and awaiting flags in
256 flops. A core reset clears the flags at once. There is no sweep of the table
after a reset, so no access waits once the reset has ended.

Every gap-table operation is one read-modify-write slot of one sequencer, and slots
never overlap. The operations are the packet check, the snapshot header, the
decode-error report and the APB read or write. A slot takes 3 cycles, which sets the
limit of one new packet every 3 cycles.

4.2 Poison, restart and decode errors
-------------------------------------

The verdict travels in-band with the packet to its lane. At a gap the lane sets the
poison and restarted flags of the channel's 8 entries when the packet's start reaches
execute, ahead of its first field. A restarted entry reads as 0, so later fields
decode as offsets from the unknown state after packet ``s - 1``. The packet's check
slot has already set awaiting and stored ``A = s - 1``.

At a decode error the lane stops the packet, poisons and restarts the channel's
entries at that point in execute order, and sends an error report (channel and
sequence ``s``) to the gap tracker. The report is held until the tracker takes it in
a slot of its own, which sets awaiting and ``A = s`` unless the channel already awaits
a later ``A``. Without the report a channel poisoned by an error would reject every
snapshot.

4.3 Snapshots
-------------

A snapshot header takes one slot and is accepted in additive or absolute mode, or
rejected, by the rules of section 4.5 of the interface datasheet. ``E`` never moves
back. An accepted snapshot with records places a marker in its lane's stream at the
position of its slot, behind every packet of that lane checked earlier and ahead of
every one checked later. When the marker reaches execute, the lane applies the records
one a cycle, in order with decode operations, through the same forwarding as any
write.

Additive mode lets a busy channel recover. A snapshot that the host takes for the
sequence just before a gap arrives long after later packets have been decoded. Those
packets decoded from restarted entries, so the entries hold offsets from that
snapshot's values, and adding the record values restores them. A record adds only to an
entry that is still poisoned and not restarted. A poisoned entry that is still
restarted takes the record's value, and an entry that a field has since rewritten with
its own value is left as it is.

4.4 Null values
---------------

Every dictionary entry, every egress field and every re-seed record carries a null
bit. ``egr_tuser`` holds 19 bits per field (76 in all), and ``rsd_tuser`` is 12 bits
wide. The operators' treatment of NULL is given in sections 3.1 and 4.2 of the
interface datasheet.

4.5 Protocol models
-------------------

Two Murphi models check these rules before the gap_tracker and dictionary RTL is
written, and ``make model`` runs them outside CI. Both are built at the smallest size
at which requests collide.

The message model holds the gap table, the sequencer and a lane's queue, with the
packets of both feed lines, snapshot headers and decode-error reports on one channel.
A message that a state does not expect is an error. It checks that every unpoisoned
entry equals the feed's value at its point in execute order, that the table's flags
agree, and that no pending work is blocked.

The pipeline model steps one lane's dictionary unit cycle by cycle with its banks,
flags and forwarding, with decodes and records on entries of one channel, and only the
stalls of section 3.1. It checks that every read sees every earlier write.

Each counterexample becomes a testbench case. What the models find, the choices they
forced and what they leave out are recorded in this section once they have run.

5 Memories
==========

The 13 macros are the kit's abstract memory views, used only through their wrappers.
The following table lists them.

================= ============= ============ ============ ============ ===============
Macro             Kind          Size (um)    LANES = 3    LANES = 4    Unit
================= ============= ============ ============ ============ ===============
dictionary bank   two-port      8.36 x 33.6  9 (3 a lane) 8 (2 a lane) decode_lane
template store    single-port   16.72 x 21.6 3            4            decode_lane
gap table         single-port   16.72 x 21.6 1            1            gap_tracker
================= ============= ============ ============ ============ ===============

Both wrappers read with one cycle of latency, and read data holds until the next read.
Read-during-write on one two-port address returns the old data and is never relied on.
Each template store holds one descriptor a word (16 templates of 8 fields). An APB
template write reaches every lane's store in the same cycle, and each lane waits that
cycle for its template read.

The macros have only typical timing views and placeholder power tables. Timing that
rests on them carries the 10% derate of section 3.4 and is an estimate. Their power
for the IR analysis is given in the FAST Decoder Power and Threshold Plan, section 3.

6 Floorplan
===========

6.1 Outline
-----------

The die is a 6:1 rectangle whose long edges abut the PCIe controller (north) and the
MAC/PCS complex (south). Utilization (cells, taps and macros over the core) is 52%.
The core is inset from the die by 1.08 um (four rows) at each edge. The following
table derives the outline from two estimates of cell area. The first is the
synthesized area on which the block was first sized. The second adds the scan flops,
the flags and logic of section 2.2, and the cells that placement, repair, the tree and
the taps add.

============================ ================================ ================================
Quantity                     Synthesis basis                  Placed estimate
============================ ================================ ================================
flip-flops                   15,250 x 0.292 um2 = 4,450 um2   17,750 x 0.365 um2 = 6,470 um2
                             (DFFHQNx1)                       (SDFHx1)
other cells                  35,950 x 0.057 um2 = 2,050 um2   46,150 x 0.07 um2 = 3,230 um2
taps                         not counted                      120 um2
cell area                    6,500 um2                        9,820 um2
macro area (LANES = 3)       3,973 um2                        3,973 um2
core area at 52%             20,140 um2                       26,530 um2
die at 6:1 with the margin   59.2 x 355 um                    67.8 x 407 um
============================ ================================ ================================

The macro area is 9 x 280.9 um2 plus 4 x 361.2 um2 at ``LANES = 3`` (4,053 um2 at
``LANES = 4``). On the synthesis basis the die is about 355 x 59 um, and the
derivations of this document use 350 x 58 um. The first full pass measures the growth
from synthesis to placement, the outline is sized from it, and the outline is frozen at
RTL freeze. Its length must also satisfy the rule of section 9.4. Each 1,000 um2 of cell
area adds about 16 um of length and 2.8 um of height. The die stays under 75 um high
for any likely area, so one row of bumps (section 9.1) lies inside it.

6.2 Zones
---------

The strip follows the data flow from west to east. The following table gives the
zones at the 350 um basis. Lane zones take what the end zones leave at the frozen
length.

============ ======== ============== ==============================================
Zone         Width    x (um)         Contents
============ ======== ============== ==============================================
west         40 um    0 to 40        pins, ingress_stage, gap_tracker with its table
                                     macro, distributor, APB bridge and registers
lane 0 to 2  95 um    40 to 325      one decode lane each with its 4 macros
             each
east         25 um    325 to 350     egress_packer, reseed_stage and their pins
============ ======== ============== ==============================================

At ``LANES = 4`` the four lane zones are about 71 um wide each.

6.3 Macros
----------

Every macro lies with its long side east-west, flush with its core edge, with a 2 um
halo on its other sides. North-edge macros are R90 and south-edge macros R270, so that
their pin edges face the center band. The following table gives the rows at
``LANES = 3``.

=========== ================================================= ===================== ========
Row         Macros                                            Length in a lane zone Orient
=========== ================================================= ===================== ========
north edge  bank 0 and template store of each lane, and the    63.2 of 95 um         R90
            gap table in the west zone
south edge  banks 1 and 2 of each lane, below bank 0 and the   75.2 of 95 um         R270
            template store
=========== ================================================= ===================== ========

With halos a two-port macro takes 37.6 x 10.36 um and a single-port macro 25.6 x
18.72 um. The center band between the rows is therefore at least 58 - 18.72 - 10.36
= 28.9 um high. The execute logic of each lane is placed in the band between its
banks.

The kit puts each macro's pins on M4 along its west long edge. Rotation turns that
edge to face the center band, where the pins are reached across M4's preferred
direction. The first placement run must route the macro pins and show that the macro
grid reaches the rotated M4 power pins before the floorplan is built on.

6.4 Pins
--------

Pins lie on the west and east edges only, on M4 and M6, and none on the long edges.
The following table gives the pin count of each edge at ``LANES = 3``.

======= ==================================================================== =======
Edge    Ports                                                                Pins
======= ==================================================================== =======
west    clocks and resets (4), ``ing_*`` (190, with ``ing_lane_ready``),     297
        ``apb_p*`` (85), ``scan_*`` (18)
east    ``egr_*`` (334), ``rsd_*`` (79)                                      413
======= ==================================================================== =======

On every second track of M4 (48 nm pitch) and M6 (64 nm pitch), a 58 um edge offers
604 + 453 = 1,057 pin places. The east edge uses about 40% of them, so pins spread
over the whole edge without crowding the center band.

6.5 Routing layers and the center band
--------------------------------------

Signals use M1 to M7, and M8 and M9 carry power only. The macros block M1 to M4, so
M5 to M7 pass over them. The ingress bus, the record bus and the error and template
buses run east-west in the center band on M4 and on M6 over the whole height. The
densest cut is the west edge of lane zone 0. About 850 wires cross it: 570 for the
three lanes' input buses (190 each, with credits), 123 for error reports, 138 for
template access and about 15 for control. The following table compares them with the
horizontal tracks available.

================================ ==========
Horizontal tracks at the cut     Count
================================ ==========
M4 in the 28.9 um center band    602
M6 over the 58 um height         906
total                            1,508
buses crossing                   about 850
================================ ==========

The buses take about 56% of these tracks before the power mesh on M6 and local
routing. Every bus that crosses the strip is registered at both ends (section 3.2,
cycle 4).

7 Clocks, Resets and Modes
==========================

7.1 Clocks
----------

The following table gives the clocks. The same uncertainties apply in both modes.

========== =========== ===================================== ============== ===========
Clock      Period      Corner and derate                     Uncertainty    Domain
========== =========== ===================================== ============== ===========
core_clk   1.000 ns    SS, 0.63 V, 100 C, 5% OCV; hold also  setup 30 ps,   all but the
                       met at FF                             hold 10 ps     APB bridge
apb_clk    10 ns       as core_clk, asynchronous to it       setup 30 ps,   APB bridge
                                                             hold 10 ps
========== =========== ===================================== ============== ===========

7.2 Crossings
-------------

The APB bridge is the only crossing of data. The following table lists every crossing.

=============================== =============== ==========================================
Signal                          Direction       Scheme
=============================== =============== ==========================================
request, address, data, write   apb to core     request through ``sync_2ff``, the rest
                                                held stable while the request is high
acknowledge, read data, error   core to apb     acknowledge through ``sync_2ff``, the
                                                rest held stable while it is high
core reset state                core to apb     ``sync_2ff``; accesses end with
                                                ``apb_pslverr`` while the core is in reset
``core_rst_n``, ``apb_rst_n``   pin to domain   ``reset_sync`` in the reset's own domain
=============================== =============== ==========================================

Request and acknowledge form a four-phase level handshake, which recovers when
either side is reset alone. The control registers capture address, data and
direction when they take a request. If the request falls before the acknowledge
(an APB reset), they finish the access without acknowledging and only then take a new
request, so an old access cannot complete a new one.

7.3 Resets
----------

The behaviour of each reset is given in section 8 of the interface datasheet. Each
reset pin is synchronized on assertion and on release by two flops in its own clock
domain (``reset_sync``), and the synchronizer is bypassed when ``scan_mode`` is high.
Each reset must be held low for at least 4 ``apb_clk`` cycles with both clocks running,
and either may be asserted alone.

Every unit uses the synchronized reset synchronously, because ASAP7 has no scan flop
with an asynchronous reset. Datapath registers have no reset. Every ready and valid
output is its port register gated by the synchronized reset, so every effect of a
reset, at the ports and inside, begins and ends on one timed ``core_clk`` edge (the
second after the pin changes). A core reset clears the known and awaiting flags and
the counters, poisons and restarts every entry, and keeps the templates.

7.4 Modes
---------

The following table gives the two modes.

====== ========== ============ ========================================================
Mode   scan_en    scan_mode    Clocks and gates
====== ========== ============ ========================================================
func   0          0            both clocks as in section 7.1; held by case analysis
shift  1          1            both clock ports at 10 ns from one tester clock; every
                               clock gate enabled through its test pin
====== ========== ============ ========================================================

8 Clock Tree
============

``core_clk`` enters at the middle of the west edge and feeds a balanced trunk along
the strip's center line, with taps to each lane zone and to the east zone. The macros'
clock pins are hung on the register tree, not on a tree of their own, so that they see
the same latency as the flops around them. Port registers at both ends must lie within
the sign-off port-skew bar of the mean arrival, because the port budgets are measured
against it. The tree is planned at about 300 ps of insertion delay and 40 ps of skew,
both measured by the project's own script.

Clock gates sit behind the ``clock_gate`` wrapper, one for each lane stage group, FIFO
and macro port. ``apb_clk`` has a small tree in the west zone.

9 Power Grid and IR Drop
========================

9.1 Feed points
---------------

The chip's bumps lie on a 50 um pitch from (25, 25) um of the block origin. VDD is at
(25 + 50i, 25 + 50j) where i + j is even, and VSS where it is odd. Only the row
y = 25 um lies inside a die under 75 um high. The following table gives the feed
points of the 350 um die, which are its only feed points.

===== ==================================================
Rail  Bumps at y = 25 um (x in um)
===== ==================================================
VDD   25, 125, 225, 325
VSS   75, 175, 275
===== ==================================================

The grid has M1 and M2 follow-pins, an M5 and M6 mesh, M7 straps and dense M8
straps running east-west. M9 carries the bump landings, each a group of vertical
straps about 14 um wide under its bump across the whole height. M8 and M9 carry power
only. A macro grid ties each rotated macro's M4 power pins to the mesh above it.

9.2 Budget
----------

Static drop is linear in current, so 3% at 1.25 times peak power equals 2.4% at the
peak workload's power, or 16.8 mV at 0.7 V. The sign-off drop check is held to this
limit at the typical corner, at which the power is computed. The FAST Decoder Power
and Threshold Plan, section 4, estimates the peak at about 65 mW, or 93 mA in each
rail and 0.27 mA per um of strip. The following table splits the budget by level.

================================== ==========
Levels                             Drop
================================== ==========
bumps, M9 and M8                   12 mV
M7 to M5                           3 mV
M4 to the cell rails               1.8 mV
total                              16.8 mV
================================== ==========

9.3 M8 split
------------

Current along the strip flows mainly in M8, because M9 runs only across the height
under the bumps. Straps of total width W fed from one end over a length L, at a load
of J per um and a sheet resistance of 0.4 ohm per square, drop
``J x 0.4 x L^2 / (2 W)``. For a 75 um segment at 0.27 mA per um this is
0.304 V um / W. VSS is the harder rail, because its end bumps at x = 75 and 275 um
each feed a 75 um end segment from one side, while VDD has bumps 25 um from each end.
M8 is therefore split unevenly, and it must cover about 90% of the height (52 of
58 um). The kit allows that only with straps narrower than 0.5 um, which may stand
40 nm apart. Straps of 1 um or more need 0.5 to 1 um of spacing and cover at most two
thirds of the height, which would leave VSS about 29 um at the ends. The following
table gives the split and the drop of a one-dimensional model with the bumps as ideal
sources.

================================ =========== =========== ============================
Region                           VSS width   VDD width   Worst M8 drop
================================ =========== =========== ============================
end segments (x < 75, x > 275)   39 um       13 um       VSS 7.8 mV at the die ends
middle (75 < x < 275)            26 um       26 um       VDD 7.2 mV near x = 75, 275
================================ =========== =========== ============================

VSS with 29 um at the ends, from an even split or from wide straps, would drop 10.5 mV
there. The split leaves about 4 mV of the 12 mV for the spreading at each bump landing
and in M9. The first floorplan carries this grid, and an early IR run on the first
placed design checks the split.

9.4 Outline length
------------------

The bumps are registered to the block origin, so the west end always has a VSS
segment of 75 um fed from one side. The east end depends on the die length, as the
following table shows for a height near 60 um and the 1.08 um core margin. The
bounds move by a few um with the height, since M8 widens with it.

=================== ======================================= ===============================
Die length          East end of the strip                   Grid
=================== ======================================= ===============================
up to about 356 um  VSS fed from x = 275 over at most 80 um split of section 9.3, with VSS
                                                            up to 85% of M8 beyond 75 um
356 to about 383 um VSS fed from one side over more than    M8 alone cannot hold the budget
                    80 um, until the landing at x = 375 um
                    lies inside the core
383 to about 406 um VSS fed from x = 375, VDD from x = 325  split mirrored at the east end
                    over at most 80 um                      (VDD takes three quarters or
                                                            more)
=================== ======================================= ===============================

The outline frozen at RTL freeze must fall in the first or third band, or the grid
must be redesigned for its east end. Both estimates of section 6.1 lie near a bound,
so the band is chosen with the measured area of the first full pass.

10 Test
=======

Full scan uses mux-D flops (SDFH). These have only a QN output, so every chain inverts
once per flop, and the shift simulation allows for each chain's parity. There are 8
chains balanced within 10 flops. At the size estimate of section 2.2 a chain holds
about 2,220 flops, and a load takes about 22 us at 100 MHz. Only the four flops of the
reset synchronizers stay off the chains, and no chain ends on a synchronizer's first
stage.

Flops are swapped for scan flops after the floorplan and stitched by location after
global placement. The chain that holds the APB bridge's flops crosses to the
``core_clk`` tree once, through a lockup latch. Every clock gate has its test enable
on ``scan_en``, so every flop shifts in ``shift``. The scan ports stand in the RTL
(``scan_in`` unread, ``scan_out`` tied low) and are connected when the chains are
stitched.

11 Verification and Sign-off
============================

11.1 Testbench
--------------

This specification, the interface datasheet and a Python reference model (``ref/``)
come before the RTL. The self-checking top-level testbench is written from the
documents, not from the RTL, and not by the RTL's author. It has at most twelve runs,
which together take under 40 seconds. The following table gives the runs and case
groups.

============================ ================================================ ==================
Run or case group            Content                                          Result
============================ ================================================ ==================
``test=peak_workload``       back-to-back one-byte delta and increment fields FIGURE
                             in 8-field messages, distinct channels on the A  fields_per_lane_cycle,
                             and B lines spread evenly over the lanes,        at least 0.98;
                             64-byte packets back to back, a snapshot in      activity for power
                             progress
``test=latency``             single messages into an idle block with          FIGURE
                             ``egr_tready`` high                              latency_cycles, at
                                                                              most 13
protocol cases               gaps, duplicates and the 65,536 window, the      every field equal
                             2^32 wrap, snapshot modes and rejections, races  to the reference
                             at gap-table slots, decode errors                model's
reset cases                  each reset alone in mid-traffic, an access in    no transfer while
                             the first cycle after each reset ends, APB       in reset, first
                             reset during an access                           access correct
rate cases                   1- to 3-field messages, 1,400-byte packets       rates against
                             whole and interleaved, ``egr_tready`` bursts     section 3.3
format cases                 NULL values, 54-bit defaults, types, item        equal to the
                             lengths                                          reference model's
============================ ================================================ ==================

Only the peak-workload run has "workload" in its name, so it gives the activity for
the power and drop checks. Each protocol-model counterexample becomes a case, and each
case of the design review (FAST Decoder Design Review) is covered by a run.

11.2 Sign-off
-------------

Sign-off is the installed command ``signoff``, configured in signoff/fast_decoder.toml
on the locked limits. The project's own scripts cover the targets that it does not
measure: the Vt mix, utilization, skew and insertion delay, the IR map at 1.25 times
peak, a scan shift simulation through every chain, and a short four-state simulation
in which no control output is unknown after reset.

On every landing, CI runs ``signoff run signoff/fast_decoder.toml --only
lock,design,bench`` (with mutants from the first landing whose testbench passes, and
coverage from RTL freeze), the flow through global placement with the equivalence
check of its last netlist against the RTL, ``signoff run --early`` on the placed
design, and a script that holds the placed design to the floorplan and scan targets.
``make signoff`` rebuilds the block from a clean checkout to GDS and runs the command
and the project's scripts. The block is signed off when one such run gives SIGNOFF
PASS and those scripts pass. Until then each miss stands in signoff/pending with its
figure.

12 Open Points
==============

The following points are open.

* ``LANES``, the cell count and the cell area come from the first synthesis and the
  first full pass. The outline follows and is frozen at RTL freeze, within the bands of
  section 9.4.
* The counted pipeline replaces the latency budget of section 3.2 once the RTL is
  integrated.
* The standard-cell power comes from the peak-workload activity once it is simulated.
  The power figures until then are estimates.
* The first placement run must show that the rotated macros' M4 signal and power pins
  are reached.
* The early IR run must confirm the M8 split, and the sign-off drop check the budget
  by level.
* The results of the protocol models, and what they leave out, are added to section
  4.5 when they have run.
* The block's share of the chip's IR budget must be agreed (FAST Decoder Integration
  Notes, section 6).
