First synthesis of both levels
==============================

The first synthesis counted both levels at full size, so that the lane
count could be chosen from the count (design review row R7). It ran at the
slow corner (SS, 0.63 V, 100 C) with a 909 ps clock, the lane flat and the
top with eight lanes as black boxes, on the RTL of commit ``7967035`` (lane)
and ``745cf8f`` (top).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top, own cells
   * - Cells
     - 31,799
     - 60,263
   * - Registers
     - 3,151
     - 7,482
   * - Cell area (um2, SRAMs aside)
     - 4,858
     - 8,106
   * - SLVT share
     - 7.4%
     - 5.3%
   * - Worst slack, synthesis estimate
     - +3 ps
     - +16 ps

The lane is 33% over the plan's 24,000 cells. Most of it is
``lane_contrib`` (about 20,600 cells), which forms 22 products per symbol
and weights 36 terms. The top is far over the plan's 17,000: the solver
counts about 24,000 cells, of which 16,000 are its twelve shared
multipliers, ``jones_rebuild`` about 18,000 with its 16 real products, and
the six reduction stages about 9,900.

Totals by lane count, with the top recounted at each count:

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - Top
     - Total
   * - 6
     - 55,721
     - 246,515
   * - 7
     - 57,686
     - 280,279
   * - 8
     - 60,263
     - 314,655

Six lanes come nearest the planned 209,000 cells, so ``NUM_LANES`` is 6.
The total is still 18% over the plan. No function was cut to approach it.

The first contribution arithmetic, with 36 weighted products of 16 x 13
bits, gave 32,566 cells for the lane. Moving the weight after the product
(22 shared products and shift-and-add weights) saved only 2.5%, because 36
floor shifters and weighting adders took most of the saving back. Both
figures are synthesis estimates, and every path that crosses an SRAM pin
rests on the SRAM's typical-only view, so those slacks are estimates too.

The leakage price in synthesis was raised after a first try gave 33% SLVT
cells in the lane, over the limit of 25%. At the new price the share is
7 to 8%, for 0.8% more area, with the clock still met.
