.. ----------------------------------------------------------------------------
.. README.rst  Report excerpts of runs P12 and P12n
.. ----------------------------------------------------------------------------

Report excerpts
===============

Copies of reports that the flow wrote in runs P12 and P12n
(``runs/top_p10.rst``, sections 4 and 5), unchanged except that the
arrival, congestion and endpoint-class reports are cut to their first lines.
The file name gives the run, then the report's own name:
``*_summary.rpt`` are the stage summaries, ``4_ir_estimate.rpt`` the
project's IR estimate (``make top-ir-estimate``, not a sign-off figure),
``6_grt_endpoint_classes.rpt`` the output of ``flow/top/endpoint_classes.py``
on the global route's endpoint report.
