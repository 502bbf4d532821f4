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
