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

3 Results
=========

The following table gives the flow's own figures after the release flow's func and
shift repair, at SS for setup and FF for hold.

================================ ============= ============= ============= =============
Figure                           first         event         own repair    cells locked
                                               registered
================================ ============= ============= ============= =============
new registers and gates          35 + 405      38 + 407      38 + 407      38 + 407
setup at SS before repair        -1020.6 ps    -397.5 ps     +38.1 ps      +48.5 ps
setup at SS                      -148.1 ps     +0.2 ps       +37.8 ps      +48.9 ps
hold at FF                       +9.7 ps       +8.1 ps       +9.4 ps       +9.5 ps
release cells moved              not counted   not counted   1             0
router markers                   0             0             0             0
================================ ============= ============= ============= =============

The last column is the layout of runs/r25. Sign-off was not run on the first three
layouts except for one whole run on the third, stopped after its frozen check had
shown the moved gate and the list of cells that the ECO changes.
