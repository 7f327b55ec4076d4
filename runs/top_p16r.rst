.. ----------------------------------------------------------------------------
.. top_p16r.rst  Run P16r: P16's fix stage routed in full, and its sign-off
.. ----------------------------------------------------------------------------

====================================================
Run P16r: the fix stage routed in full, and sign-off
====================================================

Run P16r is run P16 (the run record of P16, sections 6 and 7) from its
ECO stage's routed database on, with the fix stage's detailed route changed
from the changed nets alone to every signal net. Every stage before the fix
stage is P16's own database: the content stamps of synthesis to the ECO
stage equal P16's, so the flow rebuilt only the fix stage, the final stage
and the GDS.

1. Why P16's fix stage route stayed at 1,540 markers
====================================================

P16's fix stage changed 593 nets (hold buffers, clock leaf drivers, design
repair) and routed only those incrementally; the other 144,000 nets kept
their wires. From its log (``6_4_fix_route.log`` of P16):

* the first iteration began with 1,556 markers at 10% and ended with 4,113;
  the tenth ended at 1,540, and iterations 8 to 10 each took under one
  second, so the router found nothing left that it could rip up;
* of the 1,540 markers, 1,037 are shorts, 934 lie on M6 and 1,258 lie
  between x = 400 and 800 um of the spine (an own count of the marker
  report's boxes, not committed); the nets most named are the new nets of
  hold buffers (``net68795``, ``net68799``, ``net68864``) and kept tile
  input nets beside them. One short on M6 at (231.40, 128.00) um joins
  ``net42748`` (a kept net from wire buffer ``wire42771`` to
  ``u_tile_0/rsp_data[27]``) and ``net68935`` (from the new hold buffer
  ``hold68958`` to ``_164119_/A``);
* the marker round destroyed the wires of the 679 nets that the markers
  name and routed them again, and ended at exactly 1,540. The route runs
  with ``-save_guide_updates``, so the guides of those nets were by then
  the shorted routes of the first pass; routed again from them, the nets
  came back where they were. This reading fits the unchanged count but was
  not tested by a run of its own.

F1 (the fix stage on P15, 424 changed nets) had left eight markers to its
marker round, which cleared them. P16's changes fall where M6 is fullest,
and the kept wires leave the new nets no room that the router would make
by moving old ones.

The fix stage now has ``FIX_ROUTE_MODE``. ``incremental`` is F1's route;
``full``, now the default, destroys every signal wire after the repair
phase and routes every net from its guide, as the ECO stage does. The kept
nets' guides are the ECO route's own wires, saved by its
``-save_guide_updates``, so their routes should come back close to those
that the stage measured; the new nets take the incremental global route's
guides.
