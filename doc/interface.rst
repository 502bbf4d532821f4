Interface
=========

Ambanja-EKF (``ekf_tracker``) takes symbols and configuration packets from
the equalizer on one bus and sends a 160-bit state word to the derotator for
every block that it accepts. It contains ``NUM_LANES`` lane partitions
(``ekf_lane``, six by default). The derivative ``ekf_tracker8`` has the same
ports with eight lanes (so 18 scan chains) and uses every symbol position of
the bus. Where a figure depends on the lane count, this page gives both.
This page gives what you see at the ports and registers of both levels, the
cycle of each event, and the outcome wherever two requests meet on one
register or resource. The bit layouts of symbols, packets, state words and
read-back words are in ``doc/specification.rst`` (sections Symbol and packet
formats, and State word and read-back), and the arithmetic behind the state
word is there too.

Cycles on this page are counted at the pins. An input is in cycle ``t``
when the rising edge at the end of ``t`` samples it. An output is in cycle
``s`` when it holds its value from the rising edge that starts ``s``. The
bus carries one transfer a cycle, so a packet and a symbol never share a
cycle.

Normal operation
----------------

Hold ``rst_n`` low for at least 8 cycles. Call the first cycle with
``rst_n`` high ``h``. From cycle ``h`` the block parses configuration
packets, and from cycle ``h + 80`` it takes symbols. Symbols before that are
discarded and not counted.

You send symbols with ``sym_valid`` set, at most two valid cycles in three.
The block cuts the valid symbol cycles into blocks of ``BLOCK_LEN``
symbols. A block takes every configuration value that it uses when its
first symbol arrives, so a write whose packet is in cycle ``w`` applies to
every block whose first symbol is in a cycle after ``w``. A block whose
first symbol comes less than ``max(N' + 32, F)`` cycles after the last
accepted first symbol is dropped whole, where ``N'`` is the length of the
last accepted block and the floor ``F`` is 68 with six lanes and 69 with
seven or eight.

A block of ``N`` symbols is *previewed* when ``N`` times the number of lanes
enabled for it is at least 256, ``PREVIEW_LIMIT`` is not 0xFFFF_FFFF, both
as they stand at its first symbol, and the last block accepted since reset,
if there is one, has at least 21 symbols. An accepted block whose last symbol
is in cycle ``l`` has its state word on ``st_data``, with ``st_valid`` set,
in cycle

   ``max(l + A, w' + B) + N``

where ``w'`` is the cycle that this rule gives the previous state word since
reset, and ``A`` and ``B`` are as follows:

.. list-table::
   :header-rows: 1

   * - Lanes
     - ``A``, not previewed
     - ``A``, previewed
     - ``B``
   * - 6
     - 34
     - 74
     - 30
   * - 7 or 8
     - 35
     - 76
     - 31

The second term applies when the block waits in the lanes for the matrix of
the previous block. A previewed block's first term is 40 cycles (41 with
seven or eight lanes) later, because the block waits for the top's verdict
on its preview (``P`` in the specification, 45 or 46 cycles from its last
symbol to its issue).

There is one exception. When both terms are equal for a previewed block and
its preview fires, the previous block's state word leaves one cycle late, in
cycle ``w' + 1``. The block's own word, and every later one, keep the cycle
of the rule, which goes on from ``w'``. Nothing else of the previous word
changes.

At the highest input rate with 64-symbol blocks, a state word leaves every
96 cycles, and the first term is the later one by two cycles with six lanes
and by one with seven or eight, so no word is late. With eight lanes the
loop from a block's last contribution to the next matrix in every lane
(``L`` in the specification) is 25 cycles, and with the lane drain ``D`` it
is 32, so a 64-symbol block takes exactly ``64 + D + L`` = 96 cycles, one
more than with six lanes.

A read packet in cycle ``r`` gives one read-back word, in the first cycle
from ``r + 5`` on that carries no state word, in the order of the packets.
Under the rate limit of two valid cycles in three this is at most
``r + 7``. A read is lost only when it finds four requests queued (see
Where requests meet).

Ports of ekf_tracker
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 40 26

   * - Port
     - Dir
     - Width
     - What you see
     - In reset
   * - ``clk``
     - in
     - 1
     - Core clock in ``func``, scan shift clock in ``shift``.
     -
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, timed like a data input. Hold it low
       for at least 8 cycles.
     -
   * - ``scan_en``
     - in
     - 1
     - 0 in ``func`` and 1 in ``shift``. It reaches the scan flops and the
       test pins of the clock gates without a register.
     -
   * - ``scan_in``
     - in
     - ``2*NUM_LANES+2``
     - Scan chain inputs, connected at scan insertion. The RTL does not
       read them.
     -
   * - ``scan_out``
     - out
     - ``2*NUM_LANES+2``
     - Scan chain outputs, 0 in the RTL.
     - 0 in the RTL
   * - ``sym_valid``
     - in
     - 1
     - A transfer is on ``sym_data`` in this cycle.
     - ignored
   * - ``sb_cfg``
     - in
     - 1
     - With ``sym_valid``, the transfer is a configuration packet. It is
       ignored while ``sym_valid`` is 0.
     - ignored
   * - ``sym_data``
     - in
     - 256
     - Eight symbols, lane ``i`` in bits ``32i+31:32i``, or a packet in
       bits 47:0. Positions at or above ``NUM_LANES`` are ignored.
     - ignored
   * - ``st_valid``
     - out
     - 1
     - 1 for exactly one cycle per state or read-back word.
     - 0 from the third cycle with ``rst_n`` low until the first word
       after reset.
   * - ``st_data``
     - out
     - 160
     - The word while ``st_valid`` is 1. It keeps the last word while
       ``st_valid`` is 0.
     - In the third cycle with ``rst_n`` low, a word that is not
       defined. From the fourth, a read-back word (bits 159:158 are
       ``01`` and bits 149:32 are 0) whose address and value are not
       defined and may change while ``rst_n`` is low. From the first
       cycle with ``rst_n`` high it keeps that word until the first word
       after reset.

``st_data`` is loaded in reset because every clock gate is open while its
registers are in reset. Do not use the word that it holds then.

Ports of ekf_lane
-----------------

Every input of the lane except ``clk``, ``scan_en`` and ``scan_in`` is
registered at the pin, and every output comes from a register. The lane's
cycles below are counted at its own pins, and an output that is 0 in reset
is 0 from the third cycle with ``rst_n`` low. The top drives the lane's
inputs only as described here.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 66

   * - Port
     - Dir
     - Width
     - What you see
   * - ``rst_n``
     - in
     - 1
     - Reset from the top, three cycles behind the top's pin. The lane
       acts on it one cycle later.
   * - ``sym_valid``, ``sym_data``
     - in
     - 1, 32
     - A symbol of an accepted block. The first comes with ``cfg_first``.
   * - ``cfg_first``
     - in
     - 1
     - The first symbol of a block, accepted or dropped, is on
       ``sym_data``. The lane ignores it while ``stat_ready`` is 0.
   * - ``cfg_accept``, ``cfg_enable``, ``cfg_length``, ``cfg_alpha``,
       ``cfg_preview``
     - in
     - 1, 1, 7, 4, 1
     - Read only in the cycle of ``cfg_first``. The length is 1 to 64 and
       the update shift 1 to 8. ``cfg_preview`` is 1 for a previewed block.
   * - ``jm_valid``, ``jm_data``
     - in
     - 1, 128
     - A Jones matrix, taken in the cycle of ``jm_valid``. The top sends
       the loop's matrix once per accepted block, and a previewed block's
       matrix again with its go when the go is not sent with the loop's
       matrix. It never sends one while the lane issues a block.
   * - ``jm_go``
     - in
     - 1
     - Read only with ``jm_valid``. The matrix is the next block's own and
       that block may issue. A previewed block issues only after a go, and
       another block issues on any matrix. The top never sends a go before
       the next block's first symbol has reached it.
   * - ``acc_valid``
     - out
     - 1
     - 1 for one cycle per accepted block, whether the lane is enabled for
       it or not, and for each of the two beats of a previewed block, in
       the same cycle in every lane. Two pulses can come in consecutive
       cycles. It is 0 in reset.
   * - ``acc_kind``
     - out
     - 2
     - With ``acc_valid``: ``00`` for a block's sums, ``10`` for beat 0
       and ``11`` for beat 1 of a preview.
   * - ``acc_a11`` ... ``acc_b3``
     - out
     - 9 x 32
     - The block's sums, sign-extended from 29 bits, or a beat's preview
       sums, sign-extended from 18 or 19 bits, in the cycle of
       ``acc_valid``. They hold until the next ``acc_valid``, and the top
       reads them only in the cycle of the pulse. A pulse for a block that
       the lane is disabled for leaves the block's sums unchanged, and its
       beats are 0. After reset they are not defined until the pulse of the
       first block that the lane is enabled for.
   * - ``stat_blocks``
     - out
     - 16
     - Accepted blocks, wrapping. It is 0 in reset and counts a block from
       the second cycle after its ``cfg_first``.
   * - ``stat_drops``
     - out
     - 16
     - Dropped blocks, saturating at 0xFFFF. It is 0 in reset and counts a
       block from the second cycle after its ``cfg_first``.
   * - ``stat_ready``
     - out
     - 1
     - 0 in reset. It is 1 from the 65th cycle after the first cycle with
       ``rst_n`` high, once both statistics SRAMs are initialized. The
       first ``cfg_first`` from the top comes 80 cycles after that cycle at
       the earliest.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - As at the top. ``scan_out`` is 0 in the RTL.

Registers
---------

You reach the registers with configuration packets (opcode ``0x01`` write,
``0x02`` read). A write keeps the bits listed in the table and then applies
the range rule, so a written 0x80 gives ``BLOCK_LEN`` 1. A read returns the
stored bits with the upper bits 0. A write to a read-only or unlisted
address, and a packet with another opcode, change nothing. A read of an
unlisted address returns 0. Every register returns to its reset value while
``rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``BLOCK_LEN``
     - RW
     - 64
     - Block length in bits 6:0. 0 is taken as 1 and a value over 64 as
       64.
   * - 0x01
     - ``LANE_EN``
     - RW
     - 0xFF
     - Lane enables in bits 7:0. Bits at or above ``NUM_LANES`` read back
       as written and have no effect.
   * - 0x02
     - ``ALPHA``
     - RW
     - 4
     - Variance update shift in bits 3:0. 0 is taken as 1 and a value
       over 8 as 8.
   * - 0x04
     - ``PROC_NOISE``
     - RW
     - 0x001E_4000
     - Process noise, mantissa in bits 15:0 and exponent in bits 21:16.
   * - 0x05
     - ``DET_FLOOR``
     - RW
     - 16
     - Determinant floor in bits 6:0.
   * - 0x06
     - ``P_CLAMP``
     - RW
     - 8
     - Covariance clamp in bits 7:0, signed.
   * - 0x07
     - ``PREVIEW_LIMIT``
     - RW
     - 0x00F6_3E80
     - Preview test limit, 32 bits. 0xFFFF_FFFF turns the preview off.
   * - 0x10
     - ``STATUS``
     - R
     - ``NUM_LANES`` in bits 11:8
     - Bit 0 ready, bits 11:8 ``NUM_LANES``.
   * - 0x11
     - ``BLOCK_COUNT``
     - R
     - 0
     - Accepted blocks, 32 bits, wrapping.
   * - 0x12
     - ``DROP_COUNT``
     - R
     - 0
     - Dropped blocks, 32 bits, saturating.
   * - 0x13
     - ``HOLD_COUNT``
     - R
     - 0
     - Held blocks, 32 bits, saturating.
   * - 0x14
     - ``CLAMP_COUNT``
     - R
     - 0
     - Priors with a clamped diagonal, 32 bits, saturating.
   * - 0x15
     - ``PREVIEW_COUNT``
     - R
     - 0
     - Blocks issued with their preview's matrix, 32 bits, saturating.
   * - 0x20 + i
     - ``LANE_BLOCKS[i]``
     - R
     - 0
     - ``stat_blocks`` of lane ``i``, or 0 for ``i`` at or above
       ``NUM_LANES``.
   * - 0x30 + i
     - ``LANE_DROPS[i]``
     - R
     - 0
     - ``stat_drops`` of lane ``i``, or 0 for ``i`` at or above
       ``NUM_LANES``.

A read-back word samples its register a few cycles before it leaves. The
table gives what a word in cycle ``s`` shows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - A read-back word in cycle ``s`` shows
   * - ``BLOCK_LEN`` to ``PREVIEW_LIMIT``
     - every write whose packet was in cycle ``s - 5`` or earlier
   * - ``STATUS`` bit 0
     - 1 when ``s >= h + 83``
   * - ``BLOCK_COUNT``, ``DROP_COUNT``
     - every block whose first symbol was in cycle ``s - 5`` or earlier
   * - ``HOLD_COUNT``
     - every held block whose state word is in cycle ``s + 3`` or earlier
   * - ``CLAMP_COUNT``
     - the next prior of every block whose state word is in cycle ``s + 2``
       or earlier, when that prior was clamped
   * - ``PREVIEW_COUNT``
     - every block issued with its preview's matrix that started to issue
       in cycle ``s - 1`` or earlier, which is ``P`` cycles after its last
       symbol unless the block waited for the previous block's matrix
   * - ``LANE_BLOCKS``, ``LANE_DROPS``
     - every block whose first symbol was in cycle ``s - 8`` or earlier

A read whose word does not wait (``s = r + 5``) therefore sees every write
and every first symbol before its packet, except in ``LANE_BLOCKS`` and
``LANE_DROPS``, which count a first symbol from three cycles before the
packet on. ``STATUS`` bit 0 reads 1 for a read packet in cycle ``h + 78`` or
later, two cycles before the first symbol that the block takes.

Where requests meet
-------------------

The last column names the bench cases that make the requests meet. A case
marked none is stated but not yet driven by any case. One bench run can take
several cases in turn, and ``rotation``, ``lightning_a``, ``lightning_b``
and ``recovery`` run as the one run
``rotation,lightning_a,lightning_b,recovery``. Every case named here also
exists at eight lanes under the same name with ``_l8`` added, which the
derivative's bench runs (``reset_in_loop_l8`` runs in ``make bench-lanes``),
and ``bank_reuse_l8`` is added.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Run
   * - A write and a read of the same register
     - They can't share a cycle. A read returns every write whose packet
       came before its own. A write whose packet comes after the read's is
       seen only when the read-back word waits behind state words long
       enough for the rule ``s - 5`` above to include it.
     - ``config_readback`` for a write, then a read, and none for a read,
       then a write
   * - A write while a block is in flight
     - The block keeps every value it took at its first symbol. The next
       block uses the new value.
     - ``config_phase``
   * - A write in the cycle just before a first symbol
     - The block uses the new value.
     - ``config_phase``
   * - A write of ``PREVIEW_LIMIT`` in the cycle just before a first symbol,
       or while the block is in flight
     - The block is previewed, and its preview tested, by the limit that it
       took at its first symbol. A write just before it counts, and a later
       one applies from the next block, so a write of 0xFFFF_FFFF does not
       stop the preview of a block already started.
     - ``config_phase``
   * - A lane is disabled or enabled in the middle of a block
     - The block keeps the enables it took at its first symbol. The
       change applies from the next block.
     - ``lane_disable``, ``config_phase``, ``short_blocks``
   * - A block for which a lane is disabled
     - The lane takes no symbol into its SRAMs, leaves its statistics
       unchanged and still pulses ``acc_valid`` with its previous sums,
       which the top does not add.
     - ``lane_disable``, ``loss_of_signal``
   * - Every lane is disabled for a block
     - The block gives a state word with a zero increment.
     - ``loss_of_signal``
   * - Two symbols of one lane hit the same constellation point of one
       polarization, at any distance in the symbol stream
     - The later symbol sees the variance after the earlier symbol's
       update, as if symbols were processed one at a time in order. The
       result does not depend on the distance.
     - ``forwarding``
   * - The statistics SRAM is read and written at one address in one cycle
     - The macro returns unknown data for that read. The lane never uses
       it, because the forwarding path supplies the value.
     - ``forwarding``
   * - A block is written into a buffer bank while the block two back is
       still read from it
     - Free: the bank was released when that block started to issue, and
       the new block's writes trail its reads. The acceptance rule's floor
       keeps the new block's first symbol from reaching the lane before
       that issue starts, with one cycle to spare at every lane count.
     - ``short_loop``, ``bank_reuse_l8``
   * - A block arrives while the previous one is in the solver
     - The lanes hold it in the other bank and issue it in the cycle that
       the previous block's matrix arrives. Its word follows the latency
       rule above. The root never waits for the prior under the
       acceptance rule.
     - ``short_loop``, ``rotation``, ``workload``
   * - A first symbol arrives less than ``max(N' + 32, F)`` cycles after
       the last accepted first symbol (``F`` is 68 with six lanes and 69
       with seven or eight)
     - The whole block is dropped and counted once in ``DROP_COUNT`` and in
       every lane's ``LANE_DROPS``.
     - ``short_blocks``, ``bank_reuse_l8``
   * - A previewed block waits for the loop, whose matrix comes later
       than ``P`` cycles after the block's last symbol
     - The block issues in the cycle in which the loop's matrix reaches the
       lanes, with the preview's matrix if the preview fired. Its word
       follows the latency rule above.
     - ``config_phase``
   * - A fired preview's verdict and the loop's increment of the block
       before come in one cycle (both terms of the latency rule are equal)
     - The preview's pass takes the Jones matrix update first. The block
       issues at its time, and the state word of the block before leaves
       one cycle late, as stated above.
     - ``config_phase``
   * - A previewed block's preview sums reach the top before the matrix of
       the block before is decided, which is the preview's frame
     - The preview waits for the frame. The block still issues at the
       later of its two terms, because the block before has at least 21
       symbols and the loop's term covers the wait.
     - ``short_before``, ``short_before_l7`` and ``short_before_l8``
   * - A lane's beats of a preview and its sums of the block before are due
       in one cycle
     - The sums go first, and each beat takes the next cycle that carries no
       sums. The top hands the beats to the preview solver at the same time
       in either case.
     - ``lane_preview`` in the lane's bench
   * - The lanes' sums of one block reach the reduction tree
     - Every lane pulses ``acc_valid`` in the same cycle. The order of the
       additions is free, because the sums are exact.
     - every run
   * - A read-back word and a state word are due in the same cycle
     - The state word is sent. The read-back is sent in the next cycle
       that carries no state word.
     - none
   * - A read packet is parsed while four requests are queued
     - A read packet in cycle ``r`` is lost when four earlier reads that
       were not lost have their read-back words in cycle ``r + 4`` or
       later. Nothing else changes. Only a burst of back to back read
       packets that meets three state words can do this.
     - none
   * - A counter is read while a block changes it, ``PREVIEW_COUNT``
       included
     - The word shows the counter by the sampling rules above.
     - none
   * - ``PREVIEW_COUNT`` is read with no block in flight
     - The word counts every block since reset that was issued with its
       preview's matrix.
     - ``config_readback``, ``config_phase``, ``lightning_a``,
       ``lightning_b``, ``recovery``
   * - ``STATUS`` is read near ready
     - Bit 0 follows the sampling rule above.
     - none
   * - ``rst_n`` falls during traffic
     - A word that is due in the cycle after the first cycle with
       ``rst_n`` low is still sent. Every later word is lost, blocks in
       flight give no state word, and every register returns to its reset
       value.
     - ``reset``, ``lane_disable``, ``reset_in_loop``
   * - ``rst_n`` falls while read requests are queued
     - The requests are lost.
     - none
   * - Symbols or packets while ``rst_n`` is low
     - They are ignored.
     - ``reset``
   * - A configuration packet in cycle ``h``
     - It is parsed and takes effect. A read in that cycle is answered.
     - ``reset``
   * - Symbols in cycles ``h`` to ``h + 79``
     - They are discarded and not counted.
     - ``reset``
   * - A packet with ``sb_cfg`` set and ``sym_valid`` clear
     - It is ignored.
     - ``config_readback``
   * - A write to a read-only or unlisted address, or another opcode
     - Nothing changes.
     - ``config_readback``
