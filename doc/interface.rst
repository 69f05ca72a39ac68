=======================
Subiaco-RP interface
=======================

.. sectnum::

The top, ``subiaco_rp``, has ``N_LANES`` tuple ports on valid/ready, an AXI4-Lite slave for
configuration and statistics, two clocks, two resets and the scan ports. Each tuple port is served
by its own lane, ``rp_lane``, which is a hardened block with its own ports. This document gives
every port and register and the outcome wherever two requests can meet. N stands for ``N_LANES``
(planned 8), and widths are given for N = 8 where they depend on it. The function behind the ports
is described in the Subiaco-RP specification.

Top ports
=========

.. list-table:: Ports of ``subiaco_rp``
   :header-rows: 1
   :widths: 22 6 14 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900.9 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by 2, rising edges aligned with those of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 16 ``clk`` cycles
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite reset (ARESETn), active low, at least 8 ``axi_clk`` cycles
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 8N+8 (72)
     - ``clk``
     - chain inputs, bits [8j+7:8j] to lane j, [8N+7:8N] the top's own chains
   * - ``scan_out``
     - out
     - 8N+8 (72)
     - ``clk``
     - chain outputs, same assignment
   * - ``tin_valid``
     - in
     - N
     - ``clk``
     - tuple in valid, bit j for lane j
   * - ``tin_ready``
     - out
     - N
     - ``clk``
     - tuple in ready
   * - ``tin_key``
     - in
     - 64N (512)
     - ``clk``
     - key, lane j on bits [64j+63:64j]
   * - ``tin_rid``
     - in
     - 64N (512)
     - ``clk``
     - row ID, lane j on bits [64j+63:64j]
   * - ``tout_valid``
     - out
     - N
     - ``clk``
     - tuple out valid
   * - ``tout_ready``
     - in
     - N
     - ``clk``
     - tuple out ready
   * - ``tout_key``
     - out
     - 64N (512)
     - ``clk``
     - the tuple's key as it came in (not normalized)
   * - ``tout_rid``
     - out
     - 64N (512)
     - ``clk``
     - the tuple's row ID
   * - ``tout_part``
     - out
     - 5N (40)
     - ``clk``
     - destination partition, lane j on bits [5j+4:5j]
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``axi_clk``
     - write address (bytes)
   * - ``s_axil_awprot``
     - in
     - 3
     - ``axi_clk``
     - ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axi_clk``
     - byte strobes; only whether any bit is set counts
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``axi_clk``
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ``axi_clk``
     - read address (bytes)
   * - ``s_axil_arprot``
     - in
     - 3
     - ``axi_clk``
     - ignored
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data, 0 with SLVERR
   * - ``s_axil_rresp``
     - out
     - 2
     - ``axi_clk``
     - read response, OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - read data handshake

Tuple ports
-----------

A tuple moves at a ``clk`` edge at which valid and ready are both high. Once the block raises
``tout_valid`` it holds it and the tuple unchanged until ``tout_ready`` takes it, except when
``rst_n`` is asserted. The scan engine must do the same on ``tin``. ``tin_ready`` can fall in any
cycle. Every lane returns its tuples in the order it took them, none lost and none repeated, with
``tout_key`` and ``tout_rid`` equal to what came in. A tuple taken at edge t can leave at edge
t + 20 at the earliest, and does so when ``tout_ready`` is high throughout. With every ``tin_valid``
and ``tout_ready`` high, every lane takes and returns one tuple per cycle.

``tin_ready`` is low during ``rst_n`` and until every lane has finished its initialization. When a
lane stops accepting, because of ``CTRL.pause`` or backpressure, the top still takes tuples until its
input register and its ``S_SKID`` skid entries are full, and then lowers ``tin_ready``. Those tuples
wait in the top and enter the lane when it accepts again.

AXI4-Lite slave
---------------

The read and write channels are independent. The slave holds one write address and one write
data, takes AW and W in either order or in the same cycle, and keeps each channel's ready low while
it holds one. A write goes ahead once both are held and no response is waiting, and takes effect
at the ``axi_clk`` edge at which ``bvalid`` rises. Likewise the slave holds one read address, and a
read returns the value at the edge at which ``rvalid`` rises. A testbench must not assume a fixed
latency. Address bits [1:0] are ignored, and
``awprot`` and ``arprot`` are ignored. A write with ``wstrb`` equal to 0 has no effect and gets OKAY
at any address and in any state.

Registers
=========

Register map
------------

All registers are 32 bits wide. Every register except ``ID`` is core-side: while the core is in
reset or any lane has not finished initialization, an access to it gets SLVERR, a write has no
effect and a read returns 0. An unmapped address gets SLVERR. A write to a read-only register has
no effect and gets OKAY. Unused bits read 0. Reset values apply after ``rst_n``, and ``axi_rst_n``
alone changes no register.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 18 7 8 55

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52500008
     - 0x5250_0000 + ``N_LANES``; never SLVERR
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``pause``, [2:1] ``key_type`` (0 unsigned, 1 signed, 2 IEEE 754 binary64, 3 string
       prefix); for type 2, minus zero sorts as plus zero and every NaN as one NaN above plus
       infinity
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [0] ``init_done`` (all lanes), [1] ``paused_empty`` (all lanes), [2] rebalancer busy,
       [3] epoch pending, [4] count select, [5] table select, [6] splitter write allowed
   * - 0x00C
     - ``EPOCH_CMD``
     - WO
     -
     - a write with [0] = 1 requests one epoch marker; reads 0
   * - 0x010
     - ``EPOCH_LEN``
     - RW
     - 0
     - cycles between timer markers, 0 = off, nonzero values below 1,024 act as 1,024 (reads
       return the value written)
   * - 0x014
     - ``EPOCH_COUNT``
     - RO
     - 0
     - epoch markers issued, wraps at 2^32
   * - 0x018
     - ``SWAP_COUNT``
     - RO
     - 0
     - swap markers issued, wraps at 2^32
   * - 0x01C
     - ``EPOCH_DEFERRED``
     - RO
     - 0
     - epoch requests that arrived while the rebalancer was busy or a marker was pending, wraps
   * - 0x020
     - ``SPLIT_INDEX``
     - RW
     - 0
     - [8:0] heap index, level l node n at (2^l - 1) + n; 511 changes no splitter
   * - 0x024
     - ``SPLIT_DATA_LO``
     - RW
     - 0
     - splitter bits [31:0]
   * - 0x028
     - ``SPLIT_DATA_HI``
     - RW
     - 0
     - splitter bits [63:32]; a write sends {HI, LO} to ``SPLIT_INDEX`` in every lane if
       allowed, else gets SLVERR, changes nothing and counts in ``SPLIT_REFUSED``
   * - 0x02C
     - ``SPLIT_REFUSED``
     - RO
     - 0
     - splitter writes refused, wraps
   * - 0x030
     - ``REBAL_CYCLES``
     - RO
     - 0
     - ``clk`` cycles of the last rebalance, from the drain to the swap marker, taken at its swap
       marker
   * - 0x034
     - ``LAST_TOTAL_LO``
     - RO
     - 0
     - T of the last rebalance, bits [31:0], taken when its pass 1 ends
   * - 0x038
     - ``LAST_TOTAL_HI``
     - RO
     - 0
     - T bits [43:32] in [11:0]
   * - 0x100 + 8p
     - ``STAT_CUR_LO[p]``
     - RO
     - 0
     - partition p (0 to 31), current epoch, bits [31:0]; the read latches bits [47:32]
   * - 0x104 + 8p
     - ``STAT_CUR_HI[p]``
     - RO
     - 0
     - [15:0] bits [47:32] latched by the last read of ``STAT_CUR_LO[p]``
   * - 0x200 + 8p
     - ``STAT_LAST_LO[p]``
     - RO
     - 0
     - partition p, last closed epoch, bits [31:0]; the read latches bits [47:32]
   * - 0x204 + 8p
     - ``STAT_LAST_HI[p]``
     - RO
     - 0
     - [15:0] bits [47:32] latched by the last read of ``STAT_LAST_LO[p]``

Register notes
--------------

``STATUS`` answers only once every lane has finished initialization, so ``init_done`` reads 1
whenever the read gets OKAY. Software polls ``STATUS`` until it gets OKAY after a reset.
``paused_empty`` means that ``pause`` has reached every lane and no tuple is inside any lane.
Splitter write allowed ([6]) is ``CTRL.pause`` set, every lane done and paused and empty, and at
least ``PAUSE_ROUND_TRIP`` ``clk`` cycles since the last write to ``CTRL``. Bits [4] and [5] are the
top's select registers. A read shows the core's status as it stood at one ``clk`` edge from
``STATUS_AGE`` cycles before the edge at which ``rvalid`` rises up to that edge.

``SPLIT_REFUSED`` counts only writes refused because splitter writes were not allowed, not those
refused while the core was in reset or initializing. A splitter write that got OKAY applies to
every tuple that enters a lane after ``pause`` is cleared. Splitters are in the normalized key
space, and a heap index maps to the levels as 0 to 30 (flip-flops, levels 0 to 4), 31 to 62
(level 5), 63 to 126 (level 6), 127 to 254 (level 7) and 255 to 510 (level 8).

For binary64 keys both zeros normalize to 0x8000_0000_0000_0000 and every NaN, of either sign and
with any payload, to 0xFFF8_0000_0000_0000, so the keys of each class take one leaf whatever the
splitters (Subiaco-RP specification, key normalization). ``ID`` reads 0x52500008 in every release
and does not tell them apart, because each release replaces the one before as the hand-off.

Each statistics count saturates at 2^48 - 1. Every ``LO`` register has its own latch for the
upper bits, so reads of other partitions between a ``LO`` and its ``HI`` do no harm. A latch reads
0 after reset. ``STAT_CUR`` is the bank of the current count select and ``STAT_LAST`` the other
one. The tuples are counted as they leave the lanes, so under backpressure on ``tout`` the tuples
in the top's output register and skid buffer are counted but not yet delivered.

Lane ports
==========

Every lane port is synchronous to ``clk`` and registered inside the lane. The top registers every
lane port on its side too.

.. list-table:: Ports of ``rp_lane``
   :header-rows: 1
   :widths: 26 6 6 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized and registered by the top
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, tied low in RTL
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - tuple in handshake
   * - ``in_key``, ``in_rid``
     - in
     - 64, 64
     - tuple in
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - tuple out handshake
   * - ``out_key``, ``out_rid``
     - out
     - 64, 64
     - tuple out, ``out_key`` the original key
   * - ``out_part``
     - out
     - 5
     - destination partition
   * - ``cfg_key_type``
     - in
     - 2
     - key type, level
   * - ``cfg_pause``
     - in
     - 1
     - pause, level: the lane stops accepting (``in_ready`` low) and drains
   * - ``cfg_split_write``
     - in
     - 1
     - splitter write strobe, one cycle
   * - ``cfg_split_index``
     - in
     - 9
     - heap index, 0 to 510
   * - ``cfg_split_data``
     - in
     - 64
     - splitter value, normalized key space
   * - ``reb_count_sel``
     - in
     - 1
     - count select, level, taken by tuples at lane cycle 0
   * - ``reb_table_sel``
     - in
     - 1
     - table select, level, taken by tuples at lane cycle 0
   * - ``reb_cnt_read``
     - in
     - 1
     - counter read strobe, to the closed bank pair (~count select)
   * - ``reb_cnt_clear``
     - in
     - 1
     - with ``reb_cnt_read``: write zero to the word after reading it
   * - ``reb_cnt_addr``
     - in
     - 8
     - {leaf[8], leaf[7:1]}: bank of the pair, then word
   * - ``reb_cnt_data``
     - out
     - 64
     - [31:0] count of the even leaf, [63:32] of the odd leaf
   * - ``reb_map_write``
     - in
     - 1
     - remap write strobe, to the shadow table (~table select)
   * - ``reb_map_addr``
     - in
     - 7
     - word, leaf[8:2]
   * - ``reb_map_data``
     - in
     - 64
     - entry e (leaf[1:0] = e) on bits [16e+15:16e]
   * - ``reb_map_mask``
     - in
     - 4
     - entry write mask, bit e for entry e
   * - ``sts_init_done``
     - out
     - 1
     - initialization finished
   * - ``sts_paused_empty``
     - out
     - 1
     - paused and no tuple in the lane, only after initialization
   * - ``sts_count_drained``
     - out
     - 1
     - no tuple in flight carries count select ``sts_count_drained_sel``, where a tuple is in flight
       until its counter write is done and it has left the output register or skid entry at ``out``
   * - ``sts_count_drained_sel``
     - out
     - 1
     - the select that flag refers to (~current count select)
   * - ``sts_table_drained``
     - out
     - 1
     - no tuple in flight, up to its remap read, carries table select ``sts_table_drained_sel``
   * - ``sts_table_drained_sel``
     - out
     - 1
     - the select that flag refers to (~current table select, the shadow)
   * - ``sts_out_fire``
     - out
     - 1
     - a tuple left the lane's output this cycle (``out_valid`` and ``out_ready``)
   * - ``sts_out_part``
     - out
     - 5
     - its partition
   * - ``sts_out_sel``
     - out
     - 1
     - its count select

Tuple ports are on the lane's south edge and all others on its north edge. A tuple taken at
``in`` at edge t can leave at ``out`` at edge t + 18 at the earliest (``LANE_DEPTH``).

After reset the lane writes zero to its four counter banks, the uniform map to both remap tables
and the uniform splitters to every level, and then raises ``sts_init_done`` within 300 cycles.
``in_ready`` is low during reset, initialization and pause. The lane accepts a splitter write only
while ``cfg_pause`` is high, initialization is done and no tuple is inside; it ignores any other.
``reb_cnt_data`` holds the word in the third cycle after the cycle in which ``reb_cnt_read`` is high
(``CNT_READ_LATENCY`` = 3), and holds it until the next read. The ``reb_*`` ports and the select
inputs act in every cycle, whether the tuple path is held or not. The lane sets a clear flag at
every change of its table select, and the next tuple to enter lane cycle 0 takes the flag as its
clear bit and resets it.

Timing figures
==============

These figures are fixed by the top's registers and crossings and are exact for a given
``N_LANES``. The marker offsets are used by the rule in the Subiaco-RP specification, section 3.2.

.. list-table:: Timing figures of the top
   :header-rows: 1
   :widths: 18 64 18

   * - Name
     - Meaning
     - Value
   * - ``K_CMD``
     - from the edge at which ``bvalid`` rises for an ``EPOCH_CMD`` write to the first ``tin``
       handshake edge in the new epoch, rebalancer idle and nothing pending
     - 3
   * - ``K_LEN``
     - from the edge at which ``bvalid`` rises for the write that makes ``EPOCH_LEN`` nonzero to
       the first ``tin`` edge of the first timer epoch, less L_eff
     - 2
   * - ``K_DEFER``
     - from the first ``tin`` edge using a new table to the first ``tin`` edge in the deferred
       epoch
     - 1
   * - ``K_SWAP``
     - from the first ``tin`` edge of an epoch to the first ``tin`` edge using the table of its
       rebalance, less ``REBAL_CYCLES``, with every ``tin_valid`` high and no backpressure
     - 24
   * - ``STATUS_AGE``
     - ``clk`` cycles by which the core's status that a read returns can precede the edge at which
       ``rvalid`` rises
     - 4
   * - ``PAUSE_ROUND_TRIP``
     - ``clk`` cycles between the ``axi_clk`` edge at which a ``CTRL`` write takes effect and the
       first such edge at which a splitter write can take effect; effects fall on ``axi_clk``
       edges, so the first accepted ``SPLIT_DATA_HI`` write takes effect 8 cycles after the
       ``CTRL`` write
     - 7
   * - ``S_SKID``
     - skid entries per lane and direction at the top
     - 1
   * - ``R_ASSERT``
     - ``clk`` edges after the assertion of ``rst_n`` at which a tuple can still be taken or
       delivered, before ``tin_ready`` and ``tout_valid`` are low
     - at most 5
   * - ``A_ASSERT``
     - ``axi_clk`` edges after the assertion of ``axi_rst_n`` before the ready outputs, ``bvalid``
       and ``rvalid`` are low
     - at most 5
   * - ``A_RELEASE``
     - ``axi_clk`` edges after the release of ``axi_rst_n`` before the ready outputs rise
     - at most 5

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or resource, or says that
the order is free. Cases that the design keeps apart say why they never meet. Where a register
write is named, w is the ``clk`` edge at which ``bvalid`` rises for it.

.. list-table:: Meeting points
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A tuple's counter write and a rebalancer read or clear
     - Never meet. Tuples count in the bank pair of their count select and the rebalancer uses the
       other pair, and it starts only once every lane reports drained for that pair's select.
   * - Two tuples to one leaf on either side of an epoch marker, back to back
     - Each counts in its own bank. The forward compare includes the bank, so no value is
       forwarded between them.
   * - A shadow table write and a tuple's remap read
     - Never meet. Writes go to the table that is not selected, and pass 2 starts only once every
       lane reports drained for that table's select.
   * - ``reb_map_write`` in the cycle in which ``reb_table_sel`` changes at the lane port
     - The write goes to the table not selected by the select taken at the same edge. The
       rebalancer never does this, because it swaps only after its last write has landed.
   * - ``reb_cnt_read`` in the cycle in which ``reb_count_sel`` changes at the lane port
     - The read goes to the pair not selected by the select taken at the same edge. The rebalancer
       never does this.
   * - ``reb_cnt_read`` of a word within 3 cycles after a clear of the same word
     - The data returned is undefined. The rebalancer reads each word once per pass, and the
       passes are 256 cycles apart.
   * - A table select change and a tuple entering lane cycle 0 in the same cycle
     - The tuple takes the select that the lane's own register holds at that edge. The first tuple
       that enters after the register changes carries the clear bit, also after several changes
       with no tuple between them.
   * - A tuple with the clear bit held at the spray stage
     - Offsets change only when the tuple advances. They are cleared before that tuple uses one.
   * - A splitter write and pause
     - Allowed only as in the register notes; otherwise SLVERR, no change, counted. At the lane a
       write is ignored unless paused, initialized and empty.
   * - ``SPLIT_DATA_HI`` written right after ``CTRL`` (pause set or cleared)
     - SLVERR and counted within ``PAUSE_ROUND_TRIP`` cycles of the ``CTRL`` write, because the
       lanes' status is not yet current.
   * - A splitter write while the rebalancer is busy
     - Allowed if the pause conditions hold. The splitters and the rebalancer share no resource,
       but the counts of that epoch then mix two sets of leaves.
   * - A ``CTRL.key_type`` change with tuples in flight
     - Without backpressure a tuple whose ``tin`` edge is at or after w takes the new type, and an
       earlier one the old type. A tuple that waited in the top or the lane's input stage across
       the change can take either. Software changes it while paused and empty.
   * - ``CTRL.pause`` set while tuples arrive
     - Tuples taken up to w + 2 can still enter the lanes. Later ones fill the top's input register
       and skid entry and wait there until pause is cleared.
   * - An epoch request (``EPOCH_CMD`` or the timer) while the rebalancer is busy
     - Held as pending (``STATUS[3]``) and counted in ``EPOCH_DEFERRED``. The marker is issued after
       the swap marker, ``K_DEFER`` after it at the ports.
   * - An epoch request while one is pending
     - Merged into the pending one and counted in ``EPOCH_DEFERRED``. One marker is issued.
   * - An ``EPOCH_CMD`` write and a timer expiry in the same cycle
     - One marker. ``EPOCH_COUNT`` increments once, and ``EPOCH_DEFERRED`` increments once if the
       rebalancer is busy or a marker is pending, else not at all.
   * - An ``EPOCH_LEN`` write while the timer runs
     - The count goes on from the last marker and is compared with the new length, so a length
       below the count reached makes a request at once. Writing 0 stops the timer, and a request
       already made stands. A write whose ``bvalid`` rises 3 or fewer ``clk`` cycles before the
       first ``tin`` edge of a timer marker may leave that marker standing; an earlier one acts on
       it.
   * - An epoch marker and a swap marker in the same cycle
     - Never happens. A deferred epoch marker follows its swap marker by one cycle, and every
       tuple takes both selects at lane cycle 0, so each marker's rule holds alone.
   * - The statistics clear at an epoch marker and a tuple counted in the same cycle
     - The clear goes to the new select's bank and the count to the tuple's bank, and both take
       effect. No tuple of the cleared bank's epoch is left in flight.
   * - A read of ``STAT_*_LO`` while the count increments
     - ``LO`` and the latched upper bits come from one sample at one ``clk`` edge, so the pair is
       consistent. Whether that edge's increment is in the sample is free.
   * - A read of ``STAT_*_HI`` with no ``LO`` read before it
     - Returns the latch, 0 after reset.
   * - A count at its maximum and a further tuple
     - The count stays at 2^48 - 1. A leaf counter in a lane stays at 2^32 - 1.
   * - An AXI write and read to one register, ``bvalid`` and ``rvalid`` rising at the same edge
     - The read returns the value before the write. A read whose ``rvalid`` rises later returns
       the new value, except for fields that come from the core, which can show the core's status
       of up to ``STATUS_AGE`` ``clk`` cycles before the edge at which ``rvalid`` rises.
   * - AW and W in the same cycle, W before AW, or AW before W
     - All accepted. The write goes ahead once both are held, and ``bvalid`` rises at the edge at
       which it takes effect.
   * - ``bready`` low
     - ``bvalid`` stays high. The slave takes one more AW and W (its readies stay high until it
       holds them), which wait until the response has been taken. Reads go on.
   * - ``rst_n`` asserted during an AXI access to a core-side register
     - The access gets either OKAY, having taken effect before the reset cleared it, or SLVERR with
       data 0. Later accesses get SLVERR until initialization ends. ``ID`` always gets OKAY.
   * - ``axi_rst_n`` asserted during an AXI access
     - A write that took effect (``bvalid`` rose) before the reset reached the handshake state,
       which can be up to ``A_ASSERT`` edges after the assertion, stays in effect and its response
       is lost. A write still held, with AW, W or both, has no effect. A read is abandoned.
   * - An access presented in the first cycle after ``axi_rst_n`` ends
     - Taken when the ready rises, at most ``A_RELEASE`` cycles later, and handled normally.
   * - An access presented in the first cycle after ``rst_n`` ends
     - ``ID`` gets OKAY. Core-side registers get SLVERR until every lane has finished
       initialization.
   * - A tuple offered on ``tin`` in the cycles after ``rst_n`` is asserted
     - Taken only while ``tin_ready`` is still high, within ``R_ASSERT`` edges, and then discarded
       with everything inside. A tuple offered on ``tout`` and not yet taken is withdrawn.
