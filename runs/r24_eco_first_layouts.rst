.. =============================================================================
.. r24_eco_first_layouts.rst : first POISON_COUNT ECO layouts and their fixes
.. =============================================================================

=====================================================================
r24 First layouts of the POISON_COUNT ECO
=====================================================================

1 Start
=======

``make final`` rebuilt release 1.0 from the frozen RTL and scripts in 5 min 34 s on 8
threads. Its final DEF has sha256 b9007d02bcef..., the DEF of the release run
(runs/r22), so the ECO starts from the signed-off database.

Synthesis of the patched RTL took 17 s. The following table compares it with the
release's synthesis (results.rpt of each).

==================== ============ ============ ============
Figure               Release 1.0  Patch, first Patch, final
==================== ============ ============ ============
cells (with macros)  54,091       54,176       54,129
registers            14,438       14,473       14,476
area (um2)           12,017.2     12,065.2     12,027.7
==================== ============ ============ ============

The changed registers were found in two equivalence rounds. The 32 bits of
``apb_read_data`` read the new counter and were taken first. The first proof then
showed one more difference::

    points that differ, with registers paired by name or behaviour (1): u_control.apb_error$_DFFE_PP_:data

With ``apb_error`` added, the second round passed. The first patch copied 35 registers
and 405 gates, and the ECO stage removed 227 gates of the old cones.

2 Failures and fixes
====================

The first layout routed with no marker in 50 s, but the release flow's func repair
(flow/eco.tcl) found two faults before it started::

    slow   setup WNS  -1020.6 ps  TNS   -29474.6 ps  hold WNS    -15.7 ps
    Startpoint: u_egress.event_poison_count[2]$_SDFF_PP0_
    Endpoint:   u_control.poison_count[31]$_DFF_P_          -1020.6 slack (VIOLATED)
    Startpoint: u_control.poison_count[21]$_DFF_P_
    Endpoint:   scan_out[6] (output port)                   -274.0  slack (VIOLATED)

The event register at the egress packer drove the counter's adder across the strip:
an INVx1 took 438 ps on the long wire, and the adder's 22 levels followed in the same
cycle. After repair the path still missed by 148.1 ps, because repair stopped where
further steps cost more area than they gained (RSZ-9933). The plan allows a second
event register at the west end where the ECO's timing needs it, so eco/rtl.patch now
registers the event again beside the counter (``poison_event``, 3 flops).

The second fault came from the scan stitch. It put the new west-end registers right
after each chain's last flop, at the east end of its slice, and drove the old hop back
to the west edge from the new last flop. That hop then crossed the strip twice. The
stitch now traces each chain's last hop and puts a new register before the cell of
that hop nearest to it.

The copied gates kept the sizes that synthesis chose for short wires, and the release
flow's repair ended at +0.2 ps on a path from ``u_control.address[2]`` through 18
copied gates to ``apb_read_data[14]``. The ECO stage now repairs design rules and
setup on placement estimates with a 50 ps margin before it routes, with every release
cell held. In that layout one release gate had moved::

    fail placement: 228 changes: _060052_ (removed), _060053_ (removed),
    _060097_ (was 36.558 36.99 MX, is 36.612 36.99 MX), ...

The repair legalizes what it adds, and ``_060097_`` was held but not locked. The
release cells are now locked during that repair as well.

That layout passed the frozen check, but the gate-level peak workload failed in the
sign-off run's power check::

    the workload test=peak_workload fails on the final netlist: BENCH FAIL, after:
    [1302] mismatch: lane 0 field 0: expected value 000000007734d7c2, ...
    seen value 000000007734c7c2

The stitch had put one register of chain 2 before ``rebuffer4104``, a buffer on the
last hop that also drove functional loads of lane 0, which then read the new
register's scan output. A cell of the hop now takes new registers only while every
net from it to the port drives nothing but the scan path, and chain 2's register went
before ``rebuffer1668``. The equivalence of the ECO's final netlist with the patched
RTL (``make eco-equiv-final``), which would have shown the fault in half a minute, now
runs before any sign-off run of an ECO layout.

The sign-off run of the corrected layout passed every check, with setup at +57.3 ps
and hold at +9.7 ps, but its clock skew was 71.7 ps against the release's 27.6 ps.
Four of the new registers' leaves also drove clock gates (``clknet_leaf_6`` drives
``u_ingress.u_skid_gate``), and such a leaf is clocked earlier than the leaves of plain
flops, to make up for the gated branch below it. A leaf now qualifies only when it
clocks flops alone: 154 of the 325 ungated leaves do. The flow's report of the
final layout then gave the core_clk registers 305.6 to 332.8 ps at SS (27.2 ps), against
304.0 to 330.5 ps (26.5 ps) for release 1.0.

3 Results
=========

The following table gives each layout's figures. Setup and hold are the flow's own,
after the release flow's func and shift repair, at SS for setup and FF for hold.

================================ ========== ========== ========== ========== ========== ==========
Figure                           first      event      own        cells      hop        flop-only
                                            registered repair     locked     scan only  leaves
================================ ========== ========== ========== ========== ========== ==========
new registers and gates          35 + 405   38 + 407   38 + 407   38 + 407   38 + 407   38 + 407
setup at SS before repair        -1020.6 ps -397.5 ps  +38.1 ps   +48.5 ps   +48.1 ps   +49.8 ps
setup at SS                      -148.1 ps  +0.2 ps    +37.8 ps   +48.9 ps   +48.1 ps   +49.4 ps
hold at FF                       +9.7 ps    +8.1 ps    +9.4 ps    +9.5 ps    +9.5 ps    +9.5 ps
release cells moved              not        not        1          0          0          0
                                 counted    counted
router markers                   0          0          0          0          0          0
sign-off                         not run    not run    stopped    failed     passed     runs/r25
================================ ========== ========== ========== ========== ========== ==========

The run on the third layout was stopped after its frozen check had shown the moved
gate and the list of cells that the ECO changes. The last column is the layout that
``make signoff`` rebuilt and signed off (runs/r25).
