.. ----------------------------------------------------------------------------
.. README.rst  Report excerpts of runs P12 to P18
.. ----------------------------------------------------------------------------

Report excerpts
===============

Copies of reports that the flow wrote in runs P12 and P12n
(``runs/top_p10.rst``, sections 4 and 5), P13 (``runs/top_p13.rst``),
P14 (``runs/top_p14.rst``), E2 and P15 (``runs/top_p15.rst``), F1, F2 and
P16 (``runs/top_p16.rst``), and P16r (``runs/top_p16r.rst``),
unchanged except that the
arrival, congestion, endpoint-class and flat timing reports are cut to their
first lines, as is the ECO stage's port-register report
(``6_3_eco_port_skew.rpt``, written by ``flow/top/port_skew.tcl``).
The file name gives the run, then the report's own name:
``*_summary.rpt`` are the stage summaries, ``4_ir_estimate.rpt`` the
project's IR estimate (``make top-ir-estimate``, not a sign-off figure),
``6_grt_endpoint_classes.rpt`` the output of ``flow/top/endpoint_classes.py``
on the global route's endpoint report.
``5_cts_restitch.rpt`` lists the scan chains regrouped by clock net after
the tree, ``6_route.rpt`` the detailed route's markers. P13's
``6_grt_summary.rpt`` was written again from the figures that the run had
printed, after a stopped make command had emptied it (``runs/top_p13.rst``,
section 5).
``p16_4_scan_outputs.rpt`` lists the buffers that the scan output step
removed, ``p16_6_4_fix_drc.rpt`` is the first lines of the fix stage's
marker report. ``f1_marker_round.log`` holds the lines of F1's marker round (a session of
its own, ``runs/top_p16.rst``, section 3) that name the nets whose wires it
destroyed and the router's marker counts; ``*_6_4_fix_*.rpt`` are the fix
stage's reports, its port-register report cut to its first lines and its
last.
``s27_signoff.log`` and ``s28_signoff.log`` are the terminal lines of the
whole sign-off runs S27 (tile) and S28 (top), each line cut to its first
400 characters; they are the ``signoff`` command's own output.
``f3_*`` are the summaries of probe F3, the fix stage run a second time
on P16r's routed database (``runs/top_p16r.rst``, section 6).
``f4_*`` and ``p17_*`` are the fix stage's reports and summaries of probe
F4 and run P17, and ``s29_signoff.log`` the terminal lines of S29
(``runs/top_p17.rst``). ``p18_*`` are the stage summaries and reports of run P18 (its hold
buffer step's report among them, ``p18_6_3_eco_hold_trim.rpt``),
``s30_signoff.log`` the terminal lines of the tile's whole run S30 without
its mutant survivor notes, and ``s31_signoff.log`` the terminal lines of
the top's function groups (S31), and ``s32_signoff.log`` the terminal
lines of the top's whole run S32 on P18 up to its stop at the end of
a session, all in ``runs/top_p18.rst``.
