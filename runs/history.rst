.. ----------------------------------------------------------------------------
.. history.rst  How the slice came to its present state, run by run
.. ----------------------------------------------------------------------------

===========
Run history
===========

The README's status, as it stood at the end of run P16 (session of
2026-12-26), kept here when the README was shortened. Each run named here
has its row in the run table and its record in this folder.

The slice is not signed off. The merge tile is: its whole sign-off run S7
on the routed tile of run T5 ended ``SIGNOFF PASS merge_tile``
(``runs/tile_t5.rst``), and so did runs S9 and S10 on the same layout after the
tile's checks were changed to wait for a reset (simulation only). The build
folder was lost with the machine between two sessions; the tile was
built again from the committed files (run T6) and its whole sign-off run S11
ended ``SIGNOFF PASS merge_tile`` as well (``runs/tile_t5.rst``, section 4).
After a simulation-only fix to three of the top's RTL checks, which the
tile's gate-level runs had tripped from a random start (run S14), the whole
run S15 on the same layout ended ``SIGNOFF PASS merge_tile: 26 passed``
(``runs/tile_t5.rst``, section 5). The
top's run P5, the committed flow of its time on the T5 views, was taken
through detailed route and the final stage with timing far from met, so that
every check has a layout to read: four router iterations left 4,369 markers,
and the extracted layout reads setup -476 ps and hold -253 ps against the
flow's constraints (``runs/top_p5.rst``, section 6). Its whole sign-off run S8
ended ``SIGNOFF FAIL spgemm_slice`` with 14 groups passed (``runs/top_p5.rst``,
section 7). Runs P6 to P9 (``runs/top_p6.rst``, ``runs/top_p9.rst``) took the
top's placement to -187 ps, found that global route stretches a trunk of the
clock tree round the crowded middle of the spine, and traced S8's IR drop to
the spine's grid. Runs P10 to P12 (``runs/top_p10.rst``) rebuilt the top with
a denser grid over the spine and the SRAMs, unlinked the scan chains during
global placement (their provisional name order had pulled flops across the
strip), and gave the cross-strip resets and event pulses a second cycle.
Runs P12a and P13 (``runs/top_p13.rst``) route with layers assigned by wire
resistance and regroup the scan chains by clock net after the tree: global
route after repair reads -118.5 ps with hold met, against -506.3 ps and
hold -241.5 ps in P12n. P13 is the first top routed with the committed
flow: 2,321 router markers after six iterations. Sign-off's timing group on
it (run S12, ``--only timing``) reads setup -214.0 ps and hold -22.1 ps (FF)
against S8's -475.6 ps and -209.7 ps on P5, port skew 107.0 ps against
141.4 ps and clock slew over its limit on 5 pins against 138. The whole
sign-off run S13 of P13 ended ``SIGNOFF FAIL`` with 18 groups passed (S8: 14),
IR drop under its limit (1.26%) and the route's markers in one spot of the
spine. Run P14 (``runs/top_p14.rst``) traced that spot to the placement step
that moves port registers to the foot of the spine: it had stacked about
1,040 of the dispatcher's lookahead registers above the A pins. With them
left to the placer, P14 routes without a single marker (eight iterations)
and its extracted layout reads setup -195.2 ps (TNS -36,132 ps) and hold
-9.6 ps (FF), against P13's -214.0 ps, -53,004 ps and -22.1 ps. Sign-off's
timing group on P14 (run S17) confirms the setup figure, with hold at
-15.8 ps (FF) on the A inputs, and its layout comparison (run S18) finds
one short, where a side pin overlaps a strap end, against P13's 121, as
does its routing group (S19); port skew is 79.0 ps against 107.0 ps. A
whole sign-off run of P14 (S16) was ended by the out-of-memory killer in
its DRC windows, so P14 has no whole run yet. The ECO stage on the routed
top (``runs/top_p15.rst``) is now part of the chain: it repairs on the
detailed route's own extraction, upsizes clock leaf drivers over the slew
target, delays early clock gates and moves port registers nearer the mean
clock arrival, and routes every signal net again. Run on P14's route (run
E2), it routed without a marker, and sign-off's timing group on the result
(run S21) reads setup -91.2 ps with 492 endpoints (S17: -195.2 ps, 741),
hold -9.9 ps at SS on 5 endpoints and met at TT and FF, slew over on 122
pins at SS (S17: 3,717), port skew 54.1 ps with 1 register over (S17: 79.0
ps, 66) and clock slew 59.3 ps, within its limit. E2 keeps P14's pins, so
its layout comparison (run S22) finds the same single short. Run P15 is the
committed flow from synthesis with both changes; its placement and tree
came out worse than P14's, and after the ECO stage (five attempts, see
``runs/top_p15.rst``) its final stage reads setup -145.0 ps (TNS
-16,503 ps) and hold +8.2 ps (SS) and -8.4 ps (FF) with no router marker.
Sign-off's layout comparison of P15 (run S23) finds no short and no open,
the first top layout to pass it. Sign-off's timing groups on P15 (run S24)
read setup -145.0 ps with 587 endpoints and hold -9.6 ps (FF) on the A
inputs into the lookahead, port skew 78.2 ps and clock slew over its limit
on 14 pins, since the ECO stage's second global route gave the clock nets
new routes after its clock steps. A fix stage now follows the ECO stage
(``runs/top_p16.rst``): on the ECO stage's own routed extraction it upsizes
clock leaf drivers, balances the tiles against the registers on their
ports, moves port registers and late clock gates, repairs design rules and
hold, and routes only the nets that it changed. Run on P15 (run F1), it
took the final stage's hold from -8.4 to +3.2 ps at FF and routed without
a marker. Sign-off's timing groups on F1 (run S25) read hold met at SS and
TT and -0.8 ps at FF on one fill input, slew over on 163 pins (S24: 847),
port skew 78.4 ps with 33 registers over (S24: 56) and clock slew still
110.2 ps at TT on 12 pins; setup is unchanged at -145.0 ps, and the stage
does not repair it. Run P16, the committed flow from synthesis with the
fix stage and the narrowed APB write data, is described in the same
record: its ECO stage's route, extracted, reads setup -99.4 ps (TNS
-10,537 ps), the best top figure so far on the flow's own measure, but
its fix stage's incremental detailed route did not converge (1,540
markers, mostly shorts on M6 in the middle of the spine). Of sign-off's
groups only the ``rtl`` check has read P16 (S26, passed).

The fix stage then routed every signal net again (run P16r,
``runs/top_p16r.rst``): no router marker, final setup -103.2 ps, and
sign-off's whole run S28 ended with ``routing`` and ``drc`` passing every
item for the first time and hold -2.9 ps at FF. The fix stage got late
steps and a second pass that routes only its own changes; run P17, with a
step that moved late launch registers as well, lost 58 ps of setup on the
route and stopped at 2,313 markers in its second pass, so that step was
removed, and probe F4 met port skew and clock slew in S29
(``runs/top_p17.rst``). Commit ``985aa84`` changed the core registers so
that a core reset keeps the answer that the APB side is taking. Run P18
is the committed flow from synthesis on that RTL (``runs/top_p18.rst``),
with an ECO step that gives hold buffers on failing setup paths a shorter
cell. Every route of P18 ended without a marker. Its ECO stage's global
route read -92.2 ps, its detailed route -142.2 ps on extraction, since a
few long last legs of the answer select into the tiles' pins cost more on
the route than the estimate gave; its final stage reads setup -144.2 ps
and hold +23.1 ps (SS) and +10.0 ps (FF). Sign-off S32 on P18 reads hold
met at every corner, the first top layout to do so, and setup -144.2 ps.
