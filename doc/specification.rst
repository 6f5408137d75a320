.. ===========================================================================
.. specification.rst  --  architecture, floorplan, clocks, power grid and test
.. ===========================================================================

===========================
FAST Decoder Specification
===========================

1 Design
========

``fast_decoder`` turns FAST-encoded market-data packets from the A and B feed lines
into decoded 64-bit field values. It is one flat block in ASAP7 at 1.0 GHz with three
decode lanes (``LANES = 3``) and 13 SRAM macros. Synthesis gives 54,078 cells and
the final layout 73,285 (section 2.2). The block is a strip of 421.20 x 70.20 um
between the PCIe controller (north) and the MAC/PCS complex (south), and its power
grid is fed from the chip's bumps. Data flows from the UDP offload at the west edge to
the strategy engine at the east edge.

What the block shows at its ports and registers is specified in the FAST Decoder
Interface Datasheet. This document describes the design as built, with its floorplan,
clocks, power grid, test and verification.

1.1 Data flow
-------------

Packets arrive on the 128-bit ingress stream and enter a two-entry skid buffer at the
edge (ingress stage). At the first beat of each packet the gap tracker checks the
sequence number against the gap table (the sequence table of the interface datasheet)
and returns a verdict: in order, duplicate or gap. The distributor drops duplicates
and steers every other beat to the lane that owns its channel (channel mod
``LANES``), with the verdict in-band on the packet's first beat. Beats for different
lanes may arrive interleaved, and ``ing_lane_ready`` tells the source which lanes have
room.

Each decode lane has an 8-beat input FIFO, a tokenizer, a 4-entry item queue, a
template sequencer and a dictionary unit, with its own template store and three
dictionary banks. It decodes one field a cycle. The egress packer at the east edge
holds 4 fields for each lane and gathers one field per lane into each 256-bit egress
beat.

Snapshots from the host arrive on the 64-bit re-seed stream at the east edge. The
re-seed stage holds one snapshot at a time. Its header takes a slot of the gap
tracker, and an accepted snapshot with records sends an in-band marker down its lane's
stream and its records over a record bus to that lane. Lanes report decode errors to
the gap tracker. The APB bridge on ``apb_clk`` reaches the counters, the template
stores and the gap table through the control registers on ``core_clk``.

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
sizing parameter                     ``LANES``, 3 or 4 in the RTL, built at 3
==================================== ==================================================

2 Units
=======

2.1 Hierarchy
-------------

The instance names in the following table are fixed, so that scripts can find objects
by query.

======================================= ==================== =============================
Instance                                Module               Contains
======================================= ==================== =============================
u_core_reset, u_apb_reset               reset_sync           two flops each
u_ingress                               ingress_stage        skid buffer, packet framing
                                                             per lane
u_gap_tracker                           gap_tracker          u_gap_table
                                                             (sram_1p_128x64), slot
                                                             sequencer, channel flags
u_distributor                           distributor          lane stage, snapshot
                                                             marker, lane credits
gen_lane[l].u_lane                      decode_lane          the lane units below
u_egress                                egress_packer        lane queues, beat assembly
u_reseed                                reseed_stage         port register, snapshot
                                                             buffer, record bus
u_apb_bridge                            apb_bridge           APB3 slave on apb_clk
u_control                               control_registers    counters, template and
                                                             gap-table windows
======================================= ==================== =============================

Each decode lane contains the units in the following table.

======================================= ==================== =============================
Instance in gen_lane[l].u_lane          Module               Contains
======================================= ==================== =============================
u_input_fifo                            lane_input_fifo      8 beats, bypass while empty
u_tokenizer                             tokenizer            two-beat buffer, two items a
                                                             cycle
u_item_queue                            item_queue           4 items, oldest 3 visible
u_sequencer                             template_sequencer   message, field, record and
                                                             discard states, channel
                                                             error flags
u_dictionary                            dictionary_unit      read and execute stages,
                                                             forwarding, entry flags,
                                                             egress credits
u_dictionary.u_field_extractor          field_extractor      item decode by type and
                                                             operator
u_template_store                        sram_1p_128x64       128 descriptors
gen_bank[b].u_bank (b = 0 to 2)         sram_2p_128x64       dictionary bank
======================================= ==================== =============================

SRAMs, clock gates and synchronizers are reached only through wrappers:
``sram_2p_128x64`` (on fakeregfile_128x64), ``sram_1p_128x64`` (on fakeram7_128x64),
``clock_gate`` (ICGx1_ASAP7_75t_L with its test enable on ``scan_en``), ``sync_2ff``
and ``reset_sync``. Each SRAM wrapper holds its macro as ``u_macro``. The module
``channel_lane`` gives the lane of a channel wherever one is chosen.

2.2 Sizes
---------

The following table gives the registers of each unit in the synthesis of the current
RTL at ``LANES = 3``.

============================== ========= ===========================================
Unit                           Registers Main contents
============================== ========= ===========================================
ingress_stage                  375       head and skid beats of 185 bits, framing
gap_tracker                    643       512 channel flags, slot and row registers
distributor                    373       lane stage, lane input registers, marker,
                                         credits
decode_lane 0                  3,596     input FIFO 1,171, tokenizer 312, item queue
                                         387, sequencer 275, dictionary unit 1,385,
                                         template read data 66
decode_lane 1                  3,530     as lane 0 without the template read data
decode_lane 2                  3,505     as lane 1 with 42 local channels (dictionary
                                         unit 1,361, sequencer 274)
egress_packer                  1,264     4-entry queue per lane, beat registers
reseed_stage                   745       port register, 8 records of 68 bits
apb_bridge                     89        APB3 slave, held request, synchronizers
control_registers              314       counters, held request, template low word
reset synchronizers            4
total                          14,438
============================== ========= ===========================================

The synthesized netlist holds 54,078 standard cells besides the 13 SRAM macros, with
8,164.6 um2 of standard-cell area. Before the last RTL change synthesis gave 54,289
cells and 15,510 registers (run r01).

The final layout places 73,285 cells, besides 1,576 well taps, 1,158 end caps, the fill
and the macros (runs/r22, counted by scripts/cell_kinds.py as in runs/r18). The sign-off
run counts them against the ceiling of 100,000 cells. The following table gives them
by kind.

================================  ========  =========
Kind                              Final     Synthesis
================================  ========  =========
logic                             38,767    39,432
flops (4 of them not on scan)     14,438    14,438
hold cells                        13,200
setup repair buffers and gates    4,545
clock tree buffers                862
port and test-control buffers     613
ties                              577       2
clock gates                       206       206
design-rule repair buffers        76
scan lockup latch                 1
total                             73,285    54,078
================================  ========  =========

``LANES`` was set at the first synthesis to the value whose placed count comes nearest
the estimate of about 50,000 placed cells. At ``LANES = 4`` synthesis gave 63,557 cells
and placement 69,624 before the clock tree and hold repair (run r01), so the block is
built at ``LANES = 3``, the smallest value that the RTL allows. It then decodes 3 G
fields/s, about 1.5 times the field rate of both feed lines at their average density.

The block places 47% more cells than the estimate. Synthesis alone is 8% over it,
because the registers of three lanes and their logic already take 54,078 cells. Layout
adds 19,872 cells and removes 665. Most of the addition is hold cells on the scan hops,
where a flop's QN drives the next flop's SI with almost no wire between. Such a hop
meets hold at FF by less than 20 ps before repair, so nearly every hop falls under the
flow's hold margin of 10 ps, and 10,964 hold cells delay scan hops alone. The estimate
allowed 1,000 to 1,500 hold cells (design review finding R9). The layout of runs/r14
placed 73,532 cells, 13,421 of them hold cells (runs/r18).

3 Pipeline
==========

3.1 Decode lane
---------------

The input FIFO holds 8 beats and passes a beat straight to the tokenizer while it is
empty. The tokenizer keeps the beat that its offset points into (low) and the packet's
next beat (high), and reads a 12-byte window at the offset. It retires up to two
stop-bit items a cycle into the item queue, each with its value, its first 8 value
bits and its length. It closes a packet with an error entry when an item reaches 10
bytes without a stop bit, when the packet ends inside an item, or when the next start
beat or a snapshot marker arrives before the packet's last beat.

The sequencer sees the oldest three queue entries. In its message state it takes the
presence map and the template ID and issues the read of the template's descriptor 0.
In its field state it issues one field a cycle. Each descriptor is read one cycle ahead
and used straight off the template store's output, and the store is read again in
every cycle in which the field does not advance, so no descriptor is held outside the
macro. Absent fields consume no item. At a template's last field the sequencer also
takes the next message's presence map and template ID when they are in the queue (up
to three items in that cycle), and the read of the next template's descriptor 0 goes
out in the same cycle. Both outcomes of the current field's presence bit are prepared
from registers, so the descriptor steers only the final selection. A template ID of 16
or more, an invalid operator and a packet that ends inside a message are decode
errors, with the conditions of section 4.4 of the interface datasheet.

The dictionary of a lane holds its local channels times 8 slots. Entry ``i = local
channel x 8 + slot`` lies in bank ``i mod 3`` at row ``i div 3``, so successive fields
of a message use different banks. The following table gives the resulting sizes.

====== ============== ======= ================= ============ ===============
Lane   Local channels Entries Rows used of 128  Entry flags  Channel error
                                                             flags
====== ============== ======= ================= ============ ===============
0      43             344     115               1,032        43
1      43             344     115               1,032        43
2      42             336     112               1,008        42
====== ============== ======= ================= ============ ===============

Each entry has three flags in flops: null, poison and restarted. Flops are used because
a restart sets the 8 poison and restarted flags of a channel at once, and a core reset
sets every poison and restarted flag in one cycle. Each local channel also has an error
flag in the sequencer (section 4.2).

Operations pass from the sequencer's operation register through the dictionary unit's
read and execute stages into its result register. The read stage issues the bank read
from registered entry indices, reads the entry flags, decodes the item, and computes
the forwarding selects, which it registers. Execute applies the operator with a 64-bit
add, the 32-bit reduction of narrow types and a result mux, and loads the result
register, which is also the lane's output register. The flags change at the end of
execute, and the result is written to its bank from the result register one cycle
later. A read issued in cycle n returns the bank contents from before the write landing
in cycle n, so execute takes its operand from the result register (the operation just
ahead), from a register that holds the value landing in the read cycle, or from the
bank. Every field and record writes its entry back, even where its rule leaves the
entry unchanged, so the forwarding match needs only the registered entry indices and a
write bit. A NULL delta is the only exception, and it neither reads nor writes its
entry. Snapshot records pass through execute as writes and are forwarded in the same
way.

The lane stalls only in the following cases:

* An APB template write takes the template store for one cycle, and the sequencer
  reads again in the next.
* A field that finds no egress credit stays in the output register, and the lane holds
  from the sequencer on until a credit returns. The lane holds 4 credits, and a credit
  is used in the cycle it arrives.
* A second decode error waits while the lane's previous error report is pending.
* A marker's records come from the record bus at the re-seed stage's pace.

3.2 Latency
-----------

Latency is defined in section 5.4 of the interface datasheet and is at most 13 cycles.
The following table gives the counted pipeline for a start beat accepted at the
ingress pins in cycle 0, with the block otherwise idle and ``egr_tready`` high. The
lane's steps count from T, the cycle in which its input is valid.

======== ==================== ========================================================
Cycle    Unit                 Step
======== ==================== ========================================================
0        ingress stage        beat accepted at the pins
1        ingress, gap tracker beat at the ingress head, gap-table read issued
2        gap tracker          verdict, beat and verdict load the distributor's lane
                              stage
3        distributor          credit check, duplicate drop and marker ordering, lane
                              input registers load at the end of the cycle
4 (T)    lane                 lane input valid, beat through the FIFO bypass into the
                              tokenizer's low beat register
5 (T+1)  tokenizer            first and second stop bits, presence map and template
                              ID into the item queue
6 (T+2)  sequencer            header taken, template store read issued, restart set
                              for a gap packet
7 (T+3)  sequencer            descriptor 0 used off the macro output, operation
                              register loaded
8 (T+4)  dictionary unit      bank read issued, forwarding selects from registered
                              indices, flags read, item decode
9 (T+5)  dictionary unit      execute (64-bit add, 32-bit reduction, result mux) into
                              the output register
10 (T+6) dictionary unit      ``out_valid`` to the egress packer
11       egress packer        queue, gather into the egress output register
12       egress packer        field offered at ``egr_*``
======== ==================== ========================================================

The count gives 12 cycles. A packet whose first field's item ends in its second beat
takes one cycle more, because that beat reaches the lane one cycle after the first.
The run ``test=latency`` measured 12 cycles for most packets and 13 for packets of
that shape, so ``FIGURE latency_cycles`` is 13 (sign-off bench run), which meets the
limit.

3.3 Throughput
--------------

The following table gives the rates measured by the testbench in fields per lane per
cycle (sign-off bench run), with the minimum that each run applies to every lane.

============================================== ========= ======= ======================
Condition                                      Measured  Minimum Run
============================================== ========= ======= ======================
peak workload: 8-field messages of one-byte    0.9954    0.98    ``peak_workload``
fields, 64-byte packets back to back
3-field messages                               1.0       0.98    ``short_messages``
3-field messages, items of 1 to 7 bytes        1.0       0.98    ``short_messages``
2-field messages                               1.0       0.653   ``short_messages``
1-field messages                               0.5       0.327   ``short_messages``
six 3-field messages to one 1-field message    0.8       0.653   ``short_messages``
1,400-byte packets interleaved by              1.0       0.98    ``long_packets``
``ing_lane_ready``
1,400-byte packets sent whole                  0.3595    none    ``long_packets``
``egr_tready`` high 8 cycles in 16             0.4951    none    ``backpressure``
============================================== ========= ======= ======================

The peak-workload figure is ``FIGURE fields_per_lane_cycle``. The minima of the runs
of 2-field and 1-field messages are 0.98 times 2/3 and 1/3, the rates that the 3
cycles of section 5.4 of the interface datasheet give for a message of two fields and
of one. The minimum of the mixed run, 0.653, is the testbench's 0.98 times 2/3
(ref/make_vectors.py, ``short_messages``) and is not the lane's bound for the mix: by
section 5.4 the six 3-field messages and the 1-field message take at most 21 cycles
for 19 fields, which gives 0.98 times 19/21 = 0.887 when the ingress keeps up. The run
sends its 216-byte packets whole, which the ingress takes at a lower rate (section 5.4
of the interface datasheet), and measures 0.8.

A 1-field message, and a 2-field message with one field absent, as in the runs above,
take 2 cycles. Each has three items, and its fields and the next message's two header
items must all be in the item queue to issue back to back, and the tokenizer delivers
two items a cycle. A 2-field message with both fields present has four items and can
take more than 2 cycles, within the 3 of section 5.4. Packets sent whole are taken at
the lower rate because a packet for a full lane blocks the ingress until the lane
drains.

A new packet can start every 3 cycles at most, one gap-table slot each (section 4.1).
At line rate both feeds together bring a packet about every 13 cycles, so the margin
is about 4. At the peak workload a lane takes 1.25 bytes a cycle (8 one-byte fields
and 2 header bytes per message), so the three lanes use 3.75 of the 16 bytes a cycle
that the ingress bus carries.

3.4 Single-cycle loops
----------------------

Two loops must close in one cycle. The tokenizer loop runs from the offset register
through thermometer masks of the offset over the 27 byte positions of the unshifted
two-beat buffer, the first- and second-stop-bit priority, and the one-hot choice of the
next offset, so neither a shifter nor an adder lies in it. The window shift for the
item values lies outside the loop.

The forwarding loop runs from the result register through the operand mux, the
registered zero select of a restarted or null entry, the 64-bit add and the 32-bit
reduction, and back to the result register. The dictionary bank's read (218 ps
clock-to-output, 239.8 ps with the 10% derate for a typical-only view) ends in the
same adder. This path is the worst at synthesis (19 ps of estimated slack) and at the
first placement (+56 ps, run r02), so the execute logic of each lane is placed between
its banks. Timing through the macros rests on their typical-only views and is an
estimate.

4 Gap Tracking and Re-seed
==========================

The rules are those of sections 4.3 to 4.5 and 7 of the interface datasheet. This
section describes how the block carries them out.

4.1 Gap table
-------------

For each channel the gap table holds the expected sequence ``E`` (bits 31:0) and the
awaited sequence ``A`` (bits 63:32) in one word of ``u_gap_table``. The flags are 512
flops: known, awaiting, restart pending, and a deferred-restart flag that keeps the
restart owed by a snapshot without records (section 4.3). A core reset clears the
flags in one cycle and leaves the table words as they are, so no access waits once the
reset has ended.

Every gap-table operation is one slot of one sequencer, and slots never overlap. A
slot takes 3 cycles: issue (table read), evaluate (verdict and new row) and commit
(row written and flags updated), so one new packet can start every 3 cycles at most.
Requests are taken in the order error reports (lowest lane first), snapshot headers,
APB accesses, packet checks, so that start beats every third cycle cannot starve the
rarer requests. A restart is due when the channel's restart-pending or deferred flag
is set. The following table gives the effect of each slot.

======================== ================== =============================== ==============
Slot                     Table word         Flags                           Result
======================== ================== =============================== ==============
packet check, ``s``      unchanged          unchanged                       dropped,
1 to 65,536 behind ``E``                                                    DUP_COUNT
packet check, in order   ``E = s + 1``      pending and deferred cleared    in order, or
                                                                            gap if a
                                                                            restart is due
packet check, other      ``E = s + 1``,     known and awaiting set, pending gap,
                         ``A = s - 1``      and deferred cleared            GAP_COUNT
header, awaiting and     unchanged          awaiting and pending cleared,   additive
``S = A``                                   deferred set if no records and  marker
                                            a restart is due
header, not known        ``E = S + 1``      known set, pending cleared,     absolute
                                            deferred set if no records      marker
header, awaiting and     ``E = S + 1``      awaiting and pending cleared,   absolute
``S`` not behind                            deferred set if no records      marker
``E - 1``
header, other or more    unchanged          unchanged                       SNAP_REJECTED
than 8 records
decode-error report      ``A = E - 1``      awaiting and pending set        ERROR_COUNT
APB write EXPECTED       ``E``              known set
APB write AWAITED        ``A``              awaiting set
======================== ================== =============================== ==============

An accepted header counts in SNAP_ACCEPTED, and a marker is made only for a snapshot
with records. The serial-number decisions drive only the write enable and the flags.
The row word depends on the read only through the in-order compare and ``E - 1``,
which keeps the wide adders off the 64-bit row register. ``CHANNEL_STATE`` reads the
known, awaiting and restart-pending flags.

4.2 Restart, poison and decode errors
-------------------------------------

The verdict travels in-band with the packet to its lane. A packet that is checked as a
gap, or that finds a restart due, reaches the lane as a gap. The sequencer sends the
restart with the packet's first operation, which is its first field or, for a packet
without fields, its end or error entry. The operation sets the poison and restarted
flags of the channel's 8 entries as it enters execute, and reads its own entry as
restarted. A restarted entry reads as 0, so later fields decode as offsets from the
unknown state after packet ``s - 1``. Only a packet out of order counts in GAP_COUNT.

At a decode error the sequencer stops the packet and issues a poison operation, which
sets the poison flags of the channel's 8 entries without restarting them. It sets the
channel's error flag and raises an error report with the channel, held until the gap
tracker takes it. The report's slot sets ``A = E - 1``, sets awaiting and leaves a
restart pending, so the next packet or marker of the channel to take a slot carries
the restart. The rest of the packet is discarded.

Every restart clears the channel's error flag. An additive marker that carries no
restart and finds the error flag set is dropped, because its records would be added
to values that the failed packet left unknown. Its records are taken from the bus and
not applied, and the snapshot stays counted as accepted.

4.3 Snapshots
-------------

A snapshot header takes one slot once the whole snapshot is in the re-seed buffer, and
is accepted in additive or absolute mode, or rejected, as section 4.1 shows. ``E``
never moves back. An accepted header with records makes a marker that carries the
channel, the mode and a restart bit (set when a restart is due).

The distributor gives the marker its place in the lane's stream. The marker goes
behind every beat that is in the lane stage or checked at the ingress head when the
header commits, and every start beat checked later goes behind the marker. The marker
then waits while its lane is inside a packet that has not ended, unless that packet is
a duplicate being dropped or the lane's next start beat is already in the lane stage,
which then waits behind the marker. It needs a lane credit like a beat.

In the lane the marker becomes an item-queue entry of its own. An absolute marker, or
one with the restart bit, restarts the channel first. The sequencer then applies the
records one a cycle from the record bus, as write operations in order with decoding
and through the same forwarding as any write. Each record follows the rule of section
4.5 of the interface datasheet, and an entry that the rule leaves unchanged is written
back unchanged. The last record frees the re-seed buffer, and ``rsd_tready`` rises
again.

A snapshot without records makes no marker. The restart that it owes (always in
absolute mode, and in additive mode when a restart was due) is kept in the channel's
deferred flag and carried by the channel's next packet or marker. Nothing of the
channel executes in between, and CHANNEL_STATE does not show the deferred flag.

4.4 Null values
---------------

Every dictionary entry, every egress field and every re-seed record carries a null
bit. ``egr_tuser`` holds 19 bits per field (76 in all), and ``rsd_tuser`` is 12 bits
wide. The operators' treatment of NULL is given in sections 3.1 and 4.2 of the
interface datasheet.

4.5 Protocol models
-------------------

Two Murphi models check these rules (murphi/). ``make model`` runs six runs in about
four minutes on 8 threads, outside CI. A run fails on any failed assertion or
invariant, any read of an undefined value and any cover that is not hit.

The message model holds the exchange, two feed lines, the host, the gap-table
sequencer, one lane queue and the lane's dictionary entries. The exchange sends
packets of one field each and may restart its sequence once. Each line may lose any
packet and deliver it at most one packet late, and a delivered copy may carry a decode
error. The host sends a snapshot for any past point of the feed at any time, with all
slots or one. The model checks the properties in the following table.

============== ========================================================================
Check          Statement
============== ========================================================================
data           an unflagged field equals the feed's value, and an unpoisoned entry
               equals the feed at its point of execute order
re-seed        every slot with a record is unpoisoned and equal to the feed once the
               records are applied
order          an in-order packet follows the last one the lane executed, and ``E``
               never moves back
ownership      records come from the snapshot that the marker owns
busy channel   a snapshot for the awaited sequence is accepted unless a gap or report
               changed it, and a dropped snapshot leaves the channel awaiting or
               reported
deadlock       queued work, reports and a held or applying snapshot can each progress
               without the feed or the host
============== ========================================================================

The pipeline model steps one lane's dictionary unit cycle by cycle with its bank,
flags and forwarding. It issues any sequence of decodes, records, restarts and poisons,
one a cycle or none, and compares every output, flag and entry with a sequential
reference.

The models are scaled down as the following table gives.

========================= =============== ===========================================
Quantity                  Design          Model
========================= =============== ===========================================
sequence numbers          2^32            16 (serial half range 8)
duplicate window          65,536          2
line skew                 below window    1 packet
slots per channel         8               2
values                    64 bit          3, and NULL
lane queue                8 beats         2 or 3 items
restart distance          above window    6 from expected, either way
========================= =============== ===========================================

The following table gives the runs of ``make model``, with wall-clock times on 8
threads.

====================== ================================================== =========== ======
Run                    Size                                               States      Time
====================== ================================================== =========== ======
message/errors         1 channel, 3 packets, 1 error, 1 reset, queue 3    17,670,166  66 s
message/restart        1 channel, 3 packets, 1 restart, queue 3           17,170,339  53 s
message/restart-errors as restart, 1 error, whole snapshots only          20,124,100  57 s
message/channels       2 channels, 1 packet each, 1 error, queue 3        2,329,421   11 s
pipeline/slots         1 channel, 2 slots                                 416,790     9 s
pipeline/channels      2 channels, 1 slot each                            520,265     13 s
====================== ================================================== =========== ======

``make model-full`` runs a restart, an error and partial snapshots together at queue
2 (74,533,368 states in 234 s). The same run at queue 3 took 348 s and is not part of
``make model``.

The models leave out APB accesses to the gap table, more than one lane and the
egress. Every channel shares one lane, which is the harder case for ordering. Feeds
end after three packets, so long runs of in-order traffic between events are not
explored. The pipeline model leaves out the template store and two channels of two
slots together, and covers the APB write's stolen cycle as an idle cycle.

Against the rules as first written the message model found five counterexamples,
which ``make model-traces`` reproduces:

#. A snapshot header accepted between a packet's check and its decode-error report
   re-seeds entries that the error restarted.
#. An error report that chooses its awaited sequence by serial comparison is defeated
   by a sequence restart.
#. An absolute snapshot that leaves out a slot keeps an unpoisoned value that lost
   packets changed.
#. An additive NULL record adds zero to an entry instead of making it NULL.
#. A sequence restart inside the duplicate window decodes one series against the
   other without a flag.

The first four forced the rules of sections 4.2 and 4.3 (an error only poisons, its
report sets ``A = E - 1`` and leaves a restart pending, an absolute snapshot restarts
first, a NULL additive record makes the entry NULL) and are findings M1 to M4 of the
FAST Decoder Design Review. The fifth is the window's known limit and is stated as an
assumption on the feed (interface datasheet, section 4.3). Both models pass with the
corrected rules, which the RTL implements.

The models also fixed the following points of the design:

* A header takes its slot only once the whole snapshot is buffered, and the buffer is
  freed after its last record.
* Verdicts and markers enter the lane's stream in slot order.
* Every decode and record writes its entry back, and a restart or poison takes no part
  in the forwarding match.
* Read-during-write on one bank address is never used, and both forwarding sources are
  needed (the pipeline model fails without either).

Each counterexample is a testbench case (tests/cases/murphi_counterexamples.rst and
section 11.1).

5 Memories
==========

The 13 macros are the kit's placeholder memories, used only through their wrappers.
The following table lists them.

================ ================== ============= ====== =================================
Macro            Master             Size (um)     Count  Contents
================ ================== ============= ====== =================================
dictionary bank  fakeregfile_128x64 8.36 x 33.6   9      entries of one lane, 3 banks a
                 (two-port)                              lane
template store   fakeram7_128x64    16.72 x 21.6  3      16 templates of 8 descriptors,
                 (single-port)                           one store a lane
gap table        fakeram7_128x64    16.72 x 21.6  1      ``A`` and ``E`` of each channel
================ ================== ============= ====== =================================

The macro area is 9 x 280.9 um2 plus 4 x 361.2 um2, or 3,972.7 um2. Both wrappers
read with one cycle of latency, and read data holds until the next read. Each bank and
template store has a clock gate of its own, and the gap table runs on the ungated
clock. An APB template write reaches every lane's store in the same cycle. An APB
template read is answered from lane 0's store alone, so only lane 0 waits a cycle for
it.

The kit's abstracts of these macros cannot be routed clean in either arrangement
(section 6.3), so the layout and sign-off read run-time copies (build/kit/, rebuilt by
``make macro-lefs`` and never committed) in which every M4 supply rectangle and the M4
obstruction begin 0.1 um from the pin edge. The following table lists the edits (run
r07). Size, pins and all other shapes are the kit's.

=================== ================================ ===============================
Macro               M4 supply strips                 M4 obstruction
=================== ================================ ===============================
fakeregfile_128x64  88 moved from x = 0.048 to 0.1   unchanged (already at 0.1)
fakeram7_128x64     56 moved from x = 0.048 to 0.1   moved from x = 0 to 0.1
=================== ================================ ===============================

The macros have only typical timing views, which serve every corner with a 10% derate
on their own delays (twice that of the cells), so timing through them is an estimate.
Their Liberty carries placeholder internal power, which the run-time Liberty copies
leave out, so each macro counts once at its power of the FAST Decoder Power and
Threshold Plan, section 3.

6 Floorplan
===========

6.1 Outline
-----------

The die is 421.20 x 70.20 um, a 6:1 rectangle whose long edges abut the PCIe
controller (north) and the MAC/PCS complex (south). It is set in the flow settings
(``die_size`` in flow/settings.tcl). The core is inset from the die by 1.08 um (four
rows) at every edge, which gives 419.04 x 68.04 um (28,512 um2) in 252 rows.

The outline was sized for 52% utilization (cells, taps and macros over the core) of
the routed design, from the measured growth of cell area from synthesis to the final
stage (runs/r11). The following table gives the derivation.

============================================ ====================================
Quantity                                     Value
============================================ ====================================
standard cells after synthesis               8,164.6 um2
standard cells at the final stage            10,801.4 um2 (1.32 times synthesis)
macros                                       3,972.7 um2
taps                                         about 80 um2
core nearest 52% in whole rows at 6:1        252 rows, 28,512 um2 (52.1%)
die with the margin                          421.20 x 70.20 um
utilization of the final layout              52.2% (runs/r22)
============================================ ====================================

When ``die_size`` is empty the flow derives the outline by the same rule from the
synthesized area and the growth in ``placed_growth`` (1.19, measured from synthesis to
placement in run r02). Each 1,000 um2 of cell area adds about 14 um of length and
2.3 um of height, so the die stays under 75 um high and one row of bumps lies inside it
(section 9.1).

6.2 Zones
---------

The strip follows the data flow from west to east. The following table gives the zones
on the frozen outline (core from 1.08 to 420.12 um). The lane zones share what the end
zones leave (``flow/macros.tcl``).

============ ========= ================ ==============================================
Zone         Width     x (um)           Contents
============ ========= ================ ==============================================
west         40 um     1.08 to 41.08    pins, ingress_stage, gap_tracker with its
                                        table macro, distributor, APB bridge and
                                        control registers
lane 0       118.01 um 41.08 to 159.09  decode lane 0 with its 4 macros
lane 1       118.01 um 159.09 to 277.11 decode lane 1 with its 4 macros
lane 2       118.01 um 277.11 to 395.12 decode lane 2 with its 4 macros
east         25 um     395.12 to 420.12 egress_packer, reseed_stage and their pins
============ ========= ================ ==============================================

Only the macros are placed by zone (section 6.3). The placer places the cells by
wire length and timing, and spreads the lanes, the egress packer and the re-seed stage
along the strip (doc/layout.png). A placement that held each unit's cells in its zone
(runs/r21) needed 2% less cell area, which left the frozen outline at 51.5% utilization,
under the 52% that it was sized for, so the flow does not hold the cells to zones.

6.3 Macros
----------

Every macro is turned, with its long side east-west, on the north or south edge of the
core. North-edge macros are R90 and south-edge macros R270, so that the kit's M4 pin
edge of each faces the centre band, with a 2 um halo on every side. In each lane zone
bank 0 sits on the north edge over the middle of the zone, with the template store
west of it. Banks 1 and 2 sit side by side on the south edge, centred on the same x, so
the execute logic lies between all three banks. The gap table sits on the north edge
and abuts lane 0's template store halo to halo. Each macro moves off its core edge, and
west, by less than one track, so that its first pin lies on an M4 track across the
edge and an M5 track along it, since a turned M4 pin is reached by a via from M5. The
following table gives the macro positions on the frozen outline, read from the final
DEF (runs/r14).

================================ ====== ===================== =====================
Macro                            Orient x (um)                y (um)
================================ ====== ===================== =====================
gap table                        R90    32.040 to 53.640      52.368 to 69.088
lane 0 template store            R90    57.672 to 79.272      52.368 to 69.088
lane 0 bank 0                    R90    83.256 to 116.856     60.720 to 69.080
lane 0 banks 1 and 2             R270   64.464 to 135.648     1.120 to 9.480
lane 1 template store            R90    175.656 to 197.256    52.368 to 69.088
lane 1 bank 0                    R90    201.288 to 234.888    60.720 to 69.080
lane 1 banks 1 and 2             R270   182.496 to 253.680    1.120 to 9.480
lane 2 template store            R90    293.688 to 315.288    52.368 to 69.088
lane 2 bank 0                    R90    319.272 to 352.872    60.720 to 69.080
lane 2 banks 1 and 2             R270   300.480 to 371.712    1.120 to 9.480
================================ ====== ===================== =====================

The centre band between a template store and the south banks is 42.9 um high, or
38.9 um between their halos.

The turned arrangement could not be routed with the kit's abstracts. No access point
was found for 1,974 of the 2,442 macro pins (run r04). Upright macros reached every
pin but left 1,220 markers at the fakeregfile pin edges, where 52 pins of each macro
lie 0.024 um from its own 0.096 um M4 supply strips (run r05). With the derived
abstracts of section 5 the turned trial route ended with no marker and every macro pin
on a routed net (run r07), so the turned arrangement is built. Upright macros routed
clean too in run r07, but they turn the macros' long sides across the strip, so the
flow builds only the turned arrangement. In runs r04 and r07 the
macro grid landed 132 vias per rail on each fakeregfile and 168 on each fakeram7. The
flow now removes the M4 and M5 supply shapes that fall within 0.4 um of a turned
macro's pin edge (``macro_pin_keepout``), because a stack there leaves the pins' own
vias no room, and each macro keeps its other stacks.

6.4 Pins
--------

Pins lie on the west and east edges only, on M4 and M6, and none on the long edges.
``core_clk`` lies within 1 um of the middle of the west edge, where the clock tree
starts. The following table gives the pin count of each edge.

======= ==================================================================== =======
Edge    Ports                                                                Pins
======= ==================================================================== =======
west    clocks and resets (4), ``ing_*`` (190, with ``ing_lane_ready``),     297
        ``apb_p*`` (85), ``scan_*`` (18)
east    ``egr_*`` (334), ``rsd_*`` (79)                                      413
======= ==================================================================== =======

On every second track of M4 (48 nm pitch) and M6 (64 nm pitch) a 70.20 um edge offers
about 731 + 548 = 1,279 pin places. The east edge uses about a third of them.

6.5 Routing layers and the centre band
--------------------------------------

Signals use M2 to M7, and M8 and M9 carry power only. The macros block M1 to M4, so M5
to M7 pass over them. The buses between the zones run east-west on M4 in the centre
band and on M6 over the whole height. The following table gives the wires that cross
the west edge of lane zone 0, counted from the RTL.

============================================================ ======
Bus                                                          Wires
============================================================ ======
ingress beat shared by the lanes, with each lane's valid,    180
kind, gap, channel and credit
template write and lane 0's template read                    138
snapshot header between the re-seed stage and gap tracker    43
error reports                                                27
field count and control                                      about 5
total                                                        about 390
============================================================ ======

The following table compares them with the horizontal tracks at the narrowest cut.

================================ ==========
Horizontal tracks                Count
================================ ==========
M4 in the 38.9 um centre band    810
M6 over the 68.04 um core        1,063
total                            1,873
buses crossing                   about 390
================================ ==========

The buses take about a fifth of these tracks before the power mesh on M6 and local
routing. Global routing keeps 0.10 of the M4 and M6 tracks in reserve, 0.15 of M2 and
0.25 of the vertical layers, because with 0.25 on every layer a few gcell edges
overflowed. Every bus that crosses the strip is registered at both ends.

7 Clocks, Resets and Modes
==========================

7.1 Clocks
----------

The following table gives the clocks. The same uncertainties apply in both modes.

========== =========== ===================================== ============== ===========
Clock      Period      Corner and derate                     Uncertainty    Domain
========== =========== ===================================== ============== ===========
core_clk   1.000 ns    SS, 0.63 V, 100 C, 5% OCV and 10% on  setup 30 ps,   all but the
                       the SRAMs, hold also met at FF        hold 10 ps     APB bridge
apb_clk    10 ns       as core_clk, asynchronous to it       setup 30 ps,   APB bridge
                                                             hold 10 ps
========== =========== ===================================== ============== ===========

7.2 Crossings
-------------

The APB bridge is the only crossing of data. The following table lists every crossing.

=============================== =============== ==========================================
Signal                          Direction       Scheme
=============================== =============== ==========================================
request, address, data, write   apb to core     request through ``sync_2ff`` in the
                                                control registers, the rest held stable
                                                while the request is high
acknowledge, read data, error   core to apb     acknowledge through ``sync_2ff`` in the
                                                bridge, the rest held stable while it is
                                                high
``core_rst_n``                  pin to apb      ``sync_2ff`` in the bridge, and every
                                                access ends with ``apb_pslverr`` while
                                                the pin is low
``core_rst_n``, ``apb_rst_n``   pin to domain   ``reset_sync`` in the reset's own domain
=============================== =============== ==========================================

Request and acknowledge form a four-phase level handshake, which recovers when either
side is reset alone. The control registers capture address, data and direction when
they take a request. If the request falls before the acknowledge (an APB reset), they
finish the access without acknowledging and only then take a new request, so an old
access cannot complete a new one. After a core reset they wait for the bridge's
request to fall before they take one. The bridge raises a new request only once it
sees the previous acknowledge low.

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
second after the pin changes). A core reset clears the gap-table flags, the channel
error flags, the counters and every queue, poisons and restarts every entry, and keeps
the templates and the table words.

7.4 Modes
---------

The following table gives the two modes.

====== ========== ============ ========================================================
Mode   scan_en    scan_mode    Clocks and gates
====== ========== ============ ========================================================
func   0          0            both clocks as in section 7.1, test controls held by
                               case analysis
shift  1          1            both clock ports at 10 ns from one tester clock, every
                               clock gate enabled through its test pin
====== ========== ============ ========================================================

8 Clock Tree
============

8.1 Structure
-------------

``core_clk`` enters at the middle of the west edge, in the centre band. The tree is
built by the tree builder from a BUFx16f root with BUFx4, BUFx8 and BUFx12f buffers to
a skew target of 30 ps, with its wires estimated on M5. Its upper levels form a trunk
along the centre band. A feed of three buffers carries the clock east to the middle of
the strip, where the trunk splits into a west and an east tap, and these drive six
level-5 taps spread from x = 119 to 343 um. From there the tree builder reaches the
sinks of each stretch in five more levels. The following table gives the levels of
the final layout (runs/r22), with the clock arrival at each buffer's input at SS.

======= ======== ================================== ==================
Level   Buffers  Place (x in um)                    Arrival at SS
======= ======== ================================== ==================
1       1        55                                 17 ps
2       1        137                                54 ps
3       1        214, middle of the strip           87 ps
4       2        150 and 277                        122 to 123 ps
5       6        119 to 343                         151 to 156 ps
6 to 10 412      over the whole strip               to the sinks
======= ======== ================================== ==================

The two level-4 taps reach within 1 ps of each other and the six level-5 taps within
5 ps, so every stretch of the strip starts from nearly the same point in time. Each
bank and template store hangs on a clock gate of its own, which the flow moves beside
the macro's clock pin, so the macro sees the latency of the registers around it. The
gap table runs on the ungated clock, so its clock pin is held off while the tree is
built and then joins the nearest leaf net. Port registers at both ends must lie within
the sign-off port-skew bar of the mean arrival, because the port budgets are measured
against it. ``apb_clk`` has a small tree of its own for the 91 flops of the APB bridge
and its reset synchronizer.

.. figure:: clock_tree.png

   The ``core_clk`` tree of the final layout, drawn by scripts/clock_tree_picture.py
   from ``make clock-tree`` (runs/r22). Thick lines carry the trunk rule.

8.2 Trunk routing
-----------------

Every clock net that drives only tree buffers is a trunk net. The trunk nets get a
non-default rule of twice the spacing on M5 to M7, and global routing keeps them on
M5 to M7 (``set_routing_layers -clock``), so they run over the macros and away from the
signal wires of M2 to M4. The kit's width tables allow on M5 only 0.024 um, 0.12 um and
wider, and on M6 and M7 only 0.032 um, 0.16 um and wider, so double width is not a
legal width and the trunk keeps the single width. The leaf nets, which reach
registers, clock gates and SRAMs, keep the default rule and every layer.

8.3 Figures
-----------

The following table gives the tree of the final layout from ``make clock-tree``
(extracted parasitics, runs/r22). The clock network power is that of the tree buffers
and clock gates with the nets that they drive, register clock pins included, at TT.

================================== ==========================
Figure                             Value
================================== ==========================
insertion delay at SS              304 to 331 ps, mean 317 ps
skew at the registers, SS          27 ps
insertion delay at FF              185 to 202 ps, mean 193 ps
skew at the registers, FF          17 ps
buffers of the ungated tree        423
clock network power at TT          7.5 mW
================================== ==========================

9 Power Grid and IR Drop
========================

9.1 Feed points
---------------

The chip's bumps lie on a 50 um pitch from (25, 25) um of the block origin. VDD is at
(25 + 50i, 25 + 50j) where i + j is even, and VSS where it is odd. Only the row y = 25 um
lies inside a die under 75 um high. The following table gives the feed points of the
frozen outline, which are its only feed points.

===== ==================================================
Rail  Bumps at y = 25 um (x in um)
===== ==================================================
VDD   25, 125, 225, 325
VSS   75, 175, 275, 375
===== ==================================================

Each bump lands on five 2 um M9 straps, 14 um in all, centred under it and running
north-south across the core. The block's supply pins are the parts of these straps
over the 14 um square under each bump. The following table gives the grid by layer
(flow/settings.tcl and flow/pdn.tcl).

====== ============================= =========================================
Layer  Straps                        Role
====== ============================= =========================================
M1, M2 0.018 um follow-pins          cell rails
M5     0.120 um, pitch 2.7 um        mesh
M6     0.288 um, pitch 2.7 um        mesh, and the macros' M4 supply pins
M7     0.544 um, pitch 5.4 um        straps
M8     2 um, 1 um apart, east-west   current along the strip, split by segment
M9     2 um, 1 um apart, under bumps bump landings
====== ============================= =========================================

Turned, the macros' M4 supply pins run north-south under the M5 straps, so the macro
grid ties them to the M6 straps that cross them, away from the pin edge (section 6.3).

9.2 Budget
----------

Static drop is linear in current, so 3% at 1.25 times peak power equals 2.4% at the
peak workload's power, or 16.8 mV at 0.7 V. The sign-off drop check holds the whole
drop from the bump landings to the cell rails to this limit at the typical corner, at
which the power is computed. The FAST Decoder Power and Threshold Plan, section 4,
estimates the peak at about 65 mW, or 93 mA in each rail. The sign-off power check
takes the peak over the peak window of the bench run (section 11.1), and gave 59.0 mW,
or 84 mA in each rail (runs/r22, an estimate). The grid was planned with
12 mV for the bumps, M9 and M8, 3 mV for M7 to M5 and 1.8 mV below, and only the total
is checked.

9.3 M8 split
------------

Current along the strip flows mainly in M8, because M9 runs only across the height
under the bumps. At each end of the strip one rail's outermost bump lies farther in and
feeds the end from one side. From that bump to the die edge that rail takes three of
every four M8 straps, and between the two end segments the rails alternate. The flow
finds these segments from the bump grid, so the split follows the outline. The kit
allows M8 straps of at most 2 um with 1 um between long edges, so M8 covers about two
thirds of the core height (23 straps on the 68.04 um core). The following table gives
the segments of the frozen outline (421.20 um die, core from 1.08 to 420.12 um), read
from the M8 straps of the final DEF.

==================== ========== ========== =============================================
Segment (x, um)      VSS straps VDD straps End fed from one side
==================== ========== ========== =============================================
1.08 to 75.00        3 of 4     1 of 4     VSS from x = 75 over 73.9 um
75.00 to 325.00      1 of 2     1 of 2
325.00 to 420.12     1 of 4     3 of 4     VDD from x = 325 over 95.1 um
==================== ========== ========== =============================================

The early IR run (run r03) solves the static drop on the placed design at 0.7 V with
each bump as a source 14 um square, an activity of 0.2 on every standard-cell net
(41.1 mW) and 35.0 mW for the SRAMs. The following table gives its results on the
411.48 um outline of that run.

================================= ========== ========== =========
Grid and macros                   VDD        VSS        Verdict
================================= ========== ========== =========
split fixed at the 350 um plan    17.53 mV   10.13 mV   FAIL
(die 418.0 um)
split by bumps, die 418.0 um      10.30 mV   10.79 mV   PASS
split by bumps, die 411.5 um      10.50 mV   10.10 mV   PASS
upright macros, die 411.5 um      10.99 mV   11.21 mV   PASS
================================= ========== ========== =========

The worst drops lie between bumps along the north and south edges, beside the SRAMs,
where M1 and M2 carry the current round the macros. With each bump as a single point
the same design drops 18.27 mV on VDD and 19.39 mV on VSS, because the current then
crowds into one M9 strap, so the sign-off run must feed every landing strap under a
bump.

9.4 Outline length
------------------

The bumps are registered to the block origin, so the west end always has a VSS segment
of about 74 um fed from one side. The east end depends on the die length. On the
frozen outline it is a VDD segment of 95.1 um, against 85.4 um in run r03. At the peak
window's 59.0 mW the sign-off drop check measured 1.15% on VDD and 1.21% on VSS on
this outline, and the own IR map 1.44% and 1.51% at 1.25 times peak (runs/r22,
estimates). Averaged over the whole bench run (49.3 mW, runs/r14) the drop was 1.07%
on each rail. A die longer than 425 um
would bring a VDD bump at x = 425 um inside and turn the east end to VSS.

10 Test
=======

Full scan uses mux-D flops (SDFH). These have only a QN output, so every chain inverts
once per flop, and the shift simulation allows for each chain's parity. There are 8
chains balanced within 10 flops. Only the four flops of the reset synchronizers stay
off the chains, so the 14,434 scan flops of the current RTL give chains of 1,804 or
1,805 flops, and a load takes about 18 us at 100 MHz. No chain ends on a
synchronizer's first stage.

Flops are swapped for scan flops after the floorplan and stitched by location after
the first global placement. Chain 0 starts with the 89 ``apb_clk`` flops of the APB
bridge and crosses to the ``core_clk`` tree once, through a DLLx1 lockup latch. Every
clock gate has its test enable on ``scan_en``, so every flop shifts in ``shift``. The
scan ports stand in the RTL (``scan_in`` unread, ``scan_out`` tied low) and are
connected when the chains are stitched.

11 Verification and Sign-off
============================

11.1 Testbench
--------------

The interface datasheet and a Python reference model (``ref/fast_model.py``, with 25
hand-worked tests) come before the RTL. The self-checking testbench
(``tb/fast_decoder_tb.sv``) is written from the documents, not from the RTL. It replays
vectors that ``ref/make_vectors.py`` generates from the model, checks every egress
field (value, poison, null and tag) of each lane in order, every APB response, and the
ready and valid outputs during each core reset. The twelve runs of ``tb/plusargs.txt``
are given in the following table, and all twelve pass (sign-off bench run).

=================== ===============================================================
Run                 Content
=================== ===============================================================
``peak_workload``   one-byte delta and increment fields in 8-field messages on both
                    feed lines, 64-byte packets back to back, an additive re-seed of
                    a busy channel and a stale snapshot, and the peak window of the
                    power and drop checks
``latency``         uncontended packets of several shapes, the register map and the
                    template words
``core_reset``      core reset in mid-packet and with egress held, a snapshot cut in
                    half, APB accesses during and at once after the reset, a core
                    reset in test mode
``apb_reset``       three APB resets with a write, a read and a template write in
                    flight, while packets flow
``backpressure``    ``egr_tready`` in bursts of several lengths and one long stall
``values``          every operator and type, NULL end to end, item limits, 54-bit
                    defaults, long presence maps, a value and NULL in every entry of
                    every channel read back across a gap
``sequence``        duplicate window edges, the 2^32 wrap, empty packets, snapshot
                    rules across the wrap, a restart inside the duplicate window
``snapshots``       snapshots before and after racing packets, stale and repeated
                    snapshots, records met at once by decodes, additive NULL records
``table_race``      headers and APB writes on the row of packets in flight, accesses
                    at once after a core reset
``errors``          every decode error and its report, errors back to back on each
                    lane, a header between a packet's check and its error report, an
                    error report after a sequence restart
``long_packets``    1,400-byte packets whole and interleaved, items of 1 to 10 bytes
                    in every mix, last beats of every length
``short_messages``  rates of 3-, 2- and 1-field messages, of a mix, and of items of 1
                    to 7 bytes
=================== ===============================================================

Only the peak-workload run has "workload" in its name, so it gives the activity for
the power and drop checks, which count it over its peak window only. The run takes
4,810 cycles, of which about 1,030 decode its 48 packets of 64 fields, and the rest
is reset, template loading over APB, seeding, register reads and drain. The window
opens when every lane has sent 16 fields, so that each lane's pipeline is full from
ingress to egress, and closes when one lane has sent 568 fields. Lane 0 applies the
8 records of the additive re-seed of channel 66 after its 576th field. The window
therefore closes 8 cycles before the gap that these record writes leave in lane 0's
egress fields, and 5 cycles before the first of them executes, because egress trails
execute by 3 cycles (section 3.2). The following table gives the window of the
sign-off power run (runs/r16).

================================ =======================================================
Item                             Value
================================ =======================================================
window                           1,328.0 to 1,870.0 ns, 542 cycles
egress                           a field of every lane in every beat taken
re-seed port                     header and 8 records of the snapshot for channel 66,
                                 taken from 1,729.5 to 1,737.5 ns
re-seed stage                    holds the snapshot from its last beat, with
                                 ``rsd_tready`` low, while its header takes a gap-table
                                 slot and its marker waits behind the beats in lane 0's
                                 input FIFO, until lane 0 applies the records after the
                                 window
================================ =======================================================

The testbench fails the run when a beat taken in the window lacks a field of any
lane, or when no whole snapshot with records is taken on the re-seed port inside the
window. It prints the window's bounds as ``FIGURE peak_start_ns`` and
``FIGURE peak_end_ns``, which ``from_ns`` and ``to_ns`` under ``[power]`` in
signoff/fast_decoder.toml name. The six counterexample cases of the protocol models run in
``errors``, ``snapshots`` and ``sequence``, and each finding of the FAST Decoder Design
Review is covered by a run. The measured figures are those of sections 3.2 and 3.3.

11.2 Coverage and mutants
-------------------------

The sign-off coverage check gives 99.5% of lines (1,146 of 1,152) and 97.9% of branches
(428 of 437) over the twelve runs. The mutant check catches 29 of 30 mutants over all
modules and 18 of 20 in control logic. The following table gives the three survivors,
each of which changes a signal that no output of the block can observe.

===== ===================================== ================================================
No.   Change                                Why no output changes
===== ===================================== ================================================
30    tokenizer ``window_valid[10]`` stuck  The bit feeds only the second-item logic for an
      at 1 in ``stop``                      item ending at window byte 10, which uses the
                                            true byte-valid bits, and an earlier second
                                            stop already blocks byte 10.
95    tokenizer ``low_valid`` stuck at 1    ``has_first`` needs a valid buffer byte, and
      in ``offer_second``                   the high half is valid only while the low half
                                            is, so ``has_first`` is 0 whenever
                                            ``low_valid`` is.
103   re-seed ``rec_valid`` clear stuck at  A stale record stays on the bus, but a lane
      1 after the last record               takes records only in its record state, entered
                                            on a marker whose header reloads record 0 in
                                            the same cycle.
===== ===================================== ================================================

The check's one-minute proof did not settle these reasons. ``make mutant-proofs``
proves all three equivalent to the RTL from the reset on: mutant 30 at the tokenizer's
outputs as the item queue reads them, mutant 95 at the tokenizer's own ports, and
mutant 103 at a harness of the re-seed stage that models the gap tracker's header
answers and the lanes' record readies. That the item queue, the gap tracker and the
lanes behave as these harnesses assume is read from their RTL, not proved
(tests/cases/mutants/README.rst). A proof of mutant 103 at the block's top gave no
answer within 30 minutes.

11.3 Netlist checks
-------------------

The following table gives the checks on the netlists and layout, besides the
sign-off command's own, with their results on the final layout in the
``make signoff`` run from a clean checkout (runs/r22).

===================== ================================================= ==================
Check                 Content                                           Result (r22)
===================== ================================================= ==================
equivalence           each netlist against the RTL, with ``scan_en``    final netlist
                      held at 0 on a scanned netlist                    proved equal
four-state reset      short simulation from unknown state, in which no  pass
                      control output is unknown after reset
                      (``tb/reset_x_tb.sv``)
scan shift            shift simulation through every chain of the       8 chains of 1,804
                      netlist, with each chain's parity                 to 1,805 flops,
                                                                        1,038 bits, 0
                                                                        wrong
Vt mix                SLVT cells over the placed cells, limit 28%       2.6% of 73,285
utilization           cells, taps and macros over the core, target 52%  52.2%
clock skew            insertion and skew at SS and FF, port registers   core_clk skew 28
                      against the mean                                  ps (SS), 19 ps
                                                                        (FF); port
                                                                        registers within
                                                                        12 ps of the mean
IR map                drop map at 1.25 times peak from the sign-off run 1.44% on VDD,
                                                                        1.51% on VSS
                                                                        (estimate)
===================== ================================================= ==================

Each own check is seen to fail on a bad input kept in tests/cases, and the equivalence
check on a netlist with one gate swapped. The own checks are targets of checks.mk
(``make checks``), with their scripts in scripts/.

11.4 Sign-off
-------------

Sign-off is the installed command ``signoff``, configured in signoff/fast_decoder.toml
on the locked limits. ``make signoff`` rebuilds the block from a clean checkout to GDS
and the timing views, runs the command, checks the final netlist's equivalence with
the RTL, and runs the project's own checks on the final views. It then gathers the
hand-off folder with that run's IR drop map, and checks the hand-off views against
the final layout (FAST Decoder Integration Notes, section 10). The block is signed
off when one such run gives SIGNOFF PASS and those checks pass. Until then each miss
stands in signoff/pending with its figure. From release 1.1, ``make signoff`` then
builds the ECO on the release's database and runs the same steps for it, with the
configuration signoff/fast_decoder_eco.toml (section 12). It also builds the
1.1 GHz grade (section 13) and, from release 1.3, the four-lane derivative (section
14), and runs their sign-off, equivalence, own checks and hand-off, with at most two
sign-off runs at a time.

On every landing, ``make ci`` runs the reference model's tests, the vector check, the
sign-off command's lock, design, bench, mutants and coverage checks, the flow through
placement with the equivalence check of the placed netlist, the floorplan and scan
check with its bad input, the proofs of the three mutants of section 11.2 with their
bad mutants, the bad inputs of the own scripts that need no layout, the sign-off
command's early run on the placed design (run r06), and, for release 1.1, the ECO
configuration's lock, design and bench checks with the ECO's own tests (``make
eco-tests``), the grade's lock, design and bench checks and, for release 1.3, the
derivative's with its own tests (``make 4lane-tests``) and the spare check's bad
inputs.

The bench, coverage and mutant figures above come from the sign-off command. The
``make signoff`` run from a clean checkout (runs/r22) gave SIGNOFF PASS, with the
own checks above passing in the same run, and wrote runs/signoff.csv (``--record``),
with which later runs' figures are compared. The release run of the command on the same
build is recorded in runs/r23.

12 Release 1.1: POISON_COUNT ECO
================================

Release 1.1 adds the read-only register POISON_COUNT at 0x0028 (FAST Decoder Interface
Datasheet, section 6). The change is made as a functional ECO on the signed-off routed
database of release 1.0, so that its placement, clock tree, power grid and sign-off
are kept. The frozen RTL and the release's scripts are unchanged, and ``make`` still
builds release 1.0 to the final DEF of its release run (sha256 b9007d02bcef, runs/r24).

12.1 Patch
----------

The RTL change is the patch eco/rtl.patch, which make applies to a copy of rtl/ under
build/eco/src, with the patches of the reference model, the vector generator and the
benches (eco/model.patch, eco/tb.patch). The following table lists the changed logic.

==================== ========================= ========================================
Module               Register                  Function
==================== ========================= ========================================
egress_packer        ``event_poison_count``    slots of the beat taken that are valid
                     (3 bits)                  and poisoned, 0 to ``LANES``
control_registers    ``poison_event`` (3 bits) the event registered again at the
                                               west end
control_registers    ``poison_count``          the counter, cleared by a core reset
                     (32 bits)
control_registers    ``apb_read_data``,        read entry at 0x0028, which is no
                     ``apb_error``             longer an unmapped address
fast_decoder         none                      wiring of the event
==================== ========================= ========================================

The event crosses the strip from the egress packer to the control registers. With
the adder in the same cycle, the first ECO layout missed setup at SS by 148 ps after
the release flow's repair (runs/r24), so the event is registered again beside the
counter. The count then lags the beats by one more cycle, which the interface
datasheet allows, since a read returns the count before or after an event that
meets it.

12.2 Stages
-----------

The ECO is a sequence of make stages, each with its own database or result under
build/eco, redone when the content of its inputs changes. The following table lists
them.

======================= ============================== ===================================
Stage (make target)     Script                         Result
======================= ============================== ===================================
eco-sources             eco.mk                         patched copies of rtl/, ref/, tb/
eco-synth               synthesis script of release    synthesized patched netlist
eco-cones               scripts/eco_cones.py and the   changed registers, and the cones
                        equivalence rounds             to copy (cones.tsv)
eco-layout              flow/eco_layout.tcl            ECO database after transfer,
                                                       placement, scan, repair, routing
                                                       and fill (eco_transfer, eco_place,
                                                       eco_repair, fill)
eco-final               flow/eco.tcl (func, shift),    timing repair as in the release
                        flow/final.tcl                 flow, final views and GDS
======================= ============================== ===================================

12.3 Cone transfer
------------------

Register names are the same in the release database and the patched synthesis, while
the names of gates and nets are not. The new registers are those of the patched
synthesis that the release lacks. A changed register is one whose next state the
patch changes. The search starts from the registers that read a new register (the 32
bits of ``apb_read_data``). The release netlist with their cones is then compared,
register by register, with the patched synthesis by an equivalence proof. Every
register whose data input differs joins the set, and the round is repeated until the
proof passes. The second round added ``apb_error`` and passed, so 33 registers change.

The fan-in cone of each new and changed register is copied from the patched netlist.
A cone ends at registers, ports and macros, which keep their names in the release
database, and every gate inside it is new (``eco_gate_*``). An input port is read
after its input buffer, so the port keeps one load. The data input of each changed
register then moves to its new cone, and the gates of the old cone that are left
without load are removed, down to the first gate that still drives another load.

12.4 Placement, clock and scan
------------------------------

Each new register starts at the centre of its own unit's registers, so the counter
lies at the control registers and the event register beside the egress packer's slot
registers. Each new gate then moves, 40 times over, to the mean place of the cells on
its nets, with nets of more than 24 pins left out. The release cells are locked, and
legalization moves only the new cells, 44 of them by up to 9 um.

A new register joins only a leaf net of the ``core_clk`` tree whose buffers lead to the
``core_clk`` port with no clock gate on the way, found by a walk up the tree (design
review finding E1). The leaf must also clock flops alone. A leaf that drives clock
gates or further tree buffers as well is clocked up to 45 ps earlier, to make up for
the branches below it, and registers hung on it widened the tree's skew from 27 to
72 ps (runs/r24). Of the 325 ungated leaves, 154 clock flops alone. The nearest of them
take the new registers, 8 at most each, so the 38 registers hang on 7 leaves. The
scan enable comes from the nearest release scan flop.

Each chain is traced from its ``scan_out`` port back to its ``scan_in`` port. The new
registers join the chain ends, on the hop from each chain's last flop back to the
west edge, before the cell of that hop nearest to them. Registers within 25 um of the
east edge join the chain whose last flop is nearest, and the others the shortest
chain, so the 8 chains hold 1,809 flops each (finding E5). The stage prints every
chain's length, and the scan shift check reads them from its log.

12.5 Repair and routing
-----------------------

The copied gates keep the sizes that synthesis chose for short wires. Before routing,
the stage repairs design rules and setup on placement estimates with a margin of
50 ps, while every release cell is held and locked, so that only new cells are sized
or buffered. Only the nets whose pins changed are routed again. The release flow's
timing repair then runs on the routed database in func and shift mode, with its hold
cells and its own list of func-critical nets, and the final views are written as in
the release.

12.6 Sizes and goals
--------------------

The ECO's goals in signoff/fast_decoder_eco.toml are derived from the patched
synthesis, as the following table shows. The figures are those of runs/r25.

================= ======================================== ============= ========
Figure            Derivation                               Bound         Measured
================= ======================================== ============= ========
cells_added       38 registers and 407 gates of the        445 to 890    773
                  patch, and at most one repair, hold or
                  scan buffer for each
cells_removed     212 gates of the release synthesis read  212 to 288    227
                  only by the changed registers, times the
                  release layout's growth of 1.355 from
                  synthesis to placed cells
cells_moved       every release cell keeps its place       0             0
nets_rerouted     at most two nets for each cell added or  445 to 2,356  1,897
                  removed (its output and, on average, one
                  input), at least the output net of each
                  copied cell
================= ======================================== ============= ========

The frozen check keeps the ports, pins, pin order, outline, placement and clock tree
of the release. Its except list, written by scripts/eco_frozen.py from the stage's
results (``make eco-frozen``), names the 227 removed gates and the 38 new registers.

12.7 Verification
-----------------

The bench still has its twelve runs, the most that sign-off allows, so the cases of
POISON_COUNT are added to existing runs by eco/model.patch, and the ECO's vectors are
generated under build/eco/src/tb/vectors by the patched generator. The following
table lists them.

============== ===================================================================
Run            Cases added for release 1.1
============== ===================================================================
latency        POISON_COUNT among the counter reads; the unmapped probe moved from
               0x0028 to 0x002C, with a read of 0x002A and a write of 0x0028
               that must end in an error
backpressure   beats with every pattern of poisoned slots (all three, two, one,
               none), with egress held and released in bursts, an empty slot that
               holds a stale poison bit, and a gap that poisons a seeded channel
               on each lane
core_reset     a core reset in mid-traffic with poisoned fields counted, a read of
               POISON_COUNT during the reset (error) and in the first access after
               it (0)
errors         a decode error holds back the additive snapshots of its own channel
               only, on every channel of every lane
============== ===================================================================

The bench prints how many beats taken held 0 to 3 poisoned fields. In the
backpressure run, 186 beats hold three poisoned fields and 459 mix poisoned and
clean ones. The count itself is judged by the register reads against the reference
model, which counts the same events.

The counter's wrap needs four billion poisoned fields, and the bench may not reach
inside the design. A unit test of the patched control registers outside sign-off
(tests/cases/poison_count_wrap_tb.sv, ``make test-poison-count-wrap``) presets the
counter to 0xFFFF_FFF6 and counts events of 0 to 3 across the wrap. It fails on a
counter that saturates (``make test-poison-count-wrap-bad``). On the netlists, the
wrap rests on the equivalence checks. The four-state reset check simulates the
patched RTL and the ECO's final netlist with a bench that reads POISON_COUNT after the
reset and requires a known 0 (``make eco-check-reset-x`` and
``eco-check-reset-x-netlist``), and fails on a counter without reset. A read that
ends in an error fails with a line that names the error and the read's address, as
it must on a decode that answers 0x0028 with an error
(``make eco-test-check-reset-x-error``).

Mutants and coverage of the patched RTL give the release's figures: 29 of 30 and 18
of 20 mutants caught, with the release's three survivors in the unchanged tokenizer
and re-seed stage, whose proofs of section 11.2 still hold, and 99.5% of lines and
98.0% of branches. A second draw of mutants (``--seed 2``), outside sign-off, caught
29 of 30 and 18 of 20 again, with 3 others proved equivalent by the check itself. It
left three survivors in unchanged release logic, which the following table gives with
the unit-level check that now covers each (``make test-mutant-units``).

===== ========================== ============================== =========================
No.   Place                      Change                         Check and result
===== ========================== ============================== =========================
9     field_extractor of lane 2, bit 0 of the constant ``b``    equivalent: both compares
      ``extension[1]``           inverted, so ``1 >= 7 *        hold only at length 0;
                                 length`` becomes ``0 >= 7 *    proved at the dictionary
                                 length``                       unit's ports
99    dictionary_unit of lane 0, ``advance && execute_valid &&  flags bench fails:
      ``write_hit`` of local     execute_writes`` stuck at 1    channel 7 slot 7 after a
      channel 7                                                 poison operation sends
                                                                poison 0
106   dictionary_unit of lane 0, ``rst`` stuck at 0 in ``rst || flags bench fails: the
      flag clock enable of local restart_hit``                  8 entries of channel 18
      channel 18                                                after a core reset send
                                                                their recorded values
                                                                with poison 0
===== ========================== ============================== =========================

The flags bench (tests/cases/dictionary_flags_unit_tb.sv) drives one dictionary unit of
lane 0 with its three banks. It reads each of the 344 entries as a copy of an absent
field after the first reset, after absolute records, after a core reset, after a poison
operation of its own or another channel, and after a restart, 1,720 fields in all, and
checks value and poison of each. Mutant 99 rewrites channel 7's flags from the execute
registers while they still hold its poison operation, and clears the poison of that
operation's slot. Mutant 106 leaves channel 18's flags unchanged through a core reset.
``make test-mutant-units-bad`` applies each mutant as a patch (tests/cases/mutants) to
a copy under build/ and passes only if the bench fails on mutants 99 and 106 with the
results above, which it did. For mutant 9 it requires the proof to find the same
change at bit 7 different, which it did, since a signed one-byte item then loses its
sign at bit 7. Both targets are part of ``make eco-tests`` and take about 7 and 14 s.

13 Release 1.2: 1.1 GHz Grade
=============================

Release 1.2 is a faster speed grade of release 1.1, ``fast_decoder_1g1``. It has the
same function, ports, pins, outline and macros, with ``core_clk`` at 1.1 GHz, so that
it drops into the same slot of the strip. At three lanes it decodes 3.3 G fields/s.
The grade is made as a timing ECO on release 1.1's routed database, whose
placement, clock tree, scan chains and power grid are kept. ``make`` still builds
releases 1.0 and 1.1 to their final DEFs (sha256 b9007d02bcef and e8c5e227efa1,
runs/r27).

13.1 Targets
------------

The following table gives the targets that differ from release 1.1. Every other
target of the specification holds unchanged.

======================== =================== ======================================
Target                   Release 1.1         1.1 GHz grade
======================== =================== ======================================
``core_clk`` at SS       1.000 ns            0.909 ns (1.1001 GHz, the period
                                             rounded down)
SRAM power for IR        3.0 and 2.0 mW      3.301 and 2.201 mW, at the same energy
                                             per access
throughput and latency   in cycles           unchanged, in cycles of the grade's
                                             clock
======================== =================== ======================================

The port budgets stay the same in picoseconds, since the neighbours' delays do not
shrink with the block's clock. ``apb_clk`` and the scan shift clock stay at 100 MHz,
so the APB clock is 11 core cycles long where it was 10.

13.2 Constraints
----------------

The grade's func mode is constraints/func_1g1.sdc, the release's func mode with
``core_clk`` at 909 ps. The maximum delays of the reset pins, the scan ports and the
APB crossing, each of one core period, become 909 ps with it. Shift mode is the
release's. The ECO's repair takes the input and output delays of every core_clk port
(``ing_*``, ``rsd_*``, ``egr_*``) 12 ps tighter than the sign-off SDC. A top reads
these ports through the Liberty model with no common-path credit of the block's clock
tree, which sign-off takes: 12.2 ps at SS on this layout. The plan tightened only the
egress outputs, and the first layout that passed sign-off read -2.0 ps through the SS
model at ``rsd_tready``, whose path runs from the core reset synchronizer across the
strip (runs/r28).

13.3 Timing ECO
---------------

The ECO stage (flow/grade_eco.tcl) starts from release 1.1's final database with its
own parasitics, and saves a database after each step. Registers, clock gates, clock
tree cells, macros and taps are held, so the clock tree and the scan chains stay as
signed off. Every step aims at 5 ps of setup slack at SS. A change is refused where
a hold path through the changed cell keeps less than 12 ps at SS or FF, so the
release's worst hold, 9.7 ps at FF on a scan hop, stays the worst. The steps are the
following.

#. Threshold swaps of the cells on failing paths, LVT to SLVT. A swap keeps the
   footprint and every pin shape, so no cell moves and no wire changes.
#. Register swaps. A register that launches or captures a failing path takes its SLVT
   twin where the setup around it gains. An SLVT flop also shortens its own scan hop,
   so where that hop falls under 12 ps of hold, a hold cell (HB1xp67) goes before the
   next flop's scan input. The hop is timed in shift mode at 10 ns, where the cell
   costs nothing.
#. Upsizing. A resized cell keeps its origin and grows only into sites that are free
   once the fill is removed. Besides the repair's own upsizing of path cells, each
   cell on a failing path and each driver of a side input of one, two levels back,
   tries the larger drives and the other flavour of its own function and keeps the
   one that gains most in total negative slack. The timer gives a cell's output the
   slowest slew of all its inputs, so a weak driver on an adder's side input slows
   every carry behind it although it lies on no failing path.
#. Buffering, on the nets of the failing paths and of their side inputs alone. The
   repair's legalization of a new buffer may push a release cell aside, so every
   release cell is put back and locked, and only the buffers are legalized. A round
   that puts a buffer on a hold path under 12 ps is taken back, and the net that it
   split is held for the next round.
#. Routing of the nets whose pins changed, fill, and the release's final stage
   (flow/final.tcl) with its views and GDS.

Release 1.1 leaves 31.9 um2 under the 52.5% utilization bound, which limits the
buffers and the upsizing. Without the restriction to failing paths and side inputs
the repair added 1,153 to 1,523 buffers for the same slack (runs/r28).

13.4 Sizes and goals
--------------------

The goals in signoff/fast_decoder_1g1.toml are derived from the probe of release
1.1's database (runs/r27), as the following table shows. The measured figures are
those of the grade's sign-off run (runs/r29).

================= ======================================== ============= ========
Figure            Derivation                               Bound         Measured
================= ======================================== ============= ========
cells_resized     the 72 registers and 567 other cells on  1 to 2,994    203
                  the probe's failing paths and the 2,355
                  drivers of their side inputs
cells_added       31.9 um2 of room over the smallest       at most 364   344
                  buffer's 0.0875 um2
cells_removed     the ECO removes nothing                  0             0
cells_moved       every release cell keeps its place       0             0
nets_rerouted     two nets for each of the 364 buffers     at most 1,500 1,246
                  that the area allows, and as many again
                  for the grown cells and the neighbours
                  that detailed routing moves
================= ======================================== ============= ========

The frozen check keeps the ports, pins, pin order, outline, logic, placement and
clock tree of release 1.1 with no except list.

13.5 Verification
-----------------

The grade's bench is release 1.1's, run at the grade's clock: the design file
grade/design.json gives ``core_clk`` a period and target of 0.909 ns and keeps release
1.1's twelve runs and plusargs, since sign-off adds ``+period_ns`` from the design
file itself. The peak workload runs at 0.9954 fields per lane per cycle and the
latency is 13 cycles, as at 1.0 GHz. The netlist runs of sign-off (gatesim) cover the
grade's final netlist, and equivalence proves it equal to release 1.1's synthesis and
RTL (``make grade-equiv-final``).

The own checks run on the grade's layout under ``fast_decoder_1g1_`` keys (``make
grade-checks``): scan shift through every chain, the four-state reset check on the
grade's netlist, the Vt mix, utilization, clock skew at the port registers and the IR
map at 1.25 times the grade's peak power. The hand-off views are those of release
1.1, timed with the grade's func constraints, and their check also fails on a negative
port slack of a Liberty model at SS or FF (``make grade-handoff``, with the bad model
of ``make test-check-handoff-negative``).

14 Release 1.3: Four-Lane Derivative
====================================

Release 1.3 is a four-lane derivative of release 1.1, ``fast_decoder_4lane``. It is
release 1.1's RTL with its POISON_COUNT register, built at ``LANES = 4``, so that four
lanes of 32 channels with two dictionary banks each fill all four slots of the egress
beat. At 1.0 GHz it decodes 4 G fields/s. The derivative has an outline of its own,
sized for 52% utilization, and carries spare cells for later fixes in the metal layers
alone. The name is shared by its sign-off configuration, its locked limits, its build
folder (build/4lane) and the keys of its checks. ``make`` still builds releases 1.0 to
1.2 to their final DEFs (sha256 b9007d02bcef, e8c5e227efa1 and 9b08dba82d7a, runs/r31).

14.1 Targets
------------

The following table gives the targets that differ from release 1.1. Every other target
of the specification holds unchanged, the ceiling of 100,000 cells among them. The
ports and registers that differ are given in section 9.1 of the interface datasheet.

====================== =========================== =======================================
Target                 Release 1.1                 Four-lane derivative
====================== =========================== =======================================
lanes                  3, of 43, 43 and 42         4, of 32 channels each
                       channels
SRAM macros            9 two-port, 4 single-port   8 two-port (2 a lane), 5 single-port
egress beat            slot 3 all zero             four slots that carry fields
``ing_lane_ready``     3 bits                      4 bits
ID register            0xFD00_0003                 0xFD00_0004
throughput per lane    0.98 fields per cycle       the same, 3.92 G fields/s in all
                       (2.94 G fields/s in all)
latency                at most 13 cycles           unchanged
cells                  54,129 synthesized          63,045 synthesized (runs/r30), 86,486
                       (runs/r30), 73,831 placed   placed (runs/r32)
                       (runs/r25)
outline                421.20 x 70.20 um           451.98 x 75.33 um (section 14.3)
SRAM power for IR      3.0 and 2.0 mW a macro,     the same a macro, 34 mW in all
                       35 mW in all
spare cells            none                        550 in 22 groups (section 14.4)
====================== =========================== =======================================

Of the placed cells 16,023 are hold cells, 13,537 of them on scan hops (runs/r32).

14.2 Sources and testbench
--------------------------

The derivative's sources are patched copies under build/4lane/src. The RTL takes
eco/rtl.patch and then derivative/rtl.patch, which sets the top's ``LANES`` default to
4. The benches and sign-off cannot override a parameter, so the default is the only
place for the lane count, and nothing else in the RTL changes. The model and benches
take eco/model.patch, eco/tb.patch, derivative/model.patch and derivative/tb.patch in
this order, on a separate copy, so that a bench change leaves synthesis alone.

The bench patch gives both benches four lane ready bits and reads the vectors from
build/4lane/src/tb/vectors, which expect an ID of 0xFD00_0004 (design review finding
D1). Release 1.1's channel sets were chosen for three lanes, and at four lanes the peak
workload would leave lane 3 idle (finding D2). The patched generator therefore derives
the channel sets from the lane count, so that each run loads the lanes as it does at
three lanes. The peak workload's two feed lines take one channel each on all four
lanes, and the four lanes decode in every cycle of the peak window.

Release 1.1's bars of 0.98 on the interleaved 1,400-byte packets and the 55-byte
packets cannot be met at four lanes behind the 128-bit ingress (finding D6): these
packets carry 3.73 and 3.75 fields a beat, where four lanes at 0.98 take 3.92. The
requirements fix the lane's rate, which the peak workload measures. The derivative's
generator therefore holds each measured phase to 0.98 times the lesser of the lane's
bound for its message shape and the rate at which the ingress feeds a lane over the
phase, ``F / (B + P)`` of interface section 9.2. It counts the fewest fields ``F``
that a lane decodes in the phase, and the beats ``B`` and packets ``P`` that the phase
writes to the ingress, from the packets that it writes. ``P`` counts the distributor's
one-cycle hold of each start beat, which release 1.3 keeps. The generator prints each
bar with its bound in its log (build/4lane/checks/vectors.log), and ``make
4lane-ingress-bound`` prints the same counts as a table.

The following table gives each measured phase at four lanes with its bounds, its bar
and the rate that the bench measured on the RTL (runs/r35), in fields per lane per
cycle. The lane bound of the phases of 2-field and 1-field messages is the 2/3 and 1/3
of section 5.4 of the interface datasheet. For the mixed phase the generator takes
release 1.1's minimum, 2/3, which lies below the mix's own bound of 19/21 (section
3.3).

=================================== ============== ===== ======== ======== ===== ========
Phase                               Run            Lane  Feed     Feed     Bar   Measured
                                                   bound (held)   (unheld)
=================================== ============== ===== ======== ======== ===== ========
peak workload                       peak_workload  1     3.2000   4.0000   0.980 0.9966
interleaved 1,400-byte packets      long_packets   1     0.9213   0.9318   0.903 0.9397
3-field messages                    short_messages 1     2.2500   3.0000   0.980 1.0000
2-field messages                    short_messages 2/3   2.0000   2.6667   0.653 1.0000
1-field messages                    short_messages 1/3   1.0500   1.3125   0.327 0.5000
mixed 1- and 3-field messages       short_messages 2/3   1.6000   2.0000   0.653 0.8000
55-byte packets of 3-field items    short_messages 1     0.7500   0.9375   0.735 0.7500
=================================== ============== ===== ======== ======== ===== ========

Only the two phases of finding D6 are fed below their lane bound, and only their bars
change. At three lanes every phase is fed at 1.0 or more, so every bar is release
1.1's, and the derivative's generator with ``--lanes 3`` writes release 1.1's vectors
byte for byte (``make 4lane-check-three-lanes``). ``make 4lane-test-unheld-bar``
writes the 55-byte phase with the hold left out of its count, which gives a bar of
0.919, and requires the bench on the RTL to fail that phase alone at 0.7500. The
peak workload keeps 0.98, and its 0.9966 is the figure of the locked throughput goal.

At four lanes only, the generator writes two more cases, for survivors of the mutant
check on the derivative's RTL (section 14.6). ``long_packets`` sends packets that
start on an idle lane with two items ending at byte 11 to 14, followed by three items
within the tokenizer's reach whose third ends in the next beat, at byte 22 or later.
``sequence`` makes a decode error poison an entry in the cycle in which a present copy
writes it, on every channel from 20 on, and reads the entry poisoned in the channel's
next packet, which egress holds back until it has been checked in order.

14.3 Floorplan and power
------------------------

The outline follows the rule of section 6.1. The 9,705.0 um2 of synthesized cells
(runs/r30), grown by release 1.0's 1.33 to 12,907.7 um2, with 4,052.9 um2 of SRAMs and
the taps at 52%, give 271 rows and a die of 451.98 x 75.33 um (runs/r31). The first
full layout ended at 52.3% utilization (runs/r32), inside the band of 52% to 52.5%, so
the outline is frozen in ``die_size`` of flow/settings_4lane.tcl and held by sign-off
as a ``die_area_um2`` goal. The sign-off layout, built after the stitch rule of section
14.5, ends at 51.9%, which is 52% to the whole percent that the target gives.

The west zone is 40 um wide, the four lane zones 96.2 um each and the east zone 25 um.
In each lane zone, bank 0 and the template store sit R90 on the north edge, 63.2 um
with their halos, and bank 1 sits R270 on the south edge, centred under bank 0. Each
macro has a 2 um halo, and its pin edge faces the centre band (section 6.3).

.. figure:: ../runs/4lane_layout.png

   The derivative's final layout (runs/r32) with its lane zones, SRAMs and spare
   groups, drawn by scripts/derivative_picture.py (``make 4lane-picture``).

A bump feeds the block only where its whole 16 um pad lies over the die. By bump
centres alone a die higher than 75 um would take the row at y = 75 um, whose VSS bumps
stand above the first row's VDD bumps and short the rails on the M9 straps (finding
D3). On the derivative's outline the rule takes nine bumps at y = 25 um, VDD at x = 25,
125, 225, 325 and 425 um and VSS at x = 75, 175, 275 and 375 um (runs/r31). At both
ends the outermost VSS bump lies farther in than the VDD bump, and VSS takes three of
every four M8 straps from x = 1.08 to 75 um and from x = 375 to 450.90 um. Between
these segments the rails alternate.

The early IR run (``make 4lane-early-ir``) fed the placed design from the nine bumps,
with an activity of 0.2 on all standard-cell nets (47.1 mW) and 34 mW for the SRAMs.
It gave 10.00 mV (1.43%) on VDD, between the bumps at x = 325 and 425 um near the north
edge, and 8.97 mV (1.28%) on VSS, against the limit of 16.80 mV (runs/r31, an
estimate).

14.4 Spare cells
----------------

The spare stage (flow/spares.tcl) places the spare cells after the floorplan in 22
groups, on a grid of 2 rows and 11 columns over the core, numbered 00 to 21 row by row
from the south-west. Each group fills three cell rows about its grid point. The
following table gives the content of a group.

=============================================================== ======
Masters (``_ASAP7_75t_L``)                                      Count
=============================================================== ======
NAND2x1, NOR2x1 and INVx1                                       4 each
AOI21x1 and OAI21x1                                             2 each
AOI22x1, OAI22x1 and XOR2x1                                     1 each
BUFx2                                                           3
DFFHQNx1 (plain flop)                                           2
TIELOx1, which holds the spare inputs low                       1
=============================================================== ======

The grid holds 550 cells, 44 of them flops, with 58.4 um2 of area. The cells are
named ``spare_<group>_<index>`` and ``spare_<group>_tie``, with the tie net
``spare_<group>_low``, and their outputs are left open. Every spare is placed FIXED,
and gates, ties and tie nets are dont_touch from the spare stage on. The spare flops
are protected only once the tree is built, because the tree builder stops on a
dont_touch flop when it reconnects a sink's clock pin (finding D5). The clock tree
stage first puts each of them on the nearest ungated ``core_clk`` leaf that clocks
flops alone (flow/spares_clock.tcl), so that a fix can use it without rebalancing the
tree. The scan stitch leaves the spare flops out by name, since a spare scan flop
with its scan enable tied low would load 0 in shift (finding D4).

Every standard cell must lie within 40 um of a group, measured Manhattan from the
cell's centre to the group's box, the smallest rectangle round its cells. The spare
grid check (scripts/check_spares.py, ``make 4lane-check-spares``) reads the final DEF
and netlist. It requires the group content above, each spare FIXED where the stage
placed it and present in the netlist, the spare inputs on their group's tie net, the
outputs open, the spare flops on flops-only ungated leaves and all cells within
reach. On the sign-off layout the worst distance is 36.6 um (runs/r33).

14.5 Flow
---------

The derivative runs the release's stages in build/4lane/flow through a sub-make of
derivative.mk, which passes its folder, patched RTL, lane count and settings
(``FLOW_SETTINGS=flow/settings_4lane.tcl``). Placement starts from the spare stage's
database. ``make 4lane-final`` builds the layout to GDS in about 7 minutes on 8
threads (runs/r32). The settings file is read after flow/settings.tcl, and besides the
outline and spare cells it changes the settings in the following table.

=================== ========= ========== ==================================================
Setting             Release   Derivative Reason (runs/r32)
=================== ========= ========== ==================================================
``clock_max_skew``  30 ps     20 ps      ingress port registers 38.1 ps from the mean at
                                         30 ps, 15.5 ps at 20 ps
``place_density``   0.60      0.55       four gcell edges over capacity under the north
                                         macros at 0.60
M4 reserve          0.10      0.05       one gcell edge over at lane 3's template store
                                         with 0.10
=================== ========= ========== ==================================================

The release's margins are kept, 10 ps for setup and hold and 5 ps in the ECO. The
sign-off layout's final stage reports +16.6 ps of setup at SS, +9.7 ps of hold at FF
and no routing violation (runs/r32, L5), and sign-off measured +20.2 ps and +9.2 ps
on the same DEF. The hold margin therefore reaches sign-off nearly whole, and a
smaller one would leave the chip's top less hold slack at the ports (runs/r34).

The scan stitch gains one rule, for all builds. The APB part of chain 0 must not end
on a synchronizer's first stage, because the lockup latch's D input loads that flop in
both modes. The sign-off crossing check found this on the derivative. With the bump
rule and the hooks in flow/settings.tcl, flow/place.tcl and flow/cts.tcl, releases 1.0
to 1.2 still build to their final DEF hashes (runs/r31).

14.6 Verification
-----------------

The sign-off configuration signoff/fast_decoder_4lane.toml includes the locked
signoff/fast_decoder_4lane.limits.toml. Its design file lists the patched RTL and keeps
release 1.1's twelve runs and plusargs. The bench, the model's self-test (``make
4lane-model-test``) and the vector check run at four lanes, and at three lanes the
patched generator must write release 1.1's vectors byte for byte (``make
4lane-check-three-lanes``). CI runs these, the bad bar of section 14.2 and the
tokenizer pairs bench below, and the spare check's nine bad inputs.

On the derivative's RTL copy the twelve runs reach 99.7% of lines and 98.0% of
branches (release 1.1: 99.5% and 98.0%), and the mutant check catches 29 of 30
mutants and 17 of 20 in control logic (release 1.1: 29 of 30 and 18 of 20), in
runs/r35. With release 1.1's cases alone it left six survivors, and each now has a
test (tests/cases/mutants/README.rst, section 6). The bench's own cases at four lanes
catch mutants 28 and 103: a decode error that poisons an entry as a present copy
writes it, and three item ends late in the tokenizer's window. Mutants 30, 98 and 100
are release 1.0's survivors 30, 95 and 103 in the same unchanged files. ``make
4lane-mutant-proofs`` proves 30 and 98 equivalent again with ``LANES = 4``. Its
re-seed proof of mutant 100 gave no answer at four lanes, and ``make
4lane-mutant-100-pdr`` proves that mutant instead with the open model checker, on a
miter of the same harness (runs/r35). Mutant 94 makes
the tokenizer retire one item where a second ends at the first byte of the next beat,
which delays items but changes none. The tokenizer pairs bench
(tests/cases/tokenizer_pairs_unit_tb.sv, ``make 4lane-test-tokenizer-pairs``) checks
the first and second item ends of every cycle against the buffer bytes over 3,000
random packets, and fails on the patches of mutants 94 and 103.

``make signoff-4lane`` runs the sign-off command on the final layout, proves the final
netlist equal to the derivative's RTL (``make 4lane-equiv-final``), runs the own checks
and gathers the hand-off. The own checks of section 11.3 run on the derivative's layout
under ``fast_decoder_4lane_`` keys (``make 4lane-checks``): scan shift, four-state reset
on the RTL and the final netlist, Vt mix, utilization, clock skew, the IR map at 1.25
times peak and the spare grid. The hand-off views are release 1.1's set, with the list
of spare cells by group, master and place, and their check also fails on a negative
port slack of a Liberty model (``make 4lane-handoff``). The derivative's layout was
signed off in runs/r33 with the bench open, and the sign-off with the derived bars is
recorded in runs/r35.

14.7 Stated Limits
------------------

The following limits of the derivative are measured, not bars that it misses.

* Short packets. 55-byte packets of 3-field messages reach 0.7500 fields per lane per
  cycle at four lanes, the rate at which the ingress feeds them with the start beat's
  one-cycle hold. Without the hold they would be fed at 0.9375 (runs/r34, r35).
  Removing the hold is an RTL change to the distributor, for a later release.
* Hold cells. 16,023 of the 86,486 placed cells are hold cells, 13,537 of them on scan
  hops (runs/r32), kept by release 1.0's hold margin (section 14.5).
* Placement by zone. Only the macros are placed by zone. The standard cells of lanes 1
  to 3 spread into their neighbours' zones (runs/4lane_layout.png), so a later fix in
  the metal layers alone takes its spares from the groups nearest the cells that it
  changes, not from a lane's own zone.

15 Open Points
==============

The following points are open.

* The RTL and the outline (421.20 x 70.20 um) are frozen (runs/r12). An RTL change
  that moves the cell area redoes the derivation of section 6.1.
* The static IR drop of the signed-off layout (runs/r22), 1.15% on VDD and 1.21% on
  VSS at the peak window's 59.0 mW and 1.51% at 1.25 times that power, is an estimate
  until the SRAMs have characterised power views: the SRAM power is the
  specification's figure on abstract views.
* The block's share of the chip's IR budget must be agreed (FAST Decoder Integration
  Notes, section 6).
* The four-lane derivative takes 55-byte packets of 3-field messages at 0.75 fields per
  lane per cycle, because the distributor holds each start beat one cycle (section
  14.7). A distributor without the hold is an RTL change for a later release, and
  would lift them to 0.9375 at most behind the 128-bit ingress.
