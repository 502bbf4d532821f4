Interface
=========

This page describes what you see at the ports and registers of
``ekf_tracker`` and of its lane partition ``ekf_lane``, fully enough to
verify the block from. Port lists, packet and word formats and the register
map are in ``doc/specification.rst`` (sections Ports, Symbol and packet
formats, Registers, State word and read-back), and the rules there are not
repeated here. This page adds the order of events at the ports and the
outcome wherever two requests meet on one address or resource.

Normal operation
----------------

After reset and the 80-cycle initialization, you send symbols on
``sym_data`` with ``sym_valid`` set, at most two valid cycles in three. The
block cuts them into blocks of ``BLOCK_LEN`` symbols. For every accepted
block, one state word leaves on ``st_data`` with ``st_valid`` set for one
cycle. At the highest input rate with 64-symbol blocks, a state word leaves
every 96 cycles, and the first one leaves a fixed number of cycles after the
block's last symbol (see ``doc/pipeline.rst``).

You configure the block with packets on the same bus (``sym_valid`` and
``sb_cfg`` set). A write takes effect for every block whose first symbol
arrives in a later cycle. A read queues a read-back word, which leaves on
``st_data`` between state words.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two symbols of one lane hit the same constellation point of one
       polarization, at any distance in the symbol stream (1, 2, ... cycles
       of issue apart)
     - The later symbol sees the variance after the earlier symbol's update,
       exactly as if symbols were processed one at a time in order. Its
       weight comes from that variance, and its own update is applied on
       top. The result does not depend on the distance.
   * - The statistics SRAM is read and written at one address in one cycle
     - The macro returns unknown data for that read. The lane never uses it:
       the value comes from the forwarding path instead. The state words are
       those of the sequential rule above.
   * - A block is written into a buffer bank while the block two back is
       still read from it
     - Free: the bank was released when that block started to issue, and the
       new block's writes trail its reads, so every symbol is read before it
       is overwritten.
   * - A read-back word and a state word are ready in the same cycle
     - The state word is sent. The read-back is sent in the next cycle that
       carries no state word. A read-back is sent at most seven cycles after
       its request.
   * - Five read requests arrive while four are queued
     - The fifth is lost, and nothing else changes.
   * - A configuration write arrives in the cycle before a block's first
       symbol, or any earlier cycle
     - The block uses the new value.
   * - A configuration write arrives in the cycle of a first symbol's
       neighbour, that is after the first symbol
     - The block uses the old value, and the next block the new one. A
       write during a block never changes that block.
   * - A first symbol arrives less than ``max(N' + 32, 48)`` cycles after the
       last accepted first symbol
     - The whole block is dropped and counted once in ``DROP_COUNT`` and in
       every lane's ``LANE_DROPS``.
   * - ``rst_n`` falls during traffic
     - Every block in flight is lost without a state word, queued read-backs
       are lost, and every register returns to its reset value. Symbols are
       discarded until ready.
   * - A configuration packet in the first cycle after ``rst_n`` rises
     - It is parsed and takes effect. A read in that cycle is answered.
   * - Symbols in the first cycle after ``rst_n`` rises
     - They are discarded and not counted, because the block is not ready.
   * - A lane is disabled while a block is in flight
     - The block in flight keeps the enables it took at its first symbol.
       The change applies from the next block.
