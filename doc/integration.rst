Integration notes
=================

These notes are for the chip team that places Ambanja-EKF between the 2x2
MIMO equalizer and the derotator. The block's behaviour at its ports is in
``doc/interface.rst``, and its internals in ``doc/specification.rst``.

Placement and neighbours
------------------------

The block is a 7:1 strip. Its south long edge faces the equalizer and takes
the symbol bus, with the bits of lane ``i`` under lane ``i``. Its north long
edge faces the derotator and carries the state word from the middle of the
strip. ``clk``, ``rst_n``, ``scan_en``, ``sym_valid`` and ``sb_cfg`` enter at
the middle of the south edge.

The block routes signals on M1 to M7. M8 and M9 carry only power, and the
chip's grid must connect to the block's M9 straps.

Clocks
------

The block has one clock port. The chip's clock controller must select the
1.1 GHz core clock or the 100 MHz scan shift clock ahead of it. Port budgets
count from the mean clock arrival at the block's port registers. You must
clock the equalizer's output registers and the derotator's input registers
at that same mean arrival, which the block's timing views state, so that the
budgets of 320 ps (symbol bus), 410 ps (``sb_cfg``) and 360 ps (state word)
hold as written.

Reset
-----

``rst_n`` is synchronous and active low, timed like a data input. Hold it low
for at least 8 cycles of ``clk``. The block is ready 80 cycles after the
first cycle in which it samples ``rst_n`` high. Until then it discards
symbols, and ``STATUS`` bit 0 reads 0.

Preview and latency
-------------------

The tracker follows polarization transients of up to 0.25 rad of Jones
rotation per 64-symbol block, which covers the fastest rotations measured
after lightning strikes on aerial fiber. It does so with a preview: while
the lanes take in a block, the top estimates from the raw symbols how far
the channel has turned, and when that step is large it derotates the block
with the preview's matrix. The preview is on after reset for every block of
at least 256 symbols over the enabled lanes that follows a block of at least
21 symbols. Otherwise the decision-directed loop alone follows about
0.06 rad per block for that block. When you change ``BLOCK_LEN`` from 20 or
fewer to a previewed length, the first block at the new length therefore
has no preview.

Two registers serve it:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Use
   * - 0x07
     - ``PREVIEW_LIMIT``
     - Test limit, reset 0x00F6_3E80. Write 0xFFFF_FFFF to turn the preview
       off.
   * - 0x15
     - ``PREVIEW_COUNT``
     - Blocks derotated with the preview's matrix, saturating. It counts
       the transients that the tracker has followed, and a few blocks at
       rest.

A previewed block waits in the lanes for the preview's verdict, so its state
word leaves 40 cycles later than without the preview (41 with seven or
eight lanes): 74 cycles plus the block's length after its last symbol at
the pins (76 with seven or eight), unless the block waits for the loop
anyway. At the full input rate with 64-symbol blocks the state words still
leave every 96 cycles. A state word can also leave one cycle later than
this rule, when the next block's preview fires in the very cycle of the
loop's increment, so the derotator must take each word when ``st_valid``
says and not at a fixed distance from the last. ``doc/interface.rst`` gives
the exact rule.

The preview also raises the spacing that short blocks need. The first
symbols of accepted blocks must be at least ``max(N + 32, F)`` cycles apart,
with ``F`` 68 with six lanes and 69 with seven or eight, and a block that
comes sooner is dropped whole. Blocks of 64 symbols at the full rate come
every 96 cycles and are never dropped.

The derotator should take the Jones matrix ``p`` and ``q`` from each state
word. The increments ``delta`` in the word are the loop's corrections
against the matrix that the block used, and they do not include the
preview's steps, so a derotator that sums the increments loses every step
that the preview made.

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels: 0.75%
for the lane partition and 2.25% for the top, because their drops add. The
analysis assumes the chip's bumps at a 50 um pitch for each rail, each bump
modeled as feed points along the M9 straps under its 16 um pad, and 2.5 mW
for each SRAM. If your bump plan differs, the block's drop figures do not
apply.

The block's M9 straps run north to south, 2 um wide at a 6 um pitch for each
rail: VSS at x = 3.432 + 6k um and VDD 3 um east of them. The assumed bumps
stand 50 um apart for each rail, with the rails staggered by 25 um in both
directions: VDD bumps centred at x = 10.432 + 50i um in rows at y = 12.1,
62.1 and 112.1 um, and VSS bumps centred at x = 35.432 + 50i um in rows at
y = 37.1 and 87.1 um. Each 16 um pad lands on the two or three M9 straps of
its rail under it, and feeds each of them at five points 4 um apart.
``scripts/bump_sources.py`` writes these points from the routed top into
``signoff/ekf_tracker.bumps.toml``, which the top's sign-off reads
(``make bumps``).

Test
----

Scan uses ``scan_en`` and ``2*NUM_LANES + 2`` chains. Chains ``2i`` and
``2i+1`` run through lane ``i``, and the last two through the top's own
registers. The kit's scan flops have only an inverting output, so a chain may
invert the pattern: the chain lengths and inversions are in the table that
``make scan-flush-lane`` and ``make scan-flush-top`` print.

Metal-only fixes
----------------

Both levels carry groups of spare cells for a functional fix after the base
layers are made: a lane holds 27 groups and the top 116, and every point of
either core where logic may go lies within 25 um of a group. The
specification's *Spare cells* section gives a group's cells and why they are
tied as they are. Every spare is named ``spare_<group>_<cell>``, and
``reports/spares.txt`` in each level's results lists the groups' centres.
No metal-only fix has been made yet, so this procedure has not been run.

A fix starts from the level's latest signed-off database, after the kit
update ECO, and goes as follows:

1. Change the RTL as a patch in ``eco/``, which make applies to a copy, and
   synthesize the copy. The equivalence check between the new netlist and
   the routed one names the registers and outputs whose logic changed.
2. Write the changed logic in the spares' functions (inverter, buffer,
   NAND2, NOR2, AOI21, OAI21, AO22 as a 2:1 mux with an inverter, and the
   flip-flop), and take the cells from the groups nearest to the nets that
   they join.
3. In a scripted stage on the routed database, take each used input off its
   tie net, and connect the used pins to the design's nets. A flip-flop's
   clock goes to the nearest leaf net of the tree. No cell is added,
   removed, moved or resized, fill included.
4. Route the touched nets alone: ``global_route -start_incremental``, remove
   the wires of every touched net (``odb::dbWire_destroy``),
   ``global_route -end_incremental``, then ``detailed_route``, extraction and
   timing. Placement, timing or design repair, the tree builder and filler
   insertion may not run, because each of them changes cells.
5. Sign the fix off with a configuration of its own: the ECO configuration's
   limits and modes, ``files.synth`` set to the new netlist, and this frozen
   table.

.. code-block:: toml

   [frozen]
   start = "build/ekf_lane_eco/final.def"
   keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
   reason = "a metal-only fix changes wires and vias alone, so every cell, fill included, keeps its master and place"

A spare flip-flop that a fix uses is on no scan chain, so its logic is not
scan tested. Timing paths through used spares are closed by the choice of
group, since no repair may add a buffer. A fix that needs more cells than
the nearest groups hold, or a faster cell than their x1 and x2 drives, needs
new base layers.

Hand-off views
--------------

You receive both levels, the lane partition (``ekf_lane``) and the top
(``ekf_tracker``), as first closed and after the kit update ECO. Make writes
the views of each level and state from its routed database into a folder of
its own:

.. list-table::
   :header-rows: 1

   * - Target
     - Folder
     - Read from
   * - ``make handoff-lane``
     - ``build/handoff/ekf_lane/``
     - ``build/ekf_lane/``
   * - ``make handoff-top``
     - ``build/handoff/ekf_tracker/``
     - ``build/ekf_tracker/``
   * - ``make handoff-lane-eco``
     - ``build/handoff/ekf_lane_eco/``
     - ``build/ekf_lane_eco/``
   * - ``make handoff-top-eco``
     - ``build/handoff/ekf_tracker_eco/``
     - ``build/ekf_tracker_eco/``

``make handoff`` builds all four. Each target first brings the routed level,
its GDS and the lane's timing views up to date, and writes its views again
only when one of its inputs has changed. The logs, and the constraints that
the top's timing models were written from, are kept in
``build/handoff/work/``. The folders are built and never committed.

Each folder holds the files below, where ``LEVEL`` is ``ekf_lane`` or
``ekf_tracker``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout with the kit's cells merged in. The top's GDS contains the
       lane's. The SRAM (``fakeregfile_64x64``) is an empty cell, because
       the kit has no layout for it.
   * - ``LEVEL.lef``
     - Abstract for placing the level as a block: its outline, its pins,
       and every layer that it uses blocked over its area. The lane's is the
       abstract that the top was built with.
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing model at one corner, each written in a session that loaded
       that corner alone. The lane's are the models that the top was built
       and timed with.
   * - ``LEVEL.v``
     - Routed netlist without fill and tap cells. The top's netlist
       contains the lanes as instances ``g_lane[i].u_lane`` of ``ekf_lane``,
       whose module is in the lane's netlist.
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Parasitics extracted from the routed layout, one file for each
       corner.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of the functional and the scan shift mode.

Corners
~~~~~~~

Use the files of a corner together:

.. list-table::
   :header-rows: 1

   * - Corner
     - Conditions
     - Liberty
     - SPEF
     - Use
   * - SS
     - 0.63 V, 100 C
     - ``LEVEL_ss.lib``
     - ``LEVEL_ss.spef``
     - Setup at 1.1 GHz
   * - TT
     - 0.70 V, 25 C
     - ``LEVEL_tt.lib``
     - ``LEVEL_tt.spef``
     - Clock slew and typical figures
   * - FF
     - 0.77 V, 0 C
     - ``LEVEL_ff.lib``
     - ``LEVEL_ff.spef``
     - Hold

The timing models were written from the level's constraints without the
driving cells and without the general derate (0.95 early, 1.05 late), so
that you apply your own drive and derate at the level above. The SRAM's own
derate is already in the lane's arcs.

The kit has one set of extraction rules and none for corners, so the three
SPEF files of a folder hold the same values, and the corners differ only in
their cell libraries. The block's sign-off extracts its slow, typical and
fast corners with that same set of rules. The closed views were extracted
with the kit's rules, and the ECO views with the rules of the kit update.
The top's SPEF contains the top's own nets. To time the top with the wires
inside its lanes, read the lane's SPEF for each lane instance under the
instance's path (``read_spef -path g_lane[i].u_lane`` in OpenSTA), as
``make flat-timing`` does.

Clock insertion
~~~~~~~~~~~~~~~

Each level's Liberty gives its clock insertion delay from ``clk`` as clock
tree path arcs, to its earliest and to its latest register. At a clock slew
of 20 ps at ``clk`` these are:

.. list-table::
   :header-rows: 1

   * - Views
     - SS
     - TT
     - FF
   * - Lane, closed
     - 177 to 202 ps
     - 134 to 153 ps
     - 107 to 131 ps
   * - Lane, ECO
     - 179 to 204 ps
     - 135 to 155 ps
     - 108 to 132 ps
   * - Top, closed
     - 436 to 510 ps
     - 336 to 398 ps
     - 278 to 337 ps
   * - Top, ECO
     - 442 to 515 ps
     - 341 to 403 ps
     - 282 to 341 ps

The top's clock tree counts the lane's insertion delay and drives each
lane's ``clk`` pin early by about that much, so that the lane's registers
are clocked together with the top's own. At SS the top's registers see the
clock about 490 ps after the edge at ``clk`` (mean), and the lanes' ``clk``
pins 200 to 225 ps before them. If you time the top from its netlist, read
the lanes by their Liberty, or by their netlist and SPEF. A lane model
without its clock tree path would put every path across a lane boundary
out by about 190 ps at SS. The top's Liberty contains the lanes already, so
for the chip you balance the neighbours' registers against its clock tree
path, as the Clocks section asks.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Clock
     - ``scan_en``
   * - Functional
     - ``LEVEL_func.sdc``
     - ``core_clk``, 909 ps
     - Held at 0 by case analysis
   * - Scan shift
     - ``LEVEL_shift.sdc``
     - ``scan_clk``, 10,000 ps
     - Free. The ``SE`` pin of every scan flop is held at 1 by case analysis

Each file holds what the timer had after reading ``constraints/LEVEL.sdc``
in that mode on the routed level, with propagated clocks and the extracted
wires at SS and FF. The case analysis on ``scan_en`` or on the scan flops'
``SE`` pins is kept in the written file, so the files are written this way
rather than copied from the source. In shift the port stays free because a
clock gate whose ``SE`` is held at 1 has no clock arc in the timer, and the
registers behind it would go untimed.
Every value is concrete. Each port budget names the clock pin of the
register nearest the mean clock arrival at both corners as its
``-reference_pin``, and the drive (``BUFx2_ASAP7_75t_L``), the load
(10 fF), the uncertainties and the derates are written out in full. Times
are in ps and capacitances in fF. Replace the drive and the load
by those of the real neighbours when you time the block in place. The
flow's own copy of the constraints, in which ``scan_en`` is a timed input,
is not handed off.

Estimates
~~~~~~~~~

The SRAM has a typical view only. Every corner reads it, with its delays
derated by 10% either way. Figures on a path through an SRAM at SS or FF
are therefore estimates: the lane's internal setup and hold on those paths,
and the minimum period and pulse width in the lane's and the top's Liberty
wherever an SRAM sets them. The port arcs of both levels pass no SRAM,
because every lane port but ``clk`` and ``scan_en`` meets a register at the
pin, and ``scan_en`` drives only the scan flops and the clock gates.

ECO views
~~~~~~~~~

The ECO views carry the kit update. No instance of a banned cell is left at
either level (the smallest-drive SLVT cells, and every four-input AOI and
OAI cell in every threshold voltage). The wires were repaired and
extracted with 10% more capacitance on M1 to M3 and 6% more on M4 to M7.
The ECO keeps the outline, the pins, the lane boundaries and the SRAM
placement, so the LEF abstracts are the same as the closed ones, and you
can put the ECO views in place of the closed views without moving the
block. Take the views of one state together, because the ECO top was built
and timed with the ECO lane.

Eight-lane derivative
---------------------

``ekf_tracker8`` is the same tracker with eight lanes, so it uses every
symbol position of the bus. You place and connect it as the six-lane top,
with the differences below.

.. list-table::
   :header-rows: 1

   * - Item
     - ``ekf_tracker8``
   * - Outline
     - 1,154.304 x 165.24 um, the symbol bits of lane ``i`` under lane ``i``
       for all eight lanes, the controls south and ``st_*`` north of the
       central region
   * - Scan
     - 18 chains, ``2i`` and ``2i+1`` through lane ``i`` and chains 16 and
       17 through the top's own registers
   * - Lanes
     - eight copies of the lane after the kit update ECO, as instances
       ``u_tracker.g_lane[i].u_lane``
   * - Kit
     - built on the updated kit from its first synthesis: no banned cell,
       wires repaired and extracted with the update's capacitance
   * - Acceptance
     - short blocks at least 69 cycles apart (``doc/interface.rst``)
   * - Latency
     - a state word 76 cycles plus the block's length after its last symbol
       for a previewed block and 35 for another, against 74 and 34 at six
       lanes
   * - Mean clock arrival at the registers
     - 719.3 ps at SS and 450.6 ps at FF after the edge at ``clk``
       (``make checks-top8``)

The mean clock arrival is later than the six-lane top's, because the far
lanes' clock pins are 601 and 640 um from ``clk`` and the top's own tree is
delayed to match them. Clock the equalizer's output registers and the
derotator's input registers at this mean, as the Clocks section asks. The
drop figures assume the same bump grid as the six-lane top, laid over the
derivative's outline; ``make bumps-top8`` writes the points into
``signoff/ekf_tracker8.bumps.toml``.

``make handoff-top8`` writes the derivative's views into
``build/handoff/ekf_tracker8/``, with the same files and corners as the
other folders. It reads the lane's ECO views, so take the lane's views from
``build/handoff/ekf_lane_eco/``. The layout comes from a clock balance stage
on the routed database (``flow/clock_balance.tcl``), whose results are in
``build/ekf_tracker8_balanced/``.
