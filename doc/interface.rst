.. ===========================================================================
.. interface.rst  --  ports, formats, registers and ordering rules
.. ===========================================================================

=================================
FAST Decoder Interface Datasheet
=================================

1 Overview
==========

``fast_decoder`` decodes FAST-encoded market-data packets into 64-bit field values.
Packets arrive on a 128-bit AXI4-Stream (ingress), are checked against a per-channel
sequence table, and are decoded by ``LANES`` decode lanes (3 or 4, default 3). Decoded
fields leave on a 256-bit AXI4-Stream (egress), one field per lane per beat. Snapshot
records from the host arrive on a 64-bit AXI4-Stream (re-seed) and restore dictionary
entries that a sequence gap has poisoned. An APB3 slave on its own clock gives access
to counters, the template stores and the sequence table.

Channel ``c`` (0 to 127) belongs to lane ``c mod LANES``. All of a channel's packets,
snapshots and fields pass through that lane, so the order of a channel's fields is kept.
Fields of channels in different lanes are independent, and their relative order at
egress is free.

2 Ports
=======

All ports are synchronous to ``core_clk`` unless the table says otherwise. The table
lists every port of the top module.

================== ===== ========= ====================================================
Port               Dir   Width     Description
================== ===== ========= ====================================================
core_clk           in    1         core clock, 1.0 GHz
apb_clk            in    1         APB clock, 100 MHz, asynchronous to core_clk
core_rst_n         in    1         core reset, active low
apb_rst_n          in    1         APB reset, active low
ing_tdata          in    128       payload bytes, byte k in bits [8k+7:8k], byte 0 first
ing_tkeep          in    16        byte enables, contiguous from bit 0
ing_tuser          in    40        [39] start of packet, [38:32] channel,
                                   [31:0] packet sequence number
ing_tlast          in    1         last beat of a packet
ing_tvalid         in    1
ing_tready         out   1
ing_lane_ready     out   LANES     bit l: lane l can take beats without stalling
apb_psel           in    1         APB3, on apb_clk
apb_penable        in    1
apb_pwrite         in    1
apb_paddr          in    16        byte address
apb_pwdata         in    32
apb_prdata         out   32
apb_pready         out   1
apb_pslverr        out   1
scan_en            in    1         scan shift enable, 0 in functional mode
scan_mode          in    1         test mode, 0 in functional mode
scan_in            in    8         one input per scan chain
scan_out           out   8         one output per scan chain
egr_tdata          out   256       field slot k in bits [64k+63:64k]
egr_tuser          out   76        field slot k in bits [19k+18:19k]
egr_tvalid         out   1
egr_tready         in    1
rsd_tdata          in    64        header: [31:0] snapshot sequence; record: slot value
rsd_tuser          in    12        [11:5] channel, [4:2] slot, [1] null, [0] header
rsd_tlast          in    1         last beat of a snapshot
rsd_tvalid         in    1
rsd_tready         out   1
================== ===== ========= ====================================================

The scan ports are connected by scan insertion in the layout. In the RTL ``scan_in`` is
unused and ``scan_out`` is driven low.

3 FAST Encoding
===============

3.1 Items
---------

A packet's payload is a sequence of whole messages, and each message is a sequence of
stop-bit encoded items. An item is a run of bytes that ends with the first byte whose
bit 7 is set. Its value bits are the low 7 bits of each byte, most significant byte
first. An item is at most 10 bytes long. Ten bytes without a stop bit are a decode
error (section 4.4), found as soon as the tenth byte is seen.

The raw value of an item is the concatenation of its 7-bit groups, of which the low 64
bits are kept. The following table gives how the raw value is read for each field type.
``n`` is the number of bytes in the item.

=========== ===========================================================================
Type        Value
=========== ===========================================================================
u32, u64    raw value, zero-extended
s32, s64    raw value sign-extended from bit 7n-1 (bit 6 of the first byte), or
            the low 64 bits as they are for a 10-byte item
=========== ===========================================================================

For a nullable field the raw value 0 is NULL. Otherwise an unsigned nullable value is
the raw value minus 1, and a signed nullable value is the raw value minus 1 when it is
positive and the raw value itself when it is negative.

A result of type u32 or s32 is reduced to its low 32 bits and then zero-extended (u32)
or sign-extended (s32) to 64 bits. Arithmetic is modulo 2^64 before that reduction.

3.2 Messages
------------

Each message consists of the following items, in order:

1. the presence map,
2. the template ID (unsigned, never nullable, always present),
3. one item for each field of the template whose value is present in the stream.

The presence map holds 7 bits per byte, most significant first. The fields with the
operators copy, default and increment take one presence bit each, in field order. A set
bit means that the field's value is in the stream. Bits past the end of the map read as
0. Only the first 8 bits are used, and longer maps are legal up to 10 bytes.

3.3 Templates
-------------

The decoder holds 16 templates of up to 8 fields. Field ``f`` of template ``t`` is
described by template-store entry ``8t + f``. Every lane holds its own copy of the store,
and an APB write updates all copies at once. The following table gives the descriptor
layout.

======= ========== ===================================================================
Bits    Name       Meaning
======= ========== ===================================================================
63:61   operator   0 none, 1 copy, 2 default, 3 increment, 4 delta, 5 to 7 invalid
60:59   type       0 u32, 1 s32, 2 u64, 3 s64
58      nullable   1 if the field is nullable
57:55   slot       dictionary slot (0 to 7) of the field in its channel
54      last       1 on the template's last field
53:0    default    default value, sign-extended (s32, s64) or zero-extended (u32, u64)
======= ========== ===================================================================

A template has at most 8 fields, so field 7 is its last field whatever its last bit
says. A template ID of 16 or more, or a descriptor with an invalid operator, is a
decode error.
Software marks an unused template by writing operator 7 into its first descriptor.
The template store is not cleared by any reset, so every template must be written, or
marked unused, before traffic starts. A default value is never NULL.

4 Decoding
==========

4.1 Dictionary entries
----------------------

Each channel has 8 dictionary entries, one per slot. Each entry holds a 64-bit value
and three flags:

* null, set when the entry holds NULL,
* poison, set when the value is not known to be right,
* restarted, set when the entry is read as 0 (not NULL) because the channel was
  restarted after a gap or a decode error.

4.2 Operators
-------------

Every field of a message produces exactly one output field, and every field writes its
result (value and null flag) back to its entry and clears the restarted flag. The
following table defines each operator. ``prev`` is the entry's value (0 when restarted)
and ``item`` the decoded item.

=========== ========= ========================================== ========== ==============
Operator    Present   Output                                     Flagged    Clears poison
=========== ========= ========================================== ========== ==============
none        always    item                                       no         yes
copy        yes       item                                       no         yes
copy        no        prev (NULL if the entry is null)           if poison  no
default     yes       item                                       no         yes
default     no        the descriptor's default                   no         yes
increment   yes       item                                       no         yes
increment   no        prev + 1, or NULL if the entry is null     if poison  no
delta       always    prev + item (prev of a null entry is 0)    if poison  no
=========== ========= ========================================== ========== ==============

A delta item is always read as signed 64 bits (nullable rules as for s64), whatever the
field type. A NULL delta gives a NULL output, is not flagged, and leaves the entry
unchanged. A NULL output has the value 0 and its null bit set.

4.3 Packets and the sequence table
----------------------------------

The sequence table holds, for each channel, the expected sequence number ``E``, the
awaited snapshot sequence number ``A`` and three flags: known, awaiting and restart
pending. A core reset clears the flags for every channel. Sequence arithmetic is modulo
2^32. ``x`` is behind ``y`` by ``d`` when ``d = (y - x) mod 2^32``, and ``x`` is after
``y`` when ``(x - y) mod 2^32`` lies between 1 and 2^31 - 1.

Every packet is checked against the table once, at its first beat, with the sequence
number ``s`` from that beat. The following table gives the verdicts.

================================= ============ ==========================================
Condition                         Verdict      Action
================================= ============ ==========================================
channel not known                 gap          decoded
``s = E``                         in order     decoded
``s`` behind ``E`` by 1 to 65,536 duplicate    dropped whole, never decoded
any other ``s``                   gap          decoded
================================= ============ ==========================================

For every decoded packet ``E`` becomes ``s + 1`` and the channel becomes known. A gap
also sets awaiting, sets ``A`` to ``s - 1`` and counts a gap. A decoded packet that is a
gap, or that finds a restart pending, restarts the channel: the lane poisons all 8
entries of the channel and marks them restarted, ahead of the packet's first field, and
the restart pending flag is cleared. The packet and the ones after it therefore decode
offsets from the unknown state after packet ``s - 1``, and every field that uses a
previous value is flagged.

The feed is assumed to restart its sequence, if ever, by more than the duplicate window,
and the host sends no snapshot from before such a restart once it has happened. A
snapshot for ``S`` holds the dictionary as it stands after packet ``S``.

4.4 Decode errors
-----------------

The following conditions stop a packet:

* an item longer than 10 bytes,
* a template ID of 16 or more, or an invalid operator in a descriptor that is reached,
* a packet that ends inside a message,
* a start-of-packet beat for a lane whose previous packet has had no last beat, which
  is an error of the previous packet even at a message boundary. A duplicate's start
  beat also ends that packet, but it never reaches the lane, so the error is then found
  at the lane's next start beat of a decoded packet or at the records of an accepted
  snapshot.

The rest of the packet is discarded, and fields already sent stay sent (the message then
has no last field). A message that an error stops sends its fields up to, not including,
the first one whose item is missing or too long or whose descriptor is invalid. At the
point of the error the lane poisons all 8 entries of the channel, without marking them
restarted, counts the error, and reports the channel to the sequence table. The report
takes a slot of its own, in which awaiting is set, ``A`` becomes ``E - 1`` and a restart
becomes pending. The channel's entries are restarted at the next packet or snapshot of
the channel that takes a slot after the report, so a snapshot for ``A`` restores the
channel whenever it arrives. Packets between the error and that point decode flagged.

4.5 Snapshots
-------------

A snapshot restores a channel's entries. It is one re-seed packet: a header beat with the
snapshot sequence number ``S``, followed by up to 8 record beats of one slot each. A
snapshot is accepted or rejected by the following rules, taken in order:

1. The channel is awaiting and ``S = A``: accepted in additive mode. Awaiting is cleared.
2. The channel is not known: accepted in absolute mode. The channel becomes known and
   ``E`` becomes ``S + 1``.
3. The channel is awaiting and ``S`` is not behind ``E - 1``, that is
   ``(S - (E - 1)) mod 2^32`` lies between 0 and 2^31 - 1: accepted in absolute mode.
   Awaiting is cleared and ``E`` becomes ``S + 1``.
4. Otherwise the snapshot is rejected, dropped and counted.

``E`` therefore never moves back. An accepted snapshot with records enters its lane's
stream exactly at its place in the sequence table's order. Packets of the channel that
were checked before the header decode before the records are applied, and packets
checked after it decode after them. An absolute snapshot, and an additive one that finds
a restart pending, first restarts the channel's 8 entries as at a gap. The lane then
applies the records one a cycle, in order with decoding, as writes to the entries:

* absolute mode, or entry restarted: the entry takes the record's value and null flag,
  and its poison and restarted flags are cleared;
* entry poisoned and not restarted (additive mode): the record's value is added to the
  entry, or the entry becomes NULL for a NULL record, and poison is cleared;
* entry not poisoned (additive mode): the entry is unchanged.

An entry without a record keeps its state, which after a restart is poisoned. Additive
mode lets a snapshot for the sequence number just before a gap restore the channel while
later packets keep arriving, since the entries then hold offsets from that snapshot's
values. The offsets are right for copy, increment and delta, provided the feed sends no
delta on a NULL previous value.

A snapshot without records sends nothing to the lane. The restart it calls for is made
when the channel's next packet or snapshot reaches the lane, before which nothing of the
channel executes, and CHANNEL_STATE does not show it as pending.

An additive snapshot whose records reach the lane after a decode error of the channel
and before the channel's next restart is dropped there, and stays counted as accepted.
The error's own report makes the channel await a snapshot again.

A record with a slot that an earlier record of the same snapshot used is applied again.
A snapshot with more than 8 records takes a slot, changes nothing and is counted as
rejected. A header beat that arrives while a snapshot is partly received discards the
partial snapshot, which is not counted. A NULL record carries the value 0.

5 Streams
=========

5.1 Ingress
-----------

Every beat carries its channel in ``ing_tuser[38:32]``. The first beat of a packet has
``ing_tuser[39]`` set and carries the sequence number. Beats of packets for different
lanes may be interleaved, but the beats of one lane's packets must come in order, one
packet after the other. A packet holds at least one beat, and only its last beat may
have fewer than 16 bytes. A last beat with ``ing_tkeep`` all zero carries no bytes.

Each lane has an input FIFO of 8 beats. ``ing_lane_ready[l]`` is high while lane ``l``
can take beats at full rate. A source that offers a beat for lane ``l`` only in cycles
in which it sees ``ing_lane_ready[l]`` high is never stalled by a full lane. A beat for
a full lane holds ``ing_tready`` low until the lane has room.

A beat without the start-of-packet bit for a lane that is not inside a packet is
discarded. This happens after a core reset, when the source may be in mid-packet. A
packet without bytes is still checked, and still restarts its channel when it is a
gap.

The sequence table takes one packet check every 3 cycles, so a new packet can start
every third cycle at most.

5.2 Egress
----------

Field slot ``k`` of a beat carries a field from lane ``k``. At ``LANES = 3`` slot 3 is
never valid. A beat is sent when at least one slot is valid, and the lanes do not wait
for each other. The following table gives the per-field user bits.

======== ======== ===================================================================
Bits     Name     Meaning
======== ======== ===================================================================
18       valid    the slot holds a field
17       poison   the value rests on a poisoned entry
16       null     the value is NULL (the data is 0)
15:9     channel
8:5      template template ID of the message
4:2      field    field index within the template
1        first    first field of the message
0        last     last field of the message
======== ======== ===================================================================

Each lane has 4 entries of buffering at the egress. While ``egr_tready`` is low, the
lanes stop when those are full, and no field is lost or reordered. A beat that is
offered stays unchanged until it is taken, and fields that arrive meanwhile go into
later beats. The data and user bits of a slot whose valid bit is 0 are undefined,
except that slot 3 is all zero at ``LANES = 3``.

5.3 Re-seed
-----------

A snapshot is a header beat (``rsd_tuser[0]`` set) and up to 8 record beats, with
``rsd_tlast`` on its final beat. A record beat gives the slot in ``rsd_tuser[4:2]``,
the null flag in ``rsd_tuser[1]`` and the value in ``rsd_tdata``. The block holds one
snapshot at a time. ``rsd_tready`` stays low from the end of a snapshot until it has
been rejected, or accepted and its records applied. The records wait, and
``rsd_tready`` stays low, while the snapshot's lane is inside a packet that has not
ended. A beat other than a header is
discarded when no snapshot has started, as after a core reset.

5.4 Throughput and latency
--------------------------

A lane decodes one field a cycle for messages of three or more fields. A message of one
or two fields takes at most 3 cycles. Full rate needs the ingress to supply each lane's bytes in
time. That holds for packets of any length when the source interleaves beats by
``ing_lane_ready`` and the lanes share the traffic evenly. A source that sends whole
packets one after the other keeps every lane busy for packets of up to 64 bytes. Longer
packets are then accepted at a lower rate, because a packet for a full lane blocks the
ingress until the lane drains.

The latency is the number of ``core_clk`` edges from the edge at which the first beat
of a packet is accepted at ingress to the first edge at which the packet's first field
is offered at egress. It is at most 13 cycles when the block is otherwise idle and
``egr_tready`` is high.

6 Registers
===========

APB addresses are byte addresses of 32-bit registers, and ``apb_paddr[1:0]`` is ignored.
An access to an unmapped address, a write to a read-only register, and any access while
the core is in reset end with ``apb_pslverr`` set. ``apb_prdata`` is 0 for writes and
for accesses that end in an error. The following table gives the register map.

================= ============== ==== ==================================================
Address           Name           Type Description
================= ============== ==== ==================================================
0x0000            ID             RO   0xFD00_0000 + LANES
0x0010            GAP_COUNT      RO   gaps detected
0x0014            DUP_COUNT      RO   duplicate packets dropped
0x0018            SNAP_ACCEPTED  RO   snapshots accepted
0x001C            SNAP_REJECTED  RO   snapshots rejected
0x0020            ERROR_COUNT    RO   decode errors
0x0024            FIELD_COUNT    RO   fields sent at egress
0x0028            POISON_COUNT   RO   poisoned fields sent at egress
0x1000 + 8e       TEMPLATE_LO    RW   template entry e, bits [31:0]
0x1004 + 8e       TEMPLATE_HI    RW   template entry e, bits [63:32]
0x2000 + 16c      EXPECTED       RW   channel c, expected sequence ``E``
0x2004 + 16c      AWAITED        RW   channel c, awaited sequence ``A``
0x2008 + 16c      CHANNEL_STATE  RO   channel c, [0] known, [1] awaiting,
                                      [2] restart pending, [31:3] 0
================= ============== ==== ==================================================

POISON_COUNT exists from release 1.1, and in release 1.0 its address is unmapped. At
each egress beat that is taken, it adds the number of the beat's slots whose valid and
poison bits are both set (section 5.2).

The counters are 32 bits wide, wrap, and are cleared by a core reset. A write to
TEMPLATE_LO is held in a register. A write to TEMPLATE_HI writes the held low word and
the new high word to entry ``e`` of every lane's store. The one holding register
serves every entry, and no reset clears it. A read of either word returns
that word of lane 0's entry. A write to EXPECTED sets ``E`` and makes the channel known.
A write to AWAITED sets ``A`` and sets awaiting. These two writes serve bring-up and
test, and neither poisons nor restarts the channel's entries.

An access to an idle core takes 5 ``apb_clk`` cycles (setup and 4 access cycles),
because its request and its acknowledge are synchronized across the clocks, and the
next access can start about 2 cycles later. The words of the sequence table are not
cleared by any reset, so EXPECTED and AWAITED read undefined values for a channel that
has never been written.

7 Shared Resources
==================

Requests can meet on one address or resource in the following places. The sequence
table starts one request every 3 cycles and takes those waiting in the order error
reports (lowest lane first), snapshot headers, APB accesses and packet checks. The
table gives the outcome of each meeting, or states that the order is free.

=============================================== ========================================
Meeting                                         Outcome
=============================================== ========================================
packet checks, snapshot headers, error reports  one sequence-table slot each, never
and APB accesses on one channel                 overlapping, in the order given above;
                                                each sees the result of every earlier
                                                slot
snapshot header and packets of its channel      the records apply at the header's place
                                                in slot order (section 4.5)
snapshot records and decodes of one entry       applied in lane order; each operation
                                                sees every earlier write
a gap's poison and a snapshot's records         in slot order: records of a snapshot
                                                accepted before the gap are applied
                                                before the poison
APB template write and lane template reads      the write reaches every lane in one
                                                cycle and the lanes' reads wait that
                                                cycle; a message being decoded can mix
                                                old and new descriptors, so templates
                                                in use must not be changed
APB counter read and a counted event            the read returns the count before or
                                                after the event; the order is free
=============================================== ========================================

8 Resets
========

Each reset is synchronized on assertion and on release by two flip-flops in its own
clock domain. Each must be held low for at least 4 cycles of ``apb_clk`` with both
clocks running. In test mode (``scan_mode`` high) the synchronizers are bypassed.

A core reset alone has the following effects, from the second ``core_clk`` edge after
``core_rst_n`` falls until the second edge after it rises:

* ``ing_tready``, ``ing_lane_ready``, ``rsd_tready`` and ``egr_tvalid`` are low, and
  every packet, field and snapshot in flight is discarded;
* every dictionary entry becomes poisoned and restarted, the sequence table's flags are
  cleared, and the counters are cleared;
* the template stores keep their contents;
* an APB access ends at once with ``apb_pslverr`` from at most 3 ``apb_clk`` cycles after
  the reset asserts until at most 3 cycles after it is released. An access in flight
  when the reset asserts ends with ``apb_pslverr``, unless the core has already carried
  it out, in which case it can end normally within 3 ``apb_clk`` cycles of the
  assertion. A write that ends with ``apb_pslverr`` may already have taken effect.

After a core reset, ingress discards beats until a start-of-packet beat for each lane,
and re-seed discards beats until a header.

An APB reset alone resets the bridge, and ``apb_pready`` is low while it lasts. An
access in flight is abandoned on the APB side, and a write so cut may or may not take
effect. The core finishes it without acknowledging it and only then takes a new
request, so the first access after the reset is carried out correctly.

9 Four-Lane Derivative
======================

9.1 Ports and registers
-----------------------

Release 1.3 (``fast_decoder_4lane``) is release 1.1, with its POISON_COUNT register,
built with four decode lanes, since its RTL sets the top's ``LANES`` default to 4.
Channel ``c`` belongs to lane ``c mod 4``, so every lane serves 32 channels, and the 256
dictionary entries of those channels fill the lane's two dictionary banks. Every other
port, register, format and rule of sections 1 to 8 holds as it does for release 1.1.
The following table gives what differs.

=================== ========================== ==========================================
Item                Release 1.1                Release 1.3
=================== ========================== ==========================================
ing_lane_ready      3 bits                     4 bits, bit ``l`` for lane ``l``
ID register         0xFD00_0003                0xFD00_0004
egr_tdata[255:192]  slot 3, all zero           slot 3, a field from lane 3
egr_tuser[75:57]    slot 3, all zero           slot 3, user bits of that field
channels a lane     43, 43 and 42              32
dictionary banks    3 a lane                   2 a lane
=================== ========================== ==========================================

Slot 3 is valid whenever it holds a field, as the other slots are, and each egress beat
can carry up to four fields. Its user bits follow the layout of section 5.2 from bit 57
upward, as the following table gives.

======== ======== ===================================================================
Bits     Name     Meaning
======== ======== ===================================================================
75       valid    the slot holds a field
74       poison   the value rests on a poisoned entry
73       null     the value is NULL (the data is 0)
72:66    channel
65:62    template template ID of the message
61:59    field    field index within the template
58       first    first field of the message
57       last     last field of the message
======== ======== ===================================================================

9.2 Ingress limit
-----------------

At four lanes the ingress bus, not the lanes, can set the rate. The bus passes one
beat of up to 16 bytes a cycle, and the last beat of a packet is partly empty. The
distributor also holds every start-of-packet beat for one cycle while it waits for the
packet's sequence check, so a packet of ``n`` beats takes the ingress for ``n + 1``
cycles. A phase that brings a lane ``F`` fields in ``B`` beats of ``P`` packets
therefore feeds that lane at most ``F / (B + P)`` fields a cycle on average, and
``F / B`` if the start beat did not wait.

The following table gives, in fields per lane per cycle, the rates that the testbench
measured at three and four lanes, the feed rates of the same phases at four lanes
(``make 4lane-ingress-bound``) and the derivative's bar for each (runs/r35). The
testbench measures in a window that opens once every lane has started, with beats
already waiting in the lane FIFOs, so a measured rate can lie slightly above the
phase's average feed rate.

==================================== ======== ======== ======== ======== ===== ==============
Condition                            3 lanes  4 lanes  Feed     Feed     Bar   Run
                                     measured measured (held)   (unheld)
==================================== ======== ======== ======== ======== ===== ==============
peak workload                        0.9954   0.9966   3.2000   4.0000   0.980 peak_workload
interleaved 1,400-byte packets       1.0      0.9397   0.9213   0.9318   0.903 long_packets
55-byte packets of 3-field messages  1.0      0.7500   0.7500   0.9375   0.735 short_messages
==================================== ======== ======== ======== ======== ===== ==============

The 1,400-byte packets are interleaved by ``ing_lane_ready`` and carry 4.27 bytes a
field. The 55-byte packets hold five 3-field messages whose items take 1 to 7 bytes.
Four lanes at 0.98 take 3.92 fields a beat. The 1,400-byte packets carry 3.73 fields a
beat and the 55-byte packets 3.75, so neither can be fed at 0.98 through the 128-bit
ingress, whether or not the start beat waits. Three lanes need 2.94 fields a beat and
reach 1.0 on both. The peak workload, whose rate the requirements fix at 0.98 or more,
is not limited.

The derivative's bench therefore holds each measured phase to 0.98 times the lesser of
the lane's bound for its message shape and ``F / (B + P)``, counted from the packets
that its vectors write (specification, section 14.2). A block with a 128-bit ingress
and four lanes takes 55-byte packets of 3-field messages at 0.75 fields per lane per
cycle, and would take them at 0.9375 if the start beat did not wait.
