First placement of both levels
==============================

Both levels were floorplanned and placed with scan inserted, at SS with
5% derates and 27 ps of setup uncertainty, with ideal clocks and placement
parasitics, before any timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top (eight lanes)
   * - Outline (um)
     - 98.5 x 98.8
     - 941.2 x 134.5
   * - Utilization, scan netlist before repair
     - 53.9%
     - 69.2%
   * - WNS at SS
     - -16.5 ps
     - -118.2 ps
   * - TNS at SS
     - -57.6 ps
     - -17,511 ps
   * - Global route estimate, track use
     - 22.0%, no overflow
     - 12.7%, no overflow

The lane's worst path runs from a weighted term into its accumulator
(``u_contrib.term`` to ``u_contrib.accumulator``), a chain of full adders
and majority cells of 856 ps against 840 ps required. The next is the
buffer SRAM's read into the derotator's products, which rests on the SRAM's
typical-only view and is an estimate. Both are within the 45 ps that
placement may miss by before repair.

The top misses by more, and the causes are in its RTL, not in the
floorplan:

* the per-block lane enable ran unregistered from ``u_ingress`` in the south
  band to the reduction stages in the spine;
* the read-back multiplexer from ``u_parser`` over every lane's ``stat_*``
  outputs to ``u_state`` crossed the strip in one cycle
  (``u_parser.queue_read_index`` to ``u_state.st_data``, 903 ps of arrival);
* ``u_rebuild`` and ``u_solver`` had stages of 114 and 88 ps too much logic.

The next step registers every signal that crosses more than a quarter of
the strip, and adds timing repair to the placement stage. A trial repair on
the saved databases reached +35.6 ps on the lane and +22.6 ps on the top,
so the outlines do not limit timing.

One net of the lane, ``scan_en`` after the scan swap, has 2,333 loads. It
gets its buffer tree in the repair step.
