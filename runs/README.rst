Runs
====

Each run that decided something has a record beside this table. Figures
that cross an SRAM pin rest on the SRAM's typical-only view and are
estimates. Timing is at SS with 5% derates and 27 ps of setup uncertainty;
clocks are ideal before the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synthesis_first``
     - ``745cf8f``
     - lane / top (8 lanes)
     - synthesis
     - +3 / +16 ps (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,858 / 8,106
   * - ``place_first``
     - ``cc74466``
     - lane
     - placement, no repair
     - -16.5 ps
     - -57.6 ps
     - not timed
     - 0
     - n/a
     - n/a
   * - ``place_first``
     - ``cc74466``
     - top (8 lanes)
     - placement, no repair
     - -118.2 ps
     - -17,511 ps
     - not timed
     - 0
     - n/a
     - n/a
   * - ``place_repaired``
     - ``ffcca77``
     - lane
     - placement with repair
     - +20.4 ps
     - 0
     - +17.5 ps (ideal)
     - 0
     - n/a
     - n/a
   * - ``place_repaired``
     - ``ffcca77``
     - top (6 lanes)
     - placement with repair
     - +23.1 ps
     - 0
     - +18.2 ps (ideal)
     - 0
     - n/a
     - n/a
   * - ``lane_route``
     - ``1e8eb0f``
     - lane
     - routed, GDS
     - +28.5 ps (sign-off)
     - 0
     - +5.6 ps FF (sign-off)
     - 0
     - 0 router violations
     - 4,798
   * - ``signoff_lane``
     - ``1ab3612``
     - lane
     - whole sign-off
     - +28.5 ps
     - 0
     - +5.6 ps FF
     - 0
     - 0 (deck), gatesim and IR failed
     - 4,809
   * - ``top_route``
     - ``1055850``
     - top
     - routed, GDS
     - +23.1 ps (flow)
     - 0
     - +3.4 ps SS (flow)
     - 7, 0 after repair
     - 0 router violations
     - n/a
   * - ``top_route``
     - ``a638237``
     - top
     - routed, GDS, tree evened out
     - +24.6 ps (flat)
     - 0
     - +5.5 ps FF (flat)
     - 50, 0 after repair
     - 0 router violations
     - n/a
   * - ``signoff``
     - ``f5e09cf``
     - lane
     - whole sign-off, SIGNOFF PASS
     - +27.3 ps
     - 0
     - +12.1 ps FF
     - 0
     - 0 (deck and router checker)
     - 4,868
   * - ``signoff``
     - ``f5e09cf``
     - top
     - whole sign-off, FAIL on IR drop
     - +39.4 ps
     - 0
     - +4.6 ps
     - 0
     - 0 (deck and router checker)
     - 11,216
   * - ``outline``
     - ``43b0c86``
     - lane (112.32 x 86.94 um)
     - routed, GDS
     - +23.7 ps
     - 0
     - +11.1 ps FF
     - 16, 0 after repair
     - 0 router violations
     - 4,748
   * - ``outline``
     - ``43b0c86``
     - top (869.2 x 124.2 um)
     - routed, GDS, tree evened out before and after routing
     - +14.3 ps (flat)
     - 0
     - +10.9 ps FF (flat)
     - 180 (all with free tracks)
     - 0 router violations
     - 9,071
   * - ``signoff``
     - ``844543f``
     - lane
     - whole sign-off, SIGNOFF PASS
     - +26.0 ps
     - 0
     - +10.8 ps FF
     - 0
     - 0 (deck and router checker)
     - 4,748
   * - ``signoff``
     - ``844543f``
     - top
     - whole sign-off, OPEN on mutants
     - +19.0 ps
     - 0
     - +9.7 ps
     - 0
     - 0 (deck and router checker)
     - 9,071
   * - ``kit_margins``
     - ``844543f``
     - lane / top, closed, new wire capacitance
     - sign-off timing group
     - +23.4 / +15.2 ps
     - 0
     - +11.0 / +10.2 ps
     - n/a
     - n/a
     - n/a
   * - ``eco``
     - ``43b0c86``
     - lane / top, ECO
     - routed, GDS, no banned cell
     - +12.0 / +20.9 ps (stage)
     - 0
     - +11.0 / +11.0 ps FF (stage)
     - n/a
     - 0 router violations
     - n/a
   * - ``eco``
     - ``c84ede0``
     - top, ECO, working build
     - whole sign-off, FAIL on levels and mutants
     - +27.5 ps
     - 0
     - +11.1 ps
     - 0
     - 0 (deck and router checker)
     - 9,346
   * - ``release``
     - ``fad0246``
     - lane / lane ECO, clean build
     - whole sign-off, SIGNOFF PASS both
     - +26.0 / +18.0 ps
     - 0
     - +10.8 / +10.4 ps
     - 0
     - 0 (deck and router checker)
     - 4,748 / 5,077
   * - ``release``
     - ``fad0246``
     - top / top ECO, clean build
     - whole sign-off, OPEN on mutants both
     - +19.0 / +27.5 ps
     - 0
     - +9.7 / +11.1 ps
     - 0
     - 0 (deck and router checker)
     - 9,071 / 9,346
   * - ``clock_gating``
     - ``c2e39f4``
     - lane / lane ECO, release 1.0's databases
     - whole sign-off, SIGNOFF PASS both
     - +26.0 / +18.0 ps
     - 0
     - +10.8 / +10.4 ps
     - 0
     - 0 (deck and router checker)
     - 4,748 / 5,077
   * - ``clock_gating``
     - ``c2e39f4``
     - top / top ECO, release 1.0's databases
     - whole sign-off, OPEN on mutants both
     - +19.0 / +27.5 ps
     - 0
     - +9.7 / +11.1 ps
     - 0
     - 0 (deck and router checker)
     - 9,071 / 9,346
   * - ``clock_gating``
     - ``6b77e95``
     - lane / lane ECO, ``--release``
     - whole sign-off at the release bars, FAIL on mutants both
     - +26.0 / +18.0 ps
     - 0
     - +10.8 / +10.4 ps
     - 0
     - 0 (deck and router checker)
     - 4,748 / 5,077
   * - ``clock_gating``
     - ``6b77e95``
     - top / top ECO, ``--release``
     - whole sign-off at the release bars, FAIL on mutants both, and the
       top on ``levels`` from the lane's release verdict
     - +19.0 / +27.5 ps
     - 0
     - +9.7 / +11.1 ps
     - 0
     - 0 (deck and router checker)
     - 9,071 / 9,346
   * - ``spares``
     - ``00675f4``
     - top, with spares, release 1.1's tree steps
     - routed; flat skew 43.3 ps in the top and 54.4 ps across lane
       boundaries at SS, over the targets
     - +4.8 ps (flat)
     - 0
     - +10.7 ps at FF (flat)
     - 194 at global route, 0 routed
     - 0 (router)
     - n/a
   * - ``spares``
     - ``5a84636``
     - top, early branches delayed and tree evened on global routes
     - routed; flat skew 34.2 ps and 39.2 ps at SS, all flat checks pass
     - +8.0 ps (flat)
     - 0
     - +10.7 ps at FF (flat)
     - 141 at global route, 0 routed
     - 0 (router)
     - n/a
   * - ``spares``
     - ``50734c5``
     - lane / top
     - whole sign-off, SIGNOFF PASS / OPEN on mutants
     - +23.4 / +17.3 ps
     - 0
     - +10.7 / +12.4 ps
     - 0
     - 0 (deck and router checker)
     - 4,776 / 9,223
   * - ``spares``
     - ``50734c5``
     - lane ECO
     - whole sign-off, FAIL on rtl (unpaired product array registers)
     - +13.9 ps
     - 0
     - +11.5 ps
     - 0
     - 0 (deck and router checker)
     - 5,089
   * - ``spares``
     - ``76a7a9d``
     - lane ECO, product array registers under ``[[retimed]]``
     - whole sign-off, SIGNOFF PASS
     - +13.9 ps
     - 0
     - +11.5 ps
     - 0
     - 0 (deck and router checker)
     - 5,089
   * - ``spares``
     - ``76a7a9d``
     - lane / lane ECO, ``--release``
     - whole sign-off at the release bars, FAIL on mutants both
     - +23.4 / +13.9 ps
     - 0
     - +10.7 / +11.5 ps
     - 0
     - 0 (deck and router checker)
     - 4,776 / 5,089
   * - ``spares``
     - ``76a7a9d``
     - top / top ECO, ``--release``
     - whole sign-off at the release bars, FAIL on mutants both, the top
       on ``levels`` and the top ECO on ``record``
     - +17.3 / +41.6 ps
     - 0
     - +12.4 / +10.0 ps
     - 0
     - 0 (deck and router checker)
     - 9,223 / 9,577
   * - ``spares``
     - ``178d615``
     - top ECO, ``--record``
     - whole sign-off, SIGNOFF OPEN on mutants
     - +41.6 ps
     - 0
     - +10.0 ps
     - 0
     - 0 (deck and router checker)
     - 9,577
   * - ``spares``
     - ``4741e14``
     - top ECO, ``--release``
     - whole sign-off at the release bars, FAIL on mutants only
     - +41.6 ps
     - 0
     - +10.0 ps
     - 0
     - 0 (deck and router checker)
     - 9,577
   * - ``tracker8``
     - ``05712bd``
     - derivative, first synthesis
     - synthesis, 61,866 cells of its own
     - +14.5 ps (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,475
   * - ``tracker8``
     - ``2fb4e47``
     - derivative
     - routed, clock trunk
     - +5.7 ps
     - 0
     - +28.4 ps, +10.7 ps at FF
     - 373 at global route
     - 0
     - n/a
   * - ``tracker8``
     - ``c43b513``
     - derivative, balanced
     - whole sign-off, FAIL on slack, electrical and ``levels``
     - -2.5 ps
     - -6.5 ps
     - +6.8 ps
     - 0
     - 0 (deck and router checker)
     - 10,958
   * - ``tracker8``
     - ``8769102``
     - derivative, second repair round
     - whole sign-off, stopped after ``macros``: setup passes, the same two
       pins over their slew limit
     - passes
     - 0
     - not reached
     - 0
     - 0 (deck)
     - n/a
   * - ``tracker8``
     - ``d3a8303``
     - derivative, slew split
     - whole sign-off, **SIGNOFF PASS** (29 checks)
     - +7.4 ps
     - 0
     - +6.9 ps
     - 0
     - 0 (deck and router checker)
     - 10,957
   * - ``tracker8``
     - ``2158cfc``
     - lane / top, ``--release`` in ``make signoff``
     - whole sign-off at the release bars, FAIL on mutants both, the top
       also on ``levels`` (the lane's release report)
     - +23.4 / +17.3 ps
     - 0
     - +10.7 / +12.4 ps
     - 0
     - 0 (deck and router checker)
     - 4,776 / 9,223
   * - ``tracker8``
     - ``2158cfc``
     - lane / top ECO, ``--release`` in ``make signoff``
     - whole sign-off at the release bars, FAIL on mutants both, the top
       also on ``levels`` (the lane ECO's release report)
     - +13.9 / +41.6 ps
     - 0
     - +11.5 / +10.0 ps
     - 0
     - 0 (deck and router checker)
     - 5,089 / 9,577
   * - ``tracker8``
     - ``2158cfc``
     - derivative, ``--release`` in ``make signoff``
     - whole sign-off at the release bars, 28 pass, FAIL on ``levels``
       alone (the lane ECO's release report)
     - +7.4 ps
     - 0
     - +6.9 ps
     - 0
     - 0 (deck and router checker)
     - 10,957
   * - ``rebuild``
     - ``1b6cc4d``
     - lane / top, ``make signoff`` from an empty build folder
     - whole sign-off, FAIL on ``record`` both (the exception count), the
       top also on ``levels`` and open on mutants
     - +23.4 / +17.3 ps
     - 0
     - +10.7 / +12.4 ps
     - 0
     - 0 (deck and router checker)
     - 4,776 / 9,223
   * - ``rebuild``
     - ``1b6cc4d``
     - lane / top ECO, ``make signoff`` from an empty build folder
     - whole sign-off, FAIL on ``record`` both (the exception count), the
       top also on ``levels`` and open on mutants; ``frozen`` passes with
       the narrowed lists
     - +13.9 / +41.6 ps
     - 0
     - +11.5 / +10.0 ps
     - 0
     - 0 (deck and router checker)
     - 5,089 / 9,577
   * - ``preview``
     - ``7aabbe2``
     - lane / top, first closed
     - routed (flow), flat timing FAILS at SS on lane 5's insertion
       (200.4 ps against 200)
     - +11.8 / +5.7 ps
     - 0
     - +11.4 / +12.1 ps
     - 57 / 85 at global route, 0 after detailed routing
     - 0 (router checker)
     - 5,620 / 11,080 (synthesized)
   * - ``preview``
     - ``7aabbe2``
     - lane / top ECO
     - routed (flow), flat timing FAILS at SS on lane 5's insertion
       (203.2 ps)
     - +6.0 / +5.2 ps
     - 0
     - +11.8 / +11.2 ps
     - 0
     - 0 (router checker)
     - 
   * - ``preview``
     - ``7aabbe2``
     - derivative
     - routed and balanced (flow)
     - +1.3 ps before the balance
     - 0
     - +10.5 ps
     - 149 at global route, 0 after detailed routing
     - 0 (router checker)
     - 
   * - ``short_before``
     - ``c2bd043``
     - top at six, seven and eight lanes
     - bench: ``short_before``, ``short_before_l7`` and ``short_before_l8``
       fail on the previous rule (20, 19 and 18 words late) and pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``short_before``
     - ``cfcac9f``
     - derivative
     - floorplan: the central region takes 41 pitches, outline
       1,154.304 x 165.24 um (190,737 um2, over the limit)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,096.6 (synthesized)
   * - ``clock_closure``
     - ``dcab1a9``
     - lane / top, first closed
     - routed with the top's leaves evened out (flow); flat timing passes
       every target
     - +11.8 / +5.5 ps
     - 0
     - +11.4 / +12.1 ps
     - 57 / 39 at global route, 0 after detailed routing
     - 0 (router checker)
     - 5,620 / 11,076 (synthesized)
   * - ``clock_closure``
     - ``dcab1a9``
     - lane / top ECO
     - routed (flow); flat timing passes every target
     - +6.0 / +22.0 ps
     - 0
     - +11.8 / +10.9 ps
     - 
     - 0 (router checker)
     - 
   * - ``clock_closure``
     - ``cfcac9f``
     - derivative
     - routed and balanced (flow); flat timing FAILS on the top's skew
       (42.8 ps) and the boundary skew (63.8 ps) at SS and on hold at FF
       (-5.6 ps)
     - +5.9 ps before the balance
     - 0
     - +10.2 ps
     - 
     - 0 (router checker)
     - 12,097 (synthesized)
   * - ``short_before``
     - ``33c3019``
     - lane ECO / top ECO, whole sign-off on the ECO databases before the
       leaf evening
     - lane **SIGNOFF PASS** (29 checks); top FAIL on ``frozen`` (since
       mended) and ``record``, open on mutants (24 of 30)
     - +12.8 / +13.0 ps
     - 0
     - +11.6 / +11.5 ps
     - 
     - 0 (deck and router checker)
     - 5,928 / 13,713
   * - ``short_before``
     - ``dcab1a9``
     - derivative, whole sign-off
     - cut short by the machine's memory limit in its last check
       (``routing``); every other check passed but ``ir`` (VSS 2.69% at
       the previous outline's bump points), mutants 26 of 30
     - passes
     - 0
     - passes
     - 
     - 0 (deck)
     - 
   * - ``clock_closure``
     - ``dcab1a9``
     - top, ``--only clocks``
     - 10 of 10: clock slew 49.5 ps at TT (limit 60), port skew 15.5 ps at
       SS
     - 
     - 
     - 
     - 
     - 
     - 
