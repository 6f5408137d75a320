.. =============================================================================
.. r19_handoff_views.rst : hand-off folder and the checks of its views
.. =============================================================================

=========================================
r19 Hand-off views and their checks
=========================================

1 Run
=====

The hand-off was gathered from the layout in ``build/flow/final``, the final DEF
that the sign-off run in ``build/signoff/fast_decoder`` judged (SHA-256
856ec58e...). Commit c7a5fa3 added the rules, and the run used the work tree at
20044f8 with four threads a session:

::

    make THREADS=4 -o build/flow/final/fast_decoder.def -o build/flow/final/fast_decoder.gds handoff
    make THREADS=4 -o build/flow/final/fast_decoder.def -o build/flow/final/fast_decoder.gds check-handoff
    make THREADS=4 test-check-handoff

The ``-o`` options were needed because commits made after the layout changed
inputs of every layout stage: comment changes in ``constraints/func.sdc`` and
``constraints/shift.sdc`` (602b269, fb22927) and the removal of the upright macro
style from ``flow/settings.tcl`` (1e1b934). Without them make would have rebuilt
the block from synthesis on. With them the final DEF and GDS were taken as they
stand and no layout stage ran. In a tree whose flow inputs match the final stage's
stamp, ``make handoff`` reruns no layout stage.

The first gathering took 2 minutes 7 seconds, most of it the six sessions of the
layout tool that write the LEF, the three Liberty models and the two SDC files.
With those views up to date, gathering into an empty ``build/flow/handoff`` took
8 seconds. ``check-handoff`` took 50 seconds and ``test-check-handoff`` 82 seconds.
All three exited 0.

2 Hand-off folder
=================

The following table lists the files in ``build/flow/handoff`` and the step that
made each. ``MANIFEST.txt`` beside them gives each file's size, SHA-256 and the
commit that it was built from.

=========================  ==================================================  ==========
File                       Made by                                             Size
=========================  ==================================================  ==========
fast_decoder.gds           GDS merge of the final DEF                          128.8 MB
fast_decoder.def           final stage                                         123.1 MB
fast_decoder.v             final stage, scan chains stitched                   26.4 MB
fast_decoder_slow.spef     final stage, extraction (slow name)                 93.4 MB
fast_decoder_fast.spef     final stage, extraction (fast name, same content)   93.4 MB
fast_decoder.lef           ``flow/abstract.tcl``                               0.11 MB
fast_decoder_slow.lib      ``flow/timing_view.tcl``, SS only loaded            1.71 MB
fast_decoder_typ.lib       ``flow/timing_view.tcl``, TT only loaded            1.74 MB
fast_decoder_fast.lib      ``flow/timing_view.tcl``, FF only loaded            1.71 MB
fast_decoder_func.sdc      ``flow/handoff_sdc.tcl``, func mode                 8.8 kB
fast_decoder_shift.sdc     ``flow/handoff_sdc.tcl``, shift mode                5.8 kB
ir_map.png, ir_map.txt     ``make check-ir-map`` on the sign-off run           0.22 MB
=========================  ==================================================  ==========

Each SDC file holds its mode's constraints with ``ports.sdc`` and ``derates.sdc``
inlined and without ``set_driving_cell``, as in the copies that the timing models
are written from. The mean clock arrival that the port budgets count from is
resolved to one register clock pin for each clock, the pin nearest the mean at both
corners with both SPEF files read. Its header gives the pins:

::

    #   core_clk: gen_lane[0].u_lane.u_dictionary.gen_flags[10].null_value[1]$_DFFE_PP_/CLK
    #     slow 293.2 ps (mean 293.2 ps), fast 182.4 ps (mean 182.4 ps)
    #   apb_clk: u_apb_bridge.apb_write_data[23]$_DFFE_PP_/CLK
    #     slow 49.1 ps (mean 49.1 ps), fast 30.8 ps (mean 30.8 ps)

Sign-off resolves the same procedure in each corner's own session and chose other
pins (``u_egress.queue_value[685]`` at SS), each again near the mean. The arrivals in
the header are the layout tool's. Sign-off's timer reads the mean at SS 29 ps later
(322 ps), and the layout tool reads 299 ps with sign-off's own SPEF, so most of the
gap lies between the two timers. The constraint text comes from the current files,
whose commands equal those that the layout was built with.

The IR map and its figure come from the sign-off run, and the manifest refuses a
run whose report names another DEF. The map rests on the SRAMs' placeholder power,
so its figures are *estimates*:

::

    fast_decoder_ir_map  PASS  at 1.25 times peak power: VDD 1.34% (9.4 mV) at
        gen_lane[0].u_lane.u_template_store.u_macro (68.472, 60.754); VSS 1.34% (9.4 mV)
        at gen_lane[2].u_lane.gen_bank[0].u_bank.u_macro (336.312, 64.926); limit 3%

The manifest records the state of the work tree and of the layout:

::

    final stage    built before these inputs changed: constraints/func.sdc,
                   constraints/shift.sdc, flow/settings.tcl
    sign-off run   build/signoff/fast_decoder, verdict FAIL (failed: record)
                   judged this DEF (sha256 856ec58efcd668e5) and a GDS of sha256
                   ecdc6040b5e0fdb3, not this one (a later merge of the DEF, not compared with it)

The run in this tree failed only its ``record`` check, because ``runs/signoff.csv``
had no row yet. The final stage keeps no record of its commit, so the manifest
gives none for the DEF, netlist, SPEF and GDS. The LEF, Liberty and SDC files
carry the commit of the work tree that built them, which was not clean.

3 Abstract against the final DEF
================================

``scripts/check_abstract.py`` compares the LEF with the DEF's die, pins and layers.
A pin's side is the die edge that its shapes touch. An obstruction must cover every
layer that the DEF draws on (wires, supply straps and the placed masters' own
layers, cut layers aside) over the box that the DEF uses there. The check passed:

::

    PASS size: 421.2 x 70.2 um, die 421.2 x 70.2 um
    PASS pin names: 712 in the abstract, 712 in the DEF
    PASS pin side: 0 of 712 pins differ (413 east, 2 inside, 297 west)
    PASS pin layer: 0 of 712 pins differ
    PASS pin shape: 0 of 712 pins differ
    PASS obstructions: 13 layers in use, 13 obstructed

The two pins inside are VDD and VSS on the M9 landings. Both SDC files were read
with the final netlist and the SS SPEF in sessions of their own, with no warning
from the timer.

4 Liberty model against flat timing
===================================

4.1 Method
----------

Each corner took two sessions of the layout tool (``flow/model_check.tcl``). The
flat session read the final netlist, the SPEF and ``fast_decoder_func.sdc``. The
model session read a wrapper top that holds the block as one cell of its Liberty
model, with the same file. The reference pins do not exist in the wrapper, so each
port delay was moved onto the clock port by the pin's arrival in the flat run:
inputs launch at its late arrival for setup and its early one for hold, and outputs
are captured at its early arrival for setup and its late one for hold. The arrivals
were these:

=========  ============  ==================  ==================
Corner     Clock         Early arrival (ps)  Late arrival (ps)
=========  ============  ==================  ==================
SS         core_clk      271.3               315.1
SS         apb_clk       44.9                53.3
FF         core_clk      169.4               195.4
FF         apb_clk       28.4                33.2
=========  ============  ==================  ==================

Two facts about the model came out of the first trials. Its setup and hold arcs
hold the derates of the session that wrote it, while its clock-to-output arcs hold
none. With the SDC's design-wide 5% derates on, the wrapper matched the flat run,
and without them the egress output read 31.7 ps too optimistic at SS. The second
fact is that the flat run gives an output path CRPR credit for the clock tree that
its register shares with the reference pin, up to 11.9 ps at SS. A top cannot have
that credit, because its capturing register is outside the block. The flat slack is
therefore compared without it.

4.2 Results
-----------

The following tables give the worst setup and hold slack of each port group at SS
and FF, in ps, with the difference of model minus flat. Ingress is ``ing_*``,
re-seed ``rsd_*``, egress ``egr_*``, APB ``apb_p*``, resets ``core_rst_n`` and
``apb_rst_n``, and scan ``scan_in*`` and ``scan_out*``.

=========  ==========  ===========  ======  =========  ==========  ======
SS         Setup flat  Setup model  Diff.   Hold flat  Hold model  Diff.
=========  ==========  ===========  ======  =========  ==========  ======
ingress    152.5       152.2        -0.3    55.5       55.5        0.0
re-seed    135.1       134.6        -0.5    29.5       29.5        0.0
egress     112.0       111.3        -0.7    42.6       42.6        0.0
APB        4,961.6     4,961.6      0.0     33.6       33.6        0.0
resets     836.2       1,006.5      +170.3  none       none
scan       535.9       226.1        -309.8  none       none
=========  ==========  ===========  ======  =========  ==========  ======

=========  ==========  ===========  ======  =========  ==========  ======
FF         Setup flat  Setup model  Diff.   Hold flat  Hold model  Diff.
=========  ==========  ===========  ======  =========  ==========  ======
ingress    331.5       331.0        -0.5    18.1       18.1        0.0
re-seed    247.9       247.9        0.0     11.4       11.4        0.0
egress     273.4       273.4        0.0     23.1       23.1        0.0
APB        5,195.6     5,195.6      0.0     9.2        9.2         0.0
resets     898.4       1,006.3      +107.9  none       none
scan       748.1       555.7        -192.4  none       none
=========  ==========  ===========  ======  =========  ==========  ======

The check also compares the setup and hold slack of every port of the four judged
groups, 1,206 slacks at each corner. The largest difference was 0.8 ps:

::

    fast_decoder_liberty_model  PASS  2 corners, largest difference 0.8 ps within 3 ps

With the CRPR credit the flat setup slack is 11.9 ps higher for ingress and egress
and 7.2 ps for re-seed at SS, and 7.8 ps for ingress at FF. The worst egress path
at SS in both views reads:

::

    flat   group egress setup 112.031250 {u_egress.slot_value[46]$_DFFE_PP_/QN} {egr_tdata[46]}
    model  group egress setup 111.336059 {u_block/egr_tdata[46]} {egr_tdata[46]}

4.3 Tolerance
-------------

Inputs agree within 0.01 ps and outputs within 0.8 ps. The remainder comes from the
model's tables, which interpolate between load points (5 and 10 fF lie between
2.88, 5.76 and 46.08 fF), are rounded to 0.01 ps, and take one derate on a whole
arc where the flat run derates each stage. The tolerance is 3 ps either way, a few
times that remainder. A wrong corner or a shifted arc moves slack by tens of ps,
and the case in section 5 moved it by 53 ps.

The reset and scan ports are listed and not judged. Their paths are bounded by
``set_max_delay -ignore_clock_latency``, and the model cannot carry that, because
the clock tree lies inside its arcs. Through the model the reset bound reads
170 ps more slack than flat at SS, and ``scan_out`` 310 ps less. Both keep positive
slack in either view.

5 Bad inputs
============

``make test-check-handoff`` makes each bad view from the hand-off's own. The
following table gives each case and the line that it failed with.

======================  ===========================================================================
Case                    Line
======================  ===========================================================================
pin on the wrong side   ``FAIL pin side: 1 of 712 pins differ: egr_tvalid west for east``
missing obstruction     ``FAIL obstructions: 13 layers in use, 12 obstructed; not covered: M5 (none)``
missing LEF             ``FAIL input: missing input build/handoff_checks/bad/none.lef``
LEF cut short           ``FAIL input: build/handoff_checks/bad/cut.lef: no complete MACRO with a SIZE``
arc shifted by 50 ps    ``FAIL SS port egr_tdata[46] setup: model 58.8 ps, flat 112.0 ps (-53.2 ps)``
missing Liberty         ``MODEL CHECK ERROR: missing input build/handoff_checks/bad/none.lib``
Liberty cut short       ``FAIL SS: missing report`` (the timer stopped at ``STA-0164``, a syntax
                        error in line 5634)
======================  ===========================================================================

The shifted arc is the late clock-to-output arc of ``egr_tdata[46]``, the egress
port at the end of the worst flat path at SS. Each session and the abstract check
are ended after 900 seconds. ``make handoff CHECK_SIGNOFF=build/handoff_checks/no_run``
stopped with ``no sign-off run in build/handoff_checks/no_run, whose IR drop map the
hand-off takes``.

6 Notes for the chip
====================

The flat session was also run in OpenROAD 26Q2 on the same netlist, SPEF and SDC,
from a copy of ``flow/model_check.tcl`` without the arrival measurement (OpenROAD's
``report_arrival`` printed nothing into the session's variable). It gave input
slacks within 0.3 ps of the layout tool's, but egress output setup of 155.8 ps at
SS against 123.9 ps with credit. OpenROAD captures an output at the reference pin's
late arrival (315.1 ps), where the layout tool takes its early arrival (271.3 ps)
and adds 11.9 ps of CRPR. Sign-off's output setup slack (+143 ps at SS) rests on
the first treatment. By the second, the model and a top, egress output setup at SS
is 112 ps.

The model carries func mode only. A top that times the reset or scan ports through
it sees the errors of section 4.3.

7 Not checked
=============

- The TT model was not compared with flat timing, only SS and FF.
- Shift mode was not timed through a model. Its SDC file was only read.
- The hand-off GDS was not compared with the DEF or with the GDS that the sign-off
  run judged. It is a later merge of the same DEF, with another SHA-256.
- The reset and scan groups were listed and not judged (section 4.3).
- The abstract check sees a shape of the DEF only through the box of its layer,
  which the obstructions of this abstract cover whole.
