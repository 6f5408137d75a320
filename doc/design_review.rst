.. ===========================================================================
.. design_review.rst  --  review findings, fixes and their tests
.. ===========================================================================

===========================
FAST Decoder Design Review
===========================

1 Result
========

The architecture of ``fast_decoder`` was reviewed against the requirements before
design work, with nothing but the requirements and the architecture to go on. The
review worked concrete cases through it step by step and recomputed its budgets, and
it reports only faults shown by a failing case. Findings R1 to R12 came from the first
set of cases, and S1 to S6 from a second set worked on the fixed architecture. Every
fix is folded into the FAST Decoder Specification and the FAST Decoder Interface
Datasheet, whose sections are named below.

The ECO plan of release 1.1, which adds the POISON_COUNT register (interface 6) to
the routed release database, was reviewed the same way, by a reading of the
requirements, the architecture, the ECO plan and the released project. Findings E1 to
E5 came from that review, and the plan was fixed for each of them. One statement of
the plan was also corrected without a finding: FIELD_COUNT's event crosses the block
with one register, at the east end (+176 ps at SS in release 1.0), not with one
register at each end.

The plan of release 1.2, the 1.1 GHz grade of release 1.1 made as a timing ECO on
its routed database, was reviewed the same way, by a reading of the requirements,
the architecture, the grade's plan, its limits and the released project. Findings G1
to G4 came from that review, and the plan and the limits were fixed for each of
them. The review also recomputed four of the plan's figures and found them to hold:
the raised setup uncertainty times every func path as a 909 ps period does, the peak
of about 64.9 mW gives about 1.66% of drop at 1.25 times peak, release 1.1 leaves
31.9 um2 under 52.5% utilization, and an SLVT scan flop takes 3.4 to 4.6 ps off its
clock-to-output at FF against the worst hop's 9.7 ps of hold slack.

The plan of release 1.3, the four-lane derivative ``fast_decoder_4lane`` built from
release 1.1's RTL at ``LANES = 4``, was reviewed the same way, by a reading of the
requirements, the architecture, the plan with its limits, and the released project.
Findings D1 to D5 came from that review. The plan was fixed for each of them, and the
limits needed no change. The review also recomputed the plan's main figures and found
them to hold: 34 mW of SRAM power for the IR analysis and 4,053 um2 of macro area,
3.92 G fields/s at 0.98 fields per lane per cycle, about 85,000 placed cells, with
about 63,600 synthesized cells against the size check's bound of 150,000, lane zones
of about 98 um against the 63.2 um that the north-edge macros and their halos take, VSS
fed from one side over about 84 um at the east end with about 1.8% of drop at 1.25
times peak, and 22 spare groups of about 24 cells for the 40 um grid. Finding D6 did
not come from the review. The derivative's first bench run found it, with two
throughput runs below their minimum at four lanes, and the plan's section 8 then
derived each phase's bar from the ingress feed rate.

The following table gives each finding with its failing case, its severity, the fix,
and the test or run that covers it. Where the last column names a case rather than a
run, the case belongs to one of the testbench's runs (specification, section 11.1).

.. list-table::
   :header-rows: 1
   :widths: 5 15 30 7 25 18

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Snapshot applied on arrival, not at its place in the channel's stream
     - Channel 5 has a gap at packet 1000, and packets 1001 to 1003 (deltas on slot
       2) still wait in the lane when snapshot 1003 lands. Packet 1001 then decodes
       from the value after 1003, unflagged. A stale snapshot can overwrite newer
       values, and a late header can move the expected sequence back.
     - high
     - Headers take a gap-table slot and are accepted by fixed rules, so the expected
       sequence never moves back. An in-band marker applies the records at the
       header's place in the lane's stream (specification 4.3, interface 4.5).
     - message model; cases with the header before and after a racing packet, a
       stale snapshot and a repeated snapshot
   * - R2
     - Re-seed writes bypass the forwarding network
     - A record writes slot 3 beside a decode of slot 2, and the next field is a delta
       on slot 3. Its read returns the old value and the bypass, which compares only
       decode writes, misses the record, or the decode's write-back overwrites it.
     - high
     - Records pass through execute as writes, in order with decodes, and are
       forwarded like any write (specification 3.1).
     - pipeline model; case with a record followed at once by a delta and an
       increment on its entry
   * - R3
     - Gap-table read-modify-write overlapped by headers, APB and the reset sweep
     - A packet reads channel 5's row, a header writes the row in the next cycle, and
       the packet's write-back then restores the old row. An APB write is lost the same
       way with an OKAY response.
     - high
     - One sequencer runs every gap-table operation as a whole slot, and slots never
       overlap. The reset sweep is replaced by known and awaiting flags in flops, so
       no access waits after a reset (specification 4.1).
     - message model; cases with an APB write and a header on the row of a packet in
       flight, and an access in the first cycle after a core reset
   * - R4
     - Core reset in mid-packet takes a beat and misreads the next
     - ``core_rst_n`` falls while beat 3 of 5 is offered, and the ready flop still
       takes it. After the reset, beat 4 is read as a first beat with a garbage
       channel and decodes as valid, unflagged fields.
     - high
     - A start-of-packet bit on ``ing_tuser[39]``; ingress discards beats until a
       start of packet for each lane, re-seed until a header. Ready and valid outputs
       are gated by the reset (timing as in S6).
     - reset cases: each reset alone in mid-packet, an access in the first cycle after
       each reset ends
   * - R5
     - One packet holds the ingress for every lane
     - 1,400-byte packets for each lane in turn: a packet for a full lane holds the
       ingress while the other lanes run dry, about 0.28 fields per lane per cycle
       against 0.98.
     - high
     - An 8-beat input FIFO per lane, and the stated limit of 64 bytes for packets
       sent whole (specification 3.3). S2 adds beat interleaving.
     - ``test=peak_workload`` (64-byte packets); case with 1,400-byte packets sent
       whole, rate recorded
   * - R6
     - The message header costs a field slot
     - An 8-field message is 10 items. Taking two items a cycle, and only at a message
       start, gives 9 cycles a message (0.89 fields per cycle), and a one-field message
       needs three items at once.
     - high
     - The tokenizer fills a 4-entry item queue at two items a cycle, and the
       sequencer takes up to three items at a boundary and prefetches descriptors
       (specification 3.1). Full rate holds from three fields a message.
     - ``test=peak_workload`` (8-field messages); case measuring 1-, 2- and 3-field
       messages
   * - R7
     - The egress packer gives each lane one credit
     - With one slot a lane, each field waits for its credit to return across the
       strip and through two registers, so a lane sends one field in 3 to 4 cycles.
     - high
     - A 4-entry queue per lane at the packer, which covers the credit round trip.
     - ``test=peak_workload``; case with ``egr_tready`` held low and high in bursts,
       no field lost or reordered
   * - R8
     - VSS IR drop does not close at the strip's ends
     - The VSS bumps at x = 75 and 275 um each feed a 75 um end segment from one side.
       With half of M8 for VSS the far end drops 10.5 mV on M8 alone, with 3 to 8 mV
       of spreading at the bump still to come, against 16.8 mV for all levels.
     - high
     - M8 split unevenly (VSS takes three quarters in the end segments), budget by
       level of 12, 3 and 1.8 mV, grid in the first floorplan (specification 9).
     - early IR run on the first placed design; sign-off drop check; IR map at 1.25
       times peak
   * - R9
     - Cell count over 50,000 at ``LANES = 4``
     - 51,900 cells before scan and tree, plus 500 tree cells, 2,600 to 4,200 repair
       cells and 1,000 to 1,500 hold cells, gives 56,000 to 58,000 placed.
     - high
     - ``LANES`` is set at the first synthesis to the count nearest 50,000, and the
       outline is sized from the growth measured at the first full pass
       (specification 2.2, 6.1).
     - first synthesis count and placed count in runs/
   * - R10
     - A 64-bit template entry cannot hold a 64-bit default
     - A descriptor needs 10 control bits, which leaves 54 bits, so a default such as
       -2^63 cannot be stored.
     - medium
     - Defaults are 54 bits, sign- or zero-extended by type (interface 3.3).
     - cases at the 54-bit limits of signed and unsigned fields
   * - R11
     - A sequence restart looks like a duplicate
     - With expected at 1,000,001 and a feed that restarts at 1, a duplicate window of
       2^31 drops the channel's packets for a million packets, with no flag.
     - medium
     - A duplicate is 1 to 65,536 behind expected, and any other sequence is a gap
       (interface 4.3).
     - cases at 65,536 and 65,537 behind expected and across the 2^32 wrap
   * - R12
     - The peak workload cannot be supplied as first written
     - If the A and B lines carry the same packets, one line's payload gives at most
       0.60 fields per lane per cycle, so the run cannot show the full rate.
     - medium
     - The peak workload drives distinct channels on A and B, spread evenly over the
       lanes, in 64-byte packets back to back.
     - definition of ``test=peak_workload`` (specification 11.1)
   * - S1
     - A busy channel is never re-seeded
     - A channel with a packet every 13 cycles has a gap. The host's snapshot arrives
       hundreds of packets later, its sequence is behind the expected one, and it is
       rejected, as is every later one, so the channel stays poisoned under live
       traffic.
     - high
     - Additive re-seed: a gap at packet G stores A = G - 1 and restarts the
       channel's entries from zero, and a snapshot for A, whenever it arrives, adds
       its values to entries still poisoned and clears their poison (interface 4.3,
       4.5).
     - message model; case with a gap under live traffic and a late snapshot for A,
       values against the reference model
   * - S2
     - Long packets leave one lane working
     - With the limit of R5 alone, packets longer than 64 bytes sent whole keep one
       lane busy at a time, so a feed of long packets decodes at about one lane's rate.
     - high
     - Every ingress beat carries its channel, beats for different lanes may
       interleave, and ``ing_lane_ready`` shows which lanes have room (interface
       5.1).
     - case with 1,400-byte packets interleaved by ``ing_lane_ready`` at full rate
   * - S3
     - NULL values can be neither stored nor reported
     - A nullable field sent as NULL leaves egress as 0 with no mark. A later absent
       copy of that entry gives 0 where NULL is due, and a snapshot cannot restore a
       NULL entry.
     - high
     - A null bit per egress field (``egr_tuser`` from 72 to 76 bits), per re-seed
       record (``rsd_tuser`` from 11 to 12 bits) and per dictionary entry (interface
       3.1, 4.2, 5.2, 5.3).
     - cases with a present NULL, an absent copy and increment of a null entry, a
       NULL delta and a NULL record
   * - S4
     - A channel poisoned by a decode error rejects every snapshot
     - A decode error poisons channel 7 while it is in order and not awaiting a
       snapshot. Every snapshot header is then rejected, and the channel stays
       poisoned until its next gap.
     - high
     - Lanes report decode errors to the gap tracker. The report's slot sets awaiting
       with A = E - 1 and leaves a restart pending, which the channel's next packet or
       snapshot carries to the lane (interface 4.4). The first form of this fix (A = s,
       restart at the error) failed in the message model, see M1 and M2.
     - message model; errors run: decode error followed by a snapshot for the awaited
       sequence
   * - S5
     - After an APB reset an old access can complete the new one
     - ``apb_rst_n`` asserts while a request is high and not yet acknowledged. The
       core, still busy, sees the next access's request and acknowledges it with the
       old access's outcome, so a read returns wrong data or a write lands wrongly.
     - medium
     - The core captures address, data and direction when it takes a request. If the
       request falls before the acknowledge, it finishes the access without
       acknowledging and only then takes a new request (interface 8).
     - reset case with an APB reset during an access, then an access in the first
       cycle after the reset ends
   * - S6
     - Asynchronous reset assertion reaches running neighbours and logic untimed
     - ``core_rst_n`` falls just before a ``core_clk`` edge. ``ing_tready``, gated by
       the raw reset, falls inside the UDP offload's setup window, so a beat can count
       as sent but not taken, and flops change on paths that no check times.
     - high
     - Assertion and release are both synchronized by two flops in each domain
       (bypassed in test mode), and the ready and valid gates use the synchronized
       reset, so every change happens on one timed clock edge (interface 8).
     - reset cases; four-state reset simulation; sign-off crossing and timing checks
   * - E1
     - Clock leaf of the new flops taken by distance alone
     - The release tree's nearest-leaf rule takes any leaf buffer. Near the control
       registers the nearest leaf is an ``apb_clk`` leaf (2.0 um, against 5.8 um to a
       ``core_clk`` leaf), and near the egress packer's event register it sits behind
       lane 1's result clock gate. The counter would add at 100 MHz, or the event
       would be sampled only when lane 1 writes.
     - high
     - New flops join only ungated ``core_clk`` leaf nets, chosen by a query of the
       tree and spread over several leaves, and the clock skew is checked again. The
       ECO's first layouts showed that a leaf must also clock flops alone, since a
       leaf that drives clock gates is clocked early (runs/r24).
     - sign-off checks frozen (``clock_tree`` item and its except list), crossings
       and equivalence of the ``fast_decoder_eco`` configuration; clock skew check on
       the ECO layout (runs/r25_eco_signoff)
   * - E2
     - Bench run count already at its maximum
     - The bench already has twelve runs, the sign-off maximum, so a thirteenth run
       fails the design check. The counter's wrap needs 1.4 billion beats, or a force
       inside the design, which the bench may not do.
     - medium
     - The cases go into existing runs through the eco/ patch of the vector
       generator. The wrap is shown by a unit-level test of the control registers,
       outside sign-off, that presets the counter and says so, and for the netlist it
       rests on equivalence.
     - sign-off bench, gate-level simulation and mutants of the ECO configuration;
       unit-level wrap test (``make test-poison-count-wrap``)
   * - E3
     - Unmapped-address probe at 0x0028 meets the new counter
     - Release 1.0's latency vectors read 0x0028 and expect an error. On the patched
       RTL that read returns the counter without an error, so ``test=latency`` fails
       on the RTL and the netlists, and every mutant run fails with it.
     - high
     - The patch moves the probe to 0x002C and adds POISON_COUNT to the counter
       reads. The ECO's vectors are generated under build/ from the patched
       generator.
     - ``test=latency`` of the ECO configuration
   * - E4
     - Four-state reset check blind to the ECO
     - The reset check simulates the release RTL of the root design file and reads
       only ID, so a counter that lost its reset still passes.
     - medium
     - The check takes the ECO's design file or netlist, and its bench reads
       POISON_COUNT after the reset and requires a known 0.
     - reset check of the ECO (``make eco-check-reset-x``), seen to fail once on a
       counter without reset (``make eco-test-check-reset-x``)
   * - E5
     - Scan balance and the chain log taken from the release
     - The scan shift check reads the chain lengths from the release stitch log
       (14,434 flops) and fails on the ECO netlist (about 14,470). Chains are
       west-to-east slices, so the 32 counter flops stitched where they lie at the
       west end would make chain 0 hold 1,837 flops against 1,804.
     - medium
     - The ECO's stitch step prints every chain's length and spreads the new flops
       over the chains, and the check reads the ECO's log.
     - scan shift check on the ECO layout; chain lengths in runs/r25_eco_signoff
   * - G1
     - Egress outputs read through the Liberty model
     - A top reads an egress output through the block's Liberty model at the
       reference pin's early arrival with no common-path credit. At 1.0 GHz that
       view read 71.8 ps of setup slack at SS, sign-off about 103 ps and the layout
       tool about 84 ps. With the 450 ps budget kept absolute, each loses 91 ps at
       909 ps, so the model reads about -19 ps where sign-off passes at about
       +12 ps. The hand-off check compared model and flat timing within 3 ps only,
       never the sign.
     - high
     - The ECO's repair constraints take the egress output delays 12 ps tighter
       than the sign-off SDC, and the grade's hand-off check also fails on a
       negative port slack of the models at SS and FF. That check then found the
       same loss of credit at ``rsd_tready`` (-2.0 ps through the SS model), so the
       repair takes every core_clk port 12 ps tighter.
     - the grade's hand-off check, seen to fail on a model whose egress arc is
       200 ps late (``make test-check-handoff-negative``); runs/r28_grade_eco,
       r29_grade_signoff
   * - G2
     - Upsizing against the frozen placement
     - Every larger drive of a kit cell is at least one 0.054 um site wider
       (NAND2x1 0.324 um, NAND2x2 0.540 um). A lane gate upsized beside a locked
       neighbour is moved by legalization, and the frozen check fails on a one-site
       move, as runs/r24 showed.
     - high
     - Every release cell stays in its place. A resized cell keeps its origin and
       grows only into sites that are free once the fill is removed; otherwise its
       threshold is swapped or a buffer is added.
     - sign-off frozen (placement) and the cells_moved goal of 0;
       runs/r28_grade_eco, r29_grade_signoff
   * - G3
     - Bench period of the grade
     - Sign-off adds ``+period_ns`` from the design file's first clock and
       requires some run to apply each clock's period within 1%. With core_clk left
       at 1.0 ns in the design file no run applies 0.909 ns, and with an extra
       plusarg of the grade's period every run and the power workload are renamed.
     - medium
     - The grade's design file gives core_clk a period and target of 0.909 ns and
       keeps release 1.1's runs and plusargs unchanged.
     - sign-off bench and power of fast_decoder_1g1; runs/r29_grade_signoff
   * - G4
     - SRAM power rounded the relaxing way
     - 3.3 and 2.2 mW are the 1.0 GHz figures scaled to 0.90909 ns. At the locked
       0.909 ns the same energy per access gives 3.3003 and 2.2002 mW.
     - low
     - The limits give 3.301 and 2.201 mW.
     - sign-off power and ir of fast_decoder_1g1; runs/r29_grade_signoff
   * - D1
     - Derivative's bench left on the three-lane vectors
     - Release 1.1's bench patch reads the vectors under build/eco/src/tb/vectors/.
       With a derivative patch that changed only the lane count, the bench would keep
       those vectors. The peak workload's ID read would expect 0xFD000003 and see
       0xFD000004, channel 64's fields would be expected on lane 1 (64 mod 3) and
       leave on lane 0, and a clean checkout without release 1.1's vectors would fail
       every run on missing files.
     - high
     - The derivative's bench patch also points the bench at the derivative's
       vectors (build/4lane/src/tb/vectors/), which its patched generator writes.
     - sign-off bench of fast_decoder_4lane from a clean build folder (``make
       4lane-signoff-bench``)
   * - D2
     - Channel sets picked for three lanes
     - At four lanes the peak workload's channels 0, 64, 2, 66, 1 and 65 map to lanes
       0, 0, 2, 2, 1 and 1. Lane 3 receives no field, the wait for 16 fields on every
       lane runs into the watchdog, and the rate could not pass 0.75 fields per lane
       per cycle in any case. ``long_packets`` (channels 6, 7 and 8) leaves lane 1
       idle, ``short_messages`` (channels 0 to 5) gives lanes 2 and 3 half the load of
       lanes 0 and 1, and the IR power would be taken from three busy lanes.
     - high
     - The vector generator derives every channel set from the lane count, and each
       run loads every lane as it does at three lanes. All four lanes decode in every
       cycle of the peak window.
     - sign-off bench and power of fast_decoder_4lane, the bench's per-lane field
       counts and the peak-window check (``make 4lane-signoff-bench``)
   * - D3
     - A second bump row shorts the rails
     - An outline at 52% utilization is 75.6 to 77 um high. The grid script took every
       bump whose centre lies inside the die and added the row at y = 75 um, whose VSS
       bumps stand at x = 25, 125, ..., 425 um above the first row's VDD bumps. Each
       bump lands on five M9 straps across the core height, so VDD and VSS straps
       overlap at nine columns. Routing, DRC and LVS see a short, and supply pins reach
       y = 82 um, outside the die.
     - high
     - A bump feeds the block only where its whole 16 um pad lies over the die, and
       the grid script (flow/pdn.tcl) gains that rule. At 421.20 x 70.20 um it selects
       the same eight bumps as before.
     - final DEF hashes of releases 1.0 to 1.2 after the change
       (runs/r31_4lane_outline), and sign-off grid, routing, drc, lvs and ir of
       fast_decoder_4lane
   * - D4
     - Spare scan flops in the chains
     - The scan stitch takes every SDFH flop on core_clk. The 44 spare scan flops
       along the strip would fall into every chain, and with scan enable tied low they
       load 0 in shift, which fails the scan shift check. Left out of the stitch, they
       would be reported by the floorplan check as 44 scan flops on no chain.
     - medium
     - Spare flops are plain DFFHQNx1, and the stitch leaves them out by name, as it
       does the reset synchronizers.
     - scan shift check and the floorplan check's chain counts on fast_decoder_4lane
   * - D5
     - Protected spare flops stop the clock tree
     - Spare cells are dont_touch, which keeps them from repair, resizing and
       removal. The spare flops are also clock sinks, and the tree builder stops on
       a dont_touch flop when it reconnects the sink's clock pin.
     - medium
     - Spare gates and tie cells are dont_touch from their placement on, and the
       spare flops only once the tree is built. Every spare must reach the final
       netlist.
     - the derivative's clock tree stage (flow/spares_clock.tcl) and the spare
       check's count of spares in the final netlist (``make 4lane-check-spares``)
   * - D6
     - Ingress bandwidth at four lanes
     - Found by the derivative's first bench run, not by the review. At four lanes
       ``long_packets`` measures 0.9397 fields per lane per cycle on interleaved
       1,400-byte packets and ``short_messages`` 0.7500 on 55-byte packets of 3-field
       messages with items of 1 to 7 bytes, both against 0.98 and both 1.000 at three
       lanes. Four lanes at 0.98 take 3.92 fields a beat of the 128-bit ingress, and
       these packets carry 3.73 and 3.75. The distributor also holds each
       start-of-packet beat one cycle for its sequence grant, which brings the 55-byte
       packets down to 0.75. The peak workload, which the requirements hold to 0.98,
       measures 0.9966.
     - medium
     - The bars of release 1.1 misstate the requirement at four lanes: the
       requirements fix the lane's rate, which the peak workload measures, and no
       logic behind the specified 128-bit ingress can feed these two phases at 0.98.
       Each measured phase is now held to 0.98 times the lesser of the lane's bound
       for its message shape and the ingress feed rate F / (B + P) of interface
       section 9.2, with the start beat's hold counted, since release 1.3 keeps
       release 1.1's distributor. The derivative's generator computes every bar
       from the packets that it writes and prints it with its bound: 0.903 for the
       interleaved 1,400-byte phase and 0.735 for the 55-byte phase at four lanes,
       0.98 and the shape bounds elsewhere, and at three lanes release 1.1's
       vectors byte for byte. The short-packet rate, 0.75 fields per lane per cycle
       and 0.9375 without the hold, is a stated limit of the derivative
       (specification, section 14.7).
     - all twelve runs of fast_decoder_4lane on the RTL and both netlists (bench and
       gatesim), its coverage and mutant checks and its release run (runs/r35);
       ``make 4lane-check-three-lanes``; ``make 4lane-test-unheld-bar``, in which
       the bench fails the 55-byte phase at 0.7500 against a bar of 0.919 that
       leaves the hold out; ``make 4lane-ingress-bound``

2 Findings of the Protocol Models
=================================

The Murphi models of the message protocol and the lane pipeline were run on the
rules as first settled, before the gap tracker and dictionary RTL were final. They
found the following faults, each with a counterexample trace (``make
model-traces``) and a testbench case (tests/cases/murphi_counterexamples.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 7 28

   * - ID
     - Failing case
     - Fix
     - Severity
     - Covered by
   * - M1
     - A snapshot header for a gap's awaited sequence is accepted between a packet's
       check and that packet's decode-error report. The error restarts the entries,
       and the marker behind the packet then writes the state from before the packet
       as valid.
     - The error only poisons the channel, the report restarts it at the next slotted
       item, and an additive snapshot that meets an unrestarted error is dropped in
       the lane (interface 4.4, 4.5).
     - high
     - message model; snapshots and errors runs
   * - M2
     - A decode-error report compares sequence numbers after a feed restart, so the
       snapshot for the error's packet is added to entries restarted at a later gap.
     - As M1: the report sets A = E - 1 and needs no comparison.
     - medium
     - message model; errors run
   * - M3
     - An absolute snapshot without a record for a slot leaves that slot unpoisoned
       with a value from before lost packets.
     - An absolute snapshot restarts the channel's entries before its records, so a
       slot without a record stays poisoned (interface 4.5).
     - high
     - message model; snapshots run
   * - M4
     - An additive NULL record adds 0 to an entry that increments after the gap moved
       away from NULL, and clears its poison.
     - A NULL additive record makes the entry NULL (interface 4.5), on the stated
       assumption that the feed sends no delta on a NULL previous value.
     - medium
     - message model; snapshots run

A fifth trace, a feed restart inside the duplicate window, is the limit of R11 and is
stated as an assumption on the feed (interface 4.3).

