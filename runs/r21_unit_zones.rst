.. =============================================================================
.. r21_unit_zones.rst : each unit's cells in its zone, and the shift ECO
.. =============================================================================

=====================================================================
r21 Unit zones in placement (tried, not kept) and the shift ECO
=====================================================================

1 Cause
=======

The floorplan picture by unit (scripts/floorplan_picture.py) of the r15 layout showed
that only the SRAMs kept to the zones of the specification's section 6.2. The placer
had spread the lanes along the whole strip. Lane 0's dictionary unit lay at x = 300 to
375 um, 200 um east of its banks, and lane 2's cells reached into lane 1's zone. The
egress packer and the re-seed stage kept almost nothing in the east zone. The data
flow from west to east could not be seen, and long wires ran between the lanes.

2 Change
========

``flow/zones.tcl`` makes one placement region for each zone (west, the three lanes,
east) before the first global placement. A cell that keeps its unit's name joins its
unit's zone by name. A cell that synthesis named by number joins the zone that most
of the cells on its nets of up to 16 pins belong to, pass by pass; 220 cells with no
such net join the middle lane. The placer closes every region that holds cells to all
other cells (GPL-9040), and timing-driven placement adds buffers that belong to no
region, which then found no free row (GPL-0303). The first placement therefore runs
without timing, the regions are released after the scan chains are stitched, and the
timing-driven placement starts from the zoned places.

The first zoned layout met setup by only +8.9 ps. The worst path ran from lane 1's
item queue head to its template store's address, through an HB1xp67 of 80.9 ps that
the shift ECO had put there::

      1.7  316.6 ^ gen_lane[1].u_lane.u_item_queue.head[0]$_DFF_P_/CLK
    ...    14 cells
     80.9 1203.8 ^ hold18630/Y (HB1xp67_ASAP7_75t_L)
      0.9 1204.7 ^ gen_lane[1].u_lane.u_template_store.u_macro/addr_in[6]
            8.9   slack (MET)

The shift ECO times shift mode only, where the 10 ns clock gives every path setup
slack, so its hold repair padded a path that func mode needs fast. The func ECO now
writes the nets of every func path under 100 ps of setup slack at SS
(``eco_protect_slack``, 1,976 nets), and the shift ECO marks them do-not-touch while it
repairs hold. Setup then stayed at the func ECO's +35.9 ps, and shift hold was met at
+9.7 ps at FF.

3 Results
=========

The following table gives the share of each unit's named cells (flops and the cells
that keep a name) that lie in its zone on the final DEF, before and after.

=============================== ======== ============== ===============
Unit                            Cells    r15            zoned
=============================== ======== ============== ===============
ingress, gap tracker,           1,392    47.1%          97.4%
distributor
APB bridge, control, resets     407      86.0%          72.5%
lane 0                          3,854    69.9%          99.8%
lane 1                          3,787    61.7%          100.0%
lane 2                          3,762    45.3%          82.8%
egress packer                   1,264    4.0%           42.3%
re-seed stage                   753      0.0%           70.9%
=============================== ======== ============== ===============

The timing-driven placement after the release moves some cells out again, most of
them from the east zone, which is the fullest (1,002 um2 of cells in 1,700 um2 with
the east pins). The following table compares the layouts from the flow's own reports
at SS and FF (the sign-off figures of the zoned layout are in section 4).

=================================== ================ ================ ================
Figure                              r15              zoned, first     zoned, final
=================================== ================ ================ ================
placed cells (no taps or fill)      73,532           70,204           70,203
worst setup at SS                   +62.4 ps         +8.9 ps          +35.9 ps
worst hold at FF                    +9.6 ps          +9.7 ps          +9.7 ps
global route overflow               0                0                0
router markers after the ECO        0                0                0
=================================== ================ ================ ================

The zoned layout needs 3,329 fewer cells and a clock tree of 261 buffers instead of 423
(runs/r20). Its worst setup path is a bank read of lane 0 into ``result_value``
(+35.9 ps), through the forwarding mux and the 64-bit add of the dictionary unit's
execute stage.

4 Sign-off of the zoned layout
==============================

``make signoff`` ran on a fresh clone of commit 8af6c72, the zoned flow, with an
empty ``build/`` (68.5 minutes, beside a release run of the same commit). It rebuilt
the layout above byte for byte (DEF sha256 797126229191) and gave::

    SIGNOFF PASS fast_decoder: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with setup +38.8 ps at SS, hold +9.6 ps at FF, 57.1 mW over the peak window and a
drop of 1.19% at that power. One own check failed in the same run::

    fast_decoder_utilisation   FAIL  51.5% of the 28511.5 um2 core (cells 10621,
        taps 80, macros 3973 um2; target 52%)

The cells, taps and macros take 14,674 um2, or 51.47% of the core, which the check
judges to the whole percent. The zoned placement needs 230 um2 (2.1%) less cell area
than the layout from which the frozen outline was derived (runs/r11), and the outline
cannot shrink after RTL freeze. The flow therefore does not hold the cells to zones.
The shift ECO's protection of critical func nets is kept. The release run of the same
commit (``signoff run --release``) passed every check but ``record``, whose figures
were still those of r14.

5 Not checked
=============

- The share of cells in their zones counts only named cells. The cells named by
  number are coloured in the picture by the zone of their neighbours, not by a name.
- The regions held only the first placement, so later moves were not bounded.
