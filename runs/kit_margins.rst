Kit update trial on the closed databases
=========================================

Before the ECO, each closed database was timed once with the kit update's
wire capacitance (+10% on M1 to M3, +6% on M4 to M7) to see what margin the
ECO needs. The sign-off command's timing group ran on the ECO configurations
with the closed results, so every corner was extracted with
``build/kit/rcx_patterns.rules`` (``make kit-update``)::

    signoff run signoff/ekf_lane_eco.toml -D results=build/ekf_lane --only timing
    signoff run signoff/ekf_tracker_eco.toml -D results=build/ekf_tracker \
        -D lane_results=build/ekf_lane -D lane_signoff=build/signoff/ekf_lane --only timing

The closed layouts are those signed off at commit ``844543f`` (their DEFs
are the same as at ``43b0c86``). Both trials passed all eight timing checks. The top's trial
times the lanes with their closed views, which were written with the kit's
first extraction rules. Paths that touch an SRAM rest on its typical-only
view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, closed
     - Lane, new RC
     - Top, closed
     - Top, new RC
   * - Setup at SS
     - +26.0 ps
     - +23.4 ps
     - +19.0 ps
     - +15.2 ps
   * - Hold at FF
     - +10.8 ps
     - +11.0 ps
     - +9.7 ps
     - +10.2 ps
   * - Worst data slew at SS (limit 320 ps)
     - 248 ps
     - 250 ps
     - 232 ps
     - 241 ps
   * - Clock latency at SS, port driver counted
     - 205.9 ps
     - 208.6 ps
     - 437.1 ps
     - 445.4 ps
   * - Clock skew
     - 12.3 ps
     - 13.2 ps
     - 38.0 ps
     - 39.2 ps
   * - Port registers from the mean arrival
     - 7.0 ps
     - 7.1 ps
     - 17.0 ps
     - 17.8 ps
   * - Clock slew at TT (limit 60 ps)
     - 40.5 ps
     - 41.2 ps
     - 37.9 ps
     - 38.8 ps

The wires alone cost 2.6 ps of setup in the lane and 3.8 ps at the top, and
2.7 ps of the lane's insertion. Flat timing reads the lane's insertion at
183 to 188 ps from its pin, so the update leaves about 9 ps of the 200 ps
target. The banned cells cost more than the wires: replacing them took the
lane's global-route setup to -110 ps before repair (``runs/eco.rst``). The
ECO therefore repairs setup at both levels and keeps the routed margins of
5 ps (setup) and 10 ps (hold), and it may not rebuild the clock tree, whose
skew is within 2 ps of the closed one.
