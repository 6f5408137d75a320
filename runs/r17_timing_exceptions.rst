.. =============================================================================
.. r17_timing_exceptions.rst : endpoints behind each timing exception
.. =============================================================================

====================================
r17 Timing exceptions by endpoint
====================================

1 Run
=====

The sign-off run recorded in ``runs/signoff.csv`` (r14, repeated in r15) counts
10,888 excepted endpoints against 60,779 timed endpoints, with 20 exceptions. Its
folder ``build/signoff/fast_decoder`` read the same final DEF as ``build/flow/final``
(SHA-256 856ec58e...). An own session of the static timer (``sta``, OpenSTA 3.1.0)
read the final netlist ``build/flow/final/fast_decoder.v``, the kit's SS Liberty of
the LVT and SLVT cells named in ``flow/settings.tcl``, the SRAM views under
``build/kit`` and each mode's SDC, without parasitics and with ideal clocks::

    python3 scripts/exception_endpoints.py --out build/h3_exceptions/run

The script runs ``scripts/exception_endpoints.tcl`` once for each mode. The session
notes every exception at its SDC line. Each ``set_max_delay`` is credited with the
endpoints whose setup check it bounds. Each ``set_false_path -hold`` is lifted for
a moment, so that the hold checks it removes and the paths it matches can be listed,
and is then made again. The script then compares every count with the sign-off run's
own audit (``timing/MODE/SS/audit.tsv``) and ``report.json``. It took 1.5 minutes and
ended ``exception endpoints: PASS``. It stops on any line of either report that it
cannot read. It was seen to stop on an audit line whose count was not a number, and
on a facts file cut short.

2 How sign-off counts
=====================

Sign-off counts, for each exception, the endpoints of the paths that match its
``-from`` and ``-to`` lists in its mode, and sums over all exceptions of both modes.
The figure therefore counts exception and endpoint pairs, not endpoints. Every bound
in these SDC files is paired with a ``set_false_path -hold`` on the same lists, so
each endpoint is counted twice, once for each half of the pair. The timed endpoints
are summed over the modes in the same way: 30,391 in ``func`` and 30,388 in
``shift``, where the shift set lies within the func set. The 20 exceptions are the
16 path exceptions and the 4 ``set_case_analysis`` lines.

The following table reconciles the own session with the sign-off figures. Every
exception's count equals the audit's, line for line. The audit names the lines of
the SDC files before the comment changes, which moved them by up to six lines.

=====================================  ==============  ============
Figure                                 Own session     Sign-off
=====================================  ==============  ============
exception and endpoint pairs, func     210             210
exception and endpoint pairs, shift    10,678          10,678
excepted endpoints (figure)            10,888          10,888
distinct excepted endpoints, func      105
distinct excepted endpoints, shift     5,332
distinct excepted endpoints, either    5,401
timed endpoints, func + shift          60,779          60,779
exceptions                             16 + 4          20
=====================================  ==============  ============

3 Exceptions in func
====================

The following table gives each exception of ``constraints/func.sdc``. The hold
column counts the hold checks that the exception removes. A hold check exists only
where both ends have a clock, so the false paths on unclocked ports remove none and
stand beside their bounds as sign-off asks.

==========  ================  =========  ====  ==================================================
Line        Exception         Endpoints  Hold  Example (startpoint to endpoint) and why it holds
==========  ================  =========  ====  ==================================================
75, 77      from scan_in      8          0     ``scan_in[7]`` to ``gen_lane[2]...older_value[34]/SI``,
                                               the head of chain 7. scan_en = 0 deselects SI, and
                                               the pin has no other driver.
81, 83      to scan_out       8          0     ``gen_lane[1]...gen_flags[31].restarted[1]/QN`` to
                                               ``scan_out[5]``. The last flop of a chain, whose
                                               port nothing reads in this mode. The flop's own
                                               paths stay clocked.
94, 96      from core_rst_n   3          0     ``core_rst_n`` to ``u_core_reset.reset_sync_stage[0]/D``.
                                               The other two are the bridge's copy of the core
                                               reset (``u_apb_bridge.u_core_reset_sync.sync_first/D``
                                               on apb_clk) and the bypass gate's pin ``_059907_/A2``,
                                               where scan_mode = 0 ends the path.
100, 102    from apb_rst_n    3          0     ``apb_rst_n`` to ``u_apb_reset.reset_sync_stage[0]/D``,
                                               and the bypass gate's pins ``_059978_/A2`` and ``A3``.
116, 118    apb_clk to        49         49    ``u_apb_bridge.apb_write_data[15]/QN`` to
            core_clk                           ``u_control.write_data[15]/D``. 48 ends take the held
                                               address, write data and request. The last is
                                               chain 0's hop ``scan_lockup_latch/Q`` to
                                               ``u_ingress.skid_beat[82]/SI``, deselected by
                                               scan_en = 0.
121, 123    core_clk to       34         34    ``u_control.apb_error/QN`` to
            apb_clk                            ``u_apb_bridge.apb_prdata[0]/D``. The others are the
                                               other 31 read data bits, ``apb_pslverr`` and the
                                               acknowledge synchronizer's first stage.
==========  ================  =========  ====  ==================================================

No functional path is hidden here. The two crossing bounds still time every path
between the clocks at 1,000 ps, and 80 of the 105 endpoints also keep the checks
of their own clock. The synchronizers' first stages are asynchronous by design and
remain bounded. With scan_mode at 0 the reset pins reach nothing but those first
stages and the bypass gates, so the ready and valid gates see only the synchronized
reset. The 83 hold checks removed at the crossing belong to words that are held for
at least two cycles of the capturing clock around its capture. No exception was found
wrong, so only comments changed in the SDC files.

4 Exceptions in shift
=====================

In ``constraints/shift.sdc`` one tester clock drives both clock ports, so the crossing
is timed as one clock and has no exception. The following table gives the two bounds
on the functional ports. The table names the startpoint of the worst path at each
endpoint.

==========  ================  =========  ====  ==================================================
Line        Exception         Endpoints  Hold  Example (startpoint to endpoint) and why it holds
==========  ================  =========  ====  ==================================================
53, 55      from held         5,050      0     ``core_rst_n`` to
            inputs                             ``gen_lane[0]...gen_flags[31].poison[0]/D``. With
                                               scan_mode = 1 the pin passes the bypass to every
                                               synchronous reset, the 128 flag clock gates'
                                               enables and 6 ready and valid outputs (4,270 ends),
                                               and apb_rst_n to ``apb_pready``. The rest start at
                                               the data and APB inputs. Of the
                                               ends, 4,915 are D pins, deselected by scan_en = 1,
                                               and 128 are ENA pins of clock gates that SE = 1
                                               holds open. The tester holds the inputs.
59, 61      to idle outputs   289        0     ``u_ingress.skid_valid/QN`` to ``ing_tready``. The
                                               ready, valid, data and APB outputs, which the
                                               tester does not observe during shift.
==========  ================  =========  ====  ==================================================

Each of the 5,332 endpoints has a real timing check in ``func``. In that mode 5,329
are timed by a clock, and the other 3 are the synchronizers' first stages,
which the func reset bounds cover. A shift exception therefore leaves no functional
path untimed. The scan paths of the shift mode (every SI pin, and scan_in and
scan_out with their 4,500 ps budgets) carry no exception.

5 Case analysis and the clock gates
===================================

No endpoint loses every setup check to ``set_case_analysis`` in either mode. The
constants remove paths, such as the reset bypass in ``func`` and the D inputs'
selection in ``shift``, but not endpoints.

The kit's clock gate model (ICG, SEQ library) has a condition on ENA and SE on its
falling CLK to GCLK arc. With the kit's file as it stands and scan_en held at 1, the
timer passes no rising core_clk edge through any clock gate. In a first session with
the kit's file, 20,166 of the 30,388 shift endpoints went untimed, among them 11,599
SI pins. Sign-off reads a copy of the SEQ library without that condition, and the
script reads a copy made the same way. The flow's shift hold repair
(``flow/scan_hold.tcl``) meets the same fault by lifting the case analysis on
scan_en. Any other session that times ``shift`` with the kit's file is blind to
two thirds of the design.

6 Not checked
=============

Only the SS corner was read, because sign-off's audit runs at SS alone. The set of
endpoints does not depend on the corner or on parasitics, but the slacks that the
script prints come from ideal clocks without SPEF and are not sign-off figures. That
the crossing words are held while they are sampled rests on reading
``rtl/apb_bridge.sv`` and ``rtl/control_registers.sv`` and on the bench's APB cases.
No formal proof covers it.
