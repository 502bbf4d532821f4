Lane clock tree, routing and GDS
================================

The placed lane of ``runs/place_repaired.rst`` was taken through the clock
tree, routing and the GDS merge (commit ``1e8eb0f``), and then through the
timing and layout groups of the sign-off command.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS SS
     - Setup WNS FF
     - Hold WNS FF
   * - Tree, before repair
     - -14.6 ps
     - -38.2 ps
     - +143.2 ps
     - -26.1 ps
   * - Tree, repaired
     - +24.3 ps
     - +27.0 ps
     - +146.9 ps
     - +12.0 ps
   * - Routed, extracted
     - +24.0 ps
     - +24.4 ps
     - +147.9 ps
     - +10.8 ps

The tree has 196 ps of insertion at SS from its root buffer (190.6 to
202.3 ps) and 11.7 ps of skew, and the three SRAMs are clocked within
3.2 ps of the registers' mean arrival. The router left no violation, and
global routing no overflow. The lane has 35,956 cells after the tree and
repair, 5.9% of them SLVT, and 635 hold buffers.

A first attempt took the SRAMs' clock pins off before the tree, as is usual
on this kit. The statistics SRAMs' clock gate then had no other sinks, the
tree clocked both SRAMs more than 200 ps late, arrivals spread over 860 ps,
setup missed by 898 ps and hold repair added 5,267 buffers. The SRAMs now
stay on their gates' nets.

A first sign-off trial with a hold margin of 6 ps in the flow passed with
only +0.12 ps of hold at FF on ``sym_data[10]`` into its pin register,
because sign-off's extraction clocks those registers 6 to 9 ps earlier than
the flow does. The margin is now 12 ps, which cost 96 buffers.

Sign-off, groups slack, clocks, electrical, placement and routing:

::

    PASS  placement    4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    figures: setup_slack_ns=0.0285 hold_slack_ns=0.0056 clock_skew 13.8 ps

Sign-off reads 202.3 ps of clock latency, which counts the modelled driver
of the ``clk`` port. Against the plan's target of 200 ps of insertion this
is met only when counted from the lane's first buffer (196 ps), and it
stays open until the project's own flat-timing script measures it.
