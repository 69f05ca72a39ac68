==========================
Subiaco-RP specification
==========================

.. sectnum::

Subiaco-RP is the adaptive histogram range partitioner of the query offload chip. It takes eight
streams of 128-bit tuples (64-bit key, 64-bit row ID) at 1.11 GHz and returns every tuple with a
5-bit destination partition, one of the 32 peer nodes. A lane finds the tuple's leaf by a 512-leaf
range search on the normalized key, counts it, and maps the leaf to a partition through a remap
table. Every epoch the rebalancer at the top merges the lanes' leaf counts, cuts their prefix sum
into 32 equal shares and writes the result into every lane's shadow remap table, which is swapped in
at one marker in all lanes.

The ports and registers are specified in the Subiaco-RP interface. Figures marked (est.) are
estimates, and a measured figure names the run that gave it.

Structure
=========

.. table:: Names

   ============================  ==============================================================
   Item                          Name
   ============================  ==============================================================
   Top module, sign-off level    ``subiaco_rp``
   Lane module, sign-off level   ``rp_lane`` (hardened, every instance identical)
   Sizing parameter              ``N_LANES`` in package ``rp_pkg``, planned 8, accepted 5 to 8
   Clocks                        ``clk`` (core), ``axi_clk`` (AXI4-Lite)
   Modes                         ``func``, ``shift``
   Resets                        ``rst_n`` (core and configuration), ``axi_rst_n`` (AXI4-Lite)
   ============================  ==============================================================

The top instantiates ``N_LANES`` lanes with no parameter override. Lane j serves tuple port j. The
top also holds ``rp_tuple_io`` (pin registers and skid buffers of every lane), ``rp_epoch`` (the
markers), ``rp_rebalancer``, ``rp_stats`` (per-partition statistics), ``rp_regs`` (AXI4-Lite slave
and register file on ``axi_clk``) and ``rp_reset``.

Tuple path
==========

Pipeline
--------

Every lane port is registered on both sides of the boundary. The top adds exactly one register
stage on each side of the lane, and its skid entries are bypassed while empty. A tuple whose
``tin`` handshake is at ``clk`` edge t can leave at the ``tout`` handshake at edge t + 20 at the
earliest, which is the latency with no backpressure.

.. table:: Lane pipeline (``LANE_DEPTH`` = 18)

   ==========  ===============================  ================================================
   Lane cycle  Unit                             Work
   ==========  ===============================  ================================================
   0           ``rp_lane_in``                   input register and skid buffer, takes the count
                                                and table selects, sets the clear bit
   1           ``rp_norm``                      order-preserving key map
   2 to 6      ``rp_search`` levels 0 to 4      splitters in flip-flops, one level a cycle
   7, 8        level 5                          address to two ``fakeram_32x46``, compare
   9, 10       level 6                          ``fakeregfile_64x64``, compare
   11, 12      level 7                          ``fakeram7_128x64``, compare
   13, 14      level 8                          ``fakeram_256x64``, compare, gives the leaf
   15          ``rp_remap``, ``rp_counters``    remap and counter read addresses
   16          ``rp_spray``                     entry to partition
   17          ``rp_lane_out``                  output register and skid buffer
   ==========  ===============================  ================================================

Backpressure holds a lane's tuple path by one registered advance signal, which enables the clock
gate of every stage. A macro on the tuple path is read only when the advance signal and the stage's
valid bit are both high, so no read happens in a held cycle and every macro keeps the word it last
read for the tuple waiting on it. No counter write and no round-robin offset change happens while
the lane is held. The rebalancer's traffic and the select inputs are never held, because they use
only the closed counter banks and the shadow table, which no tuple in flight touches.

Key normalization
-----------------

The normalizer maps the key so that unsigned order of the result is the order of the key type
(``CTRL.key_type``). Since release 1.3 the binary64 keys that the query engine treats as equal
share one image, which is the only difference from release 1.2's map.

.. table:: Key types

   ====  ==========================  ===================================================
   Code  Type                        Normalized key
   ====  ==========================  ===================================================
   0     unsigned                    unchanged
   1     signed two's complement     bit 63 inverted
   2     IEEE 754 binary64           minus zero and NaNs replaced first (below); then
                                     negative: all bits inverted; positive: bit 63
                                     inverted
   3     string prefix               bytes reversed, so that key byte 0 (the first
                                     character) becomes the most significant byte
   ====  ==========================  ===================================================

For key type 2 the normalizer first replaces the keys of two classes by one key each. Minus zero
(0x8000_0000_0000_0000) becomes plus zero, and every NaN (exponent all ones and fraction nonzero,
of either sign, quiet or signalling, with any payload) becomes the quiet NaN
0x7FF8_0000_0000_0000. The order map then gives both zeros the image 0x8000_0000_0000_0000 and every
NaN the image 0xFFF8_0000_0000_0000, above plus infinity (0xFFF0_0000_0000_0000). Keys that the
query engine treats as equal therefore always fall in one leaf and get one base partition and
span. Only the normalized key changes: the key that leaves the lane is the key that came in.

The binary64 order is then minus infinity, the negative normal and denormal values, both zeros,
the positive denormal and normal values, plus infinity, and last every NaN. Infinities, denormals
and every other value keep release 1.2's image.

.. table:: Binary64 images of release 1.2 and release 1.3

   =====================  ==========================  =====================  =====================
   Key                    Value                       Image, release 1.2     Image, release 1.3
   =====================  ==========================  =====================  =====================
   0xFFF0_0000_0000_0000  minus infinity              0x000F_FFFF_FFFF_FFFF  unchanged
   0x8000_0000_0000_0001  largest negative denormal   0x7FFF_FFFF_FFFF_FFFE  unchanged
   0x8000_0000_0000_0000  minus zero                  0x7FFF_FFFF_FFFF_FFFF  0x8000_0000_0000_0000
   0x0000_0000_0000_0000  plus zero                   0x8000_0000_0000_0000  unchanged
   0x0000_0000_0000_0001  smallest positive denormal  0x8000_0000_0000_0001  unchanged
   0x7FF0_0000_0000_0000  plus infinity               0xFFF0_0000_0000_0000  unchanged
   0x7FF0_0000_0000_0001  signalling NaN              0xFFF0_0000_0000_0001  0xFFF8_0000_0000_0000
   0x7FF8_0000_0000_0000  quiet NaN                   0xFFF8_0000_0000_0000  unchanged
   0xFFF8_0000_0000_0000  negative quiet NaN          0x0007_FFFF_FFFF_FFFF  0xFFF8_0000_0000_0000
   0xFFFF_FFFF_FFFF_FFFF  negative NaN                0x0000_0000_0000_0000  0xFFF8_0000_0000_0000
   =====================  ==========================  =====================  =====================

Two cases show what release 1.2 got wrong. With the level-0 splitter at 0x8000_0000_0000_0000,
the image of 0.0, release 1.2 sent minus zero left and plus zero right, so the two zeros took
different leaves. And the NaN 0xFFF8_0000_0000_0000, the default NaN of common processors, mapped
below minus infinity while 0x7FF8_0000_0000_0000 mapped above plus infinity, so two NaNs landed at
opposite ends of the key space. In release 1.3 both pairs share an image.

Since the classes collapse, no binary64 key maps to 0x7FFF_FFFF_FFFF_FFFF, to 0x0000_0000_0000_0000
through 0x000F_FFFF_FFFF_FFFE, or to 0xFFF0_0000_0000_0001 through 0xFFFF_FFFF_FFFF_FFFF other than
0xFFF8_0000_0000_0000. A leaf that holds only such images gets no binary64 key. Equal images are
also why the order of binary64 keys is no longer strict: a bench that checks it allows equality.

Release 1.3 changed nothing else. Ports, the register map with ``ID``, the latency, the other key
types and the splitter format are as in release 1.2. ``ID`` reads 0x52500008 in every release, so
software cannot tell the releases apart. Each release replaces the one before as the hand-off, and
no system is meant to hold two.

Splitter search
---------------

The search walks a complete binary tree of 511 splitters in the normalized key space. Node n of
level l has heap index (2^l - 1) + n and children 2n and 2n + 1 at level l + 1. The search goes
right where the normalized key is greater than or equal to the node's splitter, so a key equal to
a splitter goes right. The nine decisions form the leaf, 0 to 511, most significant first. Levels 0
to 4 (31 splitters, 1,984 flip-flops) are in flip-flops, and levels 5 to 8 are one SRAM each.
Every SRAM level takes two cycles: the compare result is registered, and the next level's address
comes from that register.

Leaf counters
-------------

Every lane counts the tuples of each leaf in 32-bit saturating counters. There are four banks:
the count select picks the bank pair in which tuples count, and the rebalancer reads and clears the
other pair. A tuple's counter read address is latched at the end of lane cycle 15, the data is
registered at the end of 16, incremented in 17 and written at the end of 18. The macro returns
old data on a read at the edge of a write to the same word, so a tuple would miss the writes of the
three tuples ahead of it. The increment therefore takes the value of the tuple one ahead directly,
and the values of the tuples two and three ahead (the latter held for one cycle after its write)
are merged into the cycle-16 data register. Every forward compare matches bank, word and half, so
the count select is part of it and a tuple never takes a count across an epoch marker.

Remap table and spray
---------------------

A remap entry is 16 bits: ``[4:0]`` base partition, ``[9:5]`` span minus 1, ``[15:10]`` zero. A
leaf with span 1 goes to its base and leaves the offsets unchanged. A heavy leaf (span above 1)
goes to base + r, where r is the lane's round-robin offset for that base. The offset steps through
0 to span - 1, one step for each tuple of the leaf, and wraps to 0. The lane keeps 32 offsets of 5 bits, indexed by base. Two heavy
leaves never share a base, because a heavy leaf crosses the share boundary at the end of its base
partition and the next leaf starts beyond it.

The first tuple that a lane accepts after any change of its table select carries a clear bit. When
that tuple reaches the spray stage, all 32 offsets are cleared before it uses one. This holds in a
lane that was idle across one or several swaps, because the bit travels with the tuple and no
select comparison is needed.

Balance bound
-------------

Plain round-robin gives each partition of a span the same part of the heavy leaf, so the load is
as balanced as the cut, not exactly equal. Take the counts of the epoch from which the table was
cut, a share S = T / 32, and a heavy leaf with count c and span s. Its prefix interval covers s
shares, so c / s is at most S (plus one tuple). Partition k then receives at most S, plus
c / s + ``N_LANES`` tuples for each heavy leaf whose span begins or ends at k, less the tuples of
that leaf whose prefix position falls inside share k. The ``N_LANES`` term covers the rounding of
each lane's own round-robin. A partition inside a span carries about one share, an end partition
less than two shares plus that rounding, and a partition where the spans of two heavy leaves meet
less than three.

As an example, take T = 32,000 (S = 1,000) with one leaf of 28,800 tuples (90%) at prefix
P = 1,600, and light leaves of 20 tuples before and after it. The heavy leaf gets base 1 and span
30, and each of partitions 1 to 30 receives 960 of its tuples. Partitions 1 and 30 also keep 600
tuples of light leaves each, so they carry 1,560 tuples, about 1.55 shares, while partitions 2 to
29 carry 960 and partitions 0 and 31 carry 1,000.

Epochs and markers
==================

Markers
-------

Two markers reach every lane at one ``clk`` edge, through registers of equal depth, as changes of
two select levels that every lane samples in every cycle, held or not. The epoch marker flips the
count select and the swap marker flips the table select. A tuple takes both selects at lane
cycle 0 and keeps them, so a tuple in flight at a marker finishes on the counters and the table
that it entered with, and all lanes split their streams at the same edge.

Epoch markers come from a write of 1 to ``EPOCH_CMD[0]`` and from the epoch timer. With
``EPOCH_LEN`` nonzero, the timer issues a marker every L_eff cycles, where L_eff is ``EPOCH_LEN``
or 1,024 if that is larger. The timer counts ``clk`` cycles from the last epoch marker, whatever
its source, or from the time ``EPOCH_LEN`` became nonzero. On reaching L_eff it makes one request
and waits for the marker. A new nonzero length does not restart the count but applies to the count
in progress, so a length below the count already reached makes a request at once. A request that
arrives while the rebalancer is busy is held as pending and counted in ``EPOCH_DEFERRED``. A request that arrives while one is pending is merged
into it and also counted. The pending marker is issued once the rebalancer has issued its swap
marker, one cycle after it. An ``EPOCH_CMD`` write and a timer expiry that reach the epoch unit in
the same cycle make one marker. An epoch marker and a swap marker never fall in the same cycle.

Marker rule at the ports
------------------------

A tuple belongs to the new epoch (or uses the new table) if it enters lane cycle 0 after the
lane's select has changed. Without backpressure a tuple enters lane cycle 0 exactly one cycle after
its ``tin`` handshake, so the split is fixed by the ``tin`` handshake edge t of every lane alike.
The offsets named below are listed with their values in the Subiaco-RP interface, section 4.

.. table:: Which tuples fall after a marker (no backpressure)

   ====================================  ===========================================================
   Marker                                Tuples after the marker
   ====================================  ===========================================================
   ``EPOCH_CMD`` write, rebalancer idle  t >= w + ``K_CMD``, where w is the edge at which
                                         ``bvalid`` rises for the write
   First timer marker                    t >= w + ``K_LEN`` + L_eff, where w is the edge at which
                                         ``bvalid`` rises for the write that makes ``EPOCH_LEN``
                                         nonzero
   Next timer marker                     t >= t_0 + L_eff, where t_0 is the first edge of the
                                         previous epoch, whatever its source
   ``EPOCH_LEN`` written while the       t >= max(e, w + 4), where e is the edge that the two rows
   timer runs                            above give for the new length, and w is the edge at which
                                         ``bvalid`` rises for the write
   Deferred epoch marker                 t >= t_s + ``K_DEFER``, where t_s is the first edge of
                                         the swap that ends the busy rebalance
   Swap marker, every ``tin_valid``      t >= t_0 + ``K_SWAP`` + ``REBAL_CYCLES``, where t_0 is the
   high                                  first edge of the epoch that started the rebalance
   ====================================  ===========================================================

Under backpressure a tuple can wait in the top's input register and skid entry and in the lane's
input stage after its ``tin`` handshake, and it takes the selects of the cycle in which it leaves
the input stage. The rule then becomes: every tuple with t at or after the edge in the table is after
the marker, a tuple before it is before the marker unless it waited in those buffers across the
change (at most four tuples of a lane), and every lane's stream splits
at exactly one point in its ``tin`` order. A testbench that holds ``tout_ready`` low can locate
the split from the outputs and check that one edge fits every lane. The swap row also needs steady
traffic, because the drain time depends on the tuples in flight at the epoch marker, and the timer
row holds while no marker is deferred.

Rebalancer
----------

After an epoch marker the rebalancer waits until every lane reports drained for the closed count
select and for the shadow table select. Each flag carries the select it refers to, so a flag left
from the previous epoch never counts. The shadow table must be drained before pass 2 writes it,
because a lane held across the last swap can still hold tuples that read it. The rebalancer then
makes two passes over the 256 counter words of the closed bank pair, in all lanes at once. Pass 1
sums the lanes' counts per leaf and forms the total T. Pass 2 forms the prefix P_i
ahead of leaf i and, with c_i the merged count, writes entry i to the shadow table of every lane,
four entries to a word, and clears the counter words it reads::

    base_i = min(31, floor(32 * P_i / T))
    last_i = min(31, floor(32 * (P_i + c_i - 1) / T))   if c_i > 0, else base_i
    span_i = last_i - base_i + 1

T = 0 gives the uniform map (leaf i to base i >> 4, span 1). Merged counts are 35 bits wide, T is
44 bits and the thresholds are 49 bits. The cut is computed by stepping a partition index k and
comparing 32 P_i with the threshold (k + 1) T, not by division. Once the last remap write has reached
every lane, the rebalancer issues the swap marker. It does not wait for the active table to drain,
so a swap happens under steady traffic. ``REBAL_CYCLES`` records the cycles from the drain to the
swap marker, and ``LAST_TOTAL`` records T.

Statistics
----------

``rp_stats`` counts, for each of the 32 partitions, the tuples leaving the lanes (the lanes'
output taps) in two 48-bit saturating banks indexed by the count select that each tuple carries.
At an epoch marker the bank of the new select is cleared, because it held the epoch before last. No tuple
of that epoch can still be in flight, because the marker waits for the rebalancer and the
rebalancer waits for the drain. The current bank is read as ``STAT_CUR``, the other as
``STAT_LAST``. ``STAT_LAST`` is final once the swap marker of the rebalance that the epoch marker
started has been issued (``SWAP_COUNT`` has incremented).

Initialization and configuration
--------------------------------

After reset every lane writes zero to its four counter banks, the uniform map to both remap tables
and the uniform splitters, node n of level l holding (2n + 1) 2^(63 - l), to every splitter level.
Until software programs it, a key therefore goes to leaf ``key[63:55]`` of its normalized value and
to partition ``key[63:59]``. The largest memory, the 256-word level-8 SRAM, takes one word a cycle
and the others are written in parallel. A lane then raises ``sts_init_done``, and ``tin_ready``
stays low until every lane has done so. ``tin_ready`` rises, and core-side registers answer OKAY,
at most 300 ``clk`` cycles after ``rst_n`` is released.

Splitters are written by a broadcast to every lane (``SPLIT_DATA_HI``). A write is allowed only
while ``CTRL.pause`` is set, every lane reports init done and paused and empty, and at least
``PAUSE_ROUND_TRIP`` cycles have passed since the last write to ``CTRL``. The last condition covers
the status that is still on its way back from the lanes after a pause write. Any other splitter
write gets SLVERR and is counted in ``SPLIT_REFUSED``. A splitter written with OKAY applies to every
tuple that enters after pause is cleared.

Clocks, resets and test
=======================

Clocks
------

.. table:: Clocks

   ===========  ================================  =============  ===================================
   Clock        Period                            Port           Source
   ===========  ================================  =============  ===================================
   ``clk``      900.9 ps in ``func``,             ``clk``        the chip's clock unit
                5.0 ns in ``shift``
   ``axi_clk``  1,801.8 ps in ``func``,           ``axi_clk``    ``clk`` divided by 2 in the chip's
                5.0 ns in ``shift``                              clock unit
   ===========  ================================  =============  ===================================

Every rising edge of ``axi_clk`` is aligned with a rising edge of ``clk`` at the ports. The clocks
are related, and every path between them is timed as a single-cycle ``clk`` path, with no
synchronizer. A signal from ``clk`` to ``axi_clk`` logic is a level or a handshake and never a
one-cycle pulse, because ``axi_clk`` samples only every other ``clk`` edge. An event from
``axi_clk`` to ``clk`` logic, such as a register write strobe, is seen at two ``clk`` edges, so
the ``clk`` side takes it as a toggle or an edge and makes exactly one ``clk`` pulse of it.

The top's ``clk`` tree enters at the west edge and feeds the top's own registers and each lane's
``clk`` pin. It is balanced against each lane's insertion delay, taken from the lane's timing view,
so that the registers on both sides of the lane boundary see the same arrival. The ``axi_clk``
tree is balanced to the ``clk`` tree, because the paths between them are timed as same-edge paths.

The port budgets are the scan engine's and count from the clock arrival at the top's own port
registers, the arrival that chip integration balances its clock tree to. For each clock and
corner the reference is the top register (lane registers and clock gates left out) whose arrival
lies nearest the mean of the top's registers. Sign-off, the routed repair stage and flat timing
all use that definition. The signed-off build gives these arrivals from the clock ports:

.. table:: Clock arrival at the top's port registers (runs 115 and 118, commit f8b99d3)

   ===========  ==========  ==========  ==========
   Clock        SS          TT          FF
   ===========  ==========  ==========  ==========
   ``clk``      541.5 ps    407.9 ps    332.5 ps
   ``axi_clk``  533.4 ps    399.9 ps    322.2 ps
   ===========  ==========  ==========  ==========


Clock gating uses the kit's integrated clock gate (RVT or LVT) behind ``rp_icg``, with its test
enable on ``scan_en``. The gated groups are the splitter flip-flops of each level, each pipeline
stage group of a lane (enabled by the advance signal), the per-partition statistics and the
register file. Every gate's enable includes the synchronous reset and the initialization writes,
so that no gated flip-flop misses its reset.

Resets
------

Both resets are asserted asynchronously at their ports. Each is synchronized by two flip-flops in
its own domain (``rp_sync``) and then used as a synchronous reset. ``rst_n`` resets the core, the
lanes (one register per lane at the top, then a registered fan-out inside the lane) and the
configuration registers. The configuration logic on ``axi_clk`` takes the synchronized core reset,
which is safe because the clocks are related. ``axi_rst_n`` is the fabric's ARESETn and resets only
the AXI4-Lite handshake state.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 18 30 30 22

   * - Part
     - ``rst_n`` alone
     - ``axi_rst_n`` alone
     - Both
   * - Tuple ports
     - ``tin_ready`` and ``tout_valid`` low, tuples inside discarded, ``tin_ready`` high again
       after initialization
     - unaffected
     - as ``rst_n``
   * - Lanes
     - reset, then initialized
     - unaffected
     - as ``rst_n``
   * - Registers, markers, rebalancer, statistics
     - reset values, both selects 0, a rebalance in progress abandoned
     - unaffected, the timer and a rebalance go on
     - as ``rst_n``
   * - AXI4-Lite handshake
     - unaffected, accesses to core-side registers get SLVERR until initialization ends, ``ID``
       reads OKAY
     - ready outputs, ``bvalid`` and ``rvalid`` low, an access in progress abandoned
     - ready outputs low until ``axi_rst_n`` is released, then as ``rst_n``

The resets can be released in either order, and the clocks must run while they are asserted.
The exact outcomes of an access or a tuple that meets a reset are given in the Subiaco-RP
interface, section 5.

The minimum length of ``rst_n`` is 16 ``clk`` cycles. The reset needs two edges to pass the
synchronizer and up to three register stages (est.) to reach every lane flip-flop, and every
flip-flop then needs one edge with reset asserted. The configuration logic on ``axi_clk`` must see
two of its own edges, which are four ``clk`` cycles. That makes nine cycles, and we take 16 to
leave room for fan-out stages that placement may add. The minimum length of ``axi_rst_n`` is 8
``axi_clk`` cycles: two for the synchronizer, one register stage and one edge for the handshake
state, doubled for margin.

Scan
----

Every flip-flop is a scan flip-flop. Each lane has 8 chains on ``scan_in[7:0]`` and
``scan_out[7:0]``, and the top has 8 chains of its own, with the ``axi_clk`` flip-flops on chains of
their own. Chains are stitched by placement order and never cross a lane boundary. ``scan_en`` is
held at 0 by case analysis in ``func``. In ``shift`` it is timed as an input with its port budget,
so the switches between shift and capture are checked at the shift period into every scan
flip-flop and clock gate. In ``shift`` the tester pulses ``clk`` and ``axi_clk`` together at
200 MHz. A lane chain holds about 750 flip-flops (6,000 over 8
chains, est.), so one load takes about 3.8 us. The scan ports stand in the RTL of both levels, with
outputs tied low until stitching, so that the lane's RTL and LEF have the same pins.

Floorplan
=========

Lane
----

.. table:: Lane area (est.)

   ===========================================  ============
   Item                                         Area (um2)
   ===========================================  ============
   11 macros (table below)                      3,119
   6,000 scan flip-flops at 0.36 um2            2,160
   29,000 other cells at 0.085 um2              2,465
   Total placed area                            7,744
   Core at 62% utilization                      12,490
   ===========================================  ============

Utilization here is placed cell and macro area over core area. The outline is 66 x 200 um
(13,200 um2), which leaves room for the core margin and row rounding. The standard cells then fill
about 46% of the area outside the macros.

.. table:: Lane memories

   =================  ========================  =====  ===============  =====================================
   Use                Macro                     Count  Size (um)        Organization
   =================  ========================  =====  ===============  =====================================
   Splitter level 5   ``fakeram_32x46``         2      6.08 x 11.20     key bits 63:32 and 31:0, upper 14
                                                                        bits of each word zero
   Splitter level 6   ``fakeregfile_64x64``     1      8.36 x 28.00     1R1W
   Splitter level 7   ``fakeram7_128x64``       1      16.72 x 21.60
   Splitter level 8   ``fakeram_256x64``        1      16.72 x 42.00
   Leaf counters      ``fakeregfile_128x64``    4      8.36 x 33.60     bank {count select, leaf[8]}, word
                                                                        leaf[7:1], half leaf[0], masked write
   Remap tables       ``fakeregfile_128x64``    2      8.36 x 33.60     table = table select, word leaf[8:2],
                                                                        entry leaf[1:0], masked write
   =================  ========================  =====  ===============  =====================================

That is 11 macros per lane and 88 in all. Every macro has all its pins on its west edge on M4, so
every macro faces the logic and none faces the back of another. A west column, mirrored so that the
pins face east, holds from south to north the two remap tables and splitter levels 6, 7 and 8
(158.8 um high, 16.72 um wide). An east column, pins facing west, holds the two level-5 SRAMs and
the four counter banks (156.8 um high, 8.36 um wide). That leaves a middle of about 41 um for the
search pipeline and the tuple delay line, with the splitter flip-flops in the south third. Tuple
pins are on the lane's south edge and all others on its north edge. The lane routes on M1 to M6.
Its grid has M1 and M2 rails with M5 and M6 straps, and its supply pins are on M6.

Every lane signal port gets 60% of the period as its outside delay (540.5 ps in ``func``), so the
lane keeps 360 ps inside. That is enough because every lane port meets a register next to its pin,
while the top's side carries the longer wires from the bands and, for the broadcast ports, across
the row.

Top
---

The eight lanes stand in one row, lane 0 at the west, with 8 um plain channels (no cells) between
them. The row is 8 x 66 + 7 x 8 = 584 um wide. With a 4 um margin on each side the die is 592 um
wide, and the 2:1 outline makes it 296 um high.

.. table:: Top, south to north (est.)

   =================  ===========  ==============================================================
   Band               Height (um)  Content
   =================  ===========  ==============================================================
   South margin       4
   South band         56           tuple pins, ``rp_tuple_io``, the reordering wires
   Lane row           200          eight lanes, 8 um channels
   North band         32           ``rp_regs`` at the west end next to the AXI4-Lite pins, then
                                   ``rp_rebalancer`` and ``rp_stats``, facing the lanes' north
                                   edges
   North margin       4
   =================  ===========  ==============================================================

The top routes on M1 to M7. Power is on M8 and M9 straps over the whole die, joined to the lanes'
M6 pins and to the top's own grid through M7. The requirements put the top's power on M8 and M9,
but the lanes' supply pins are on M6, and a via stack from M8 reaches M6 only through M7. M7
therefore carries supply straps too: a VDD and a VSS strap of 0.64 um, 0.48 um apart, every
5.4 um, which cross every lane and take each M8 strap down to the lane pins below. On the 64 nm M7
track pitch the pair covers about 22 of the 84 tracks in each 5.4 um, about 26% of M7, and leaves
the rest to signal routing (M7 carries about 3% of the top's global-route demand). The top's own
cells have M1 and M2 rails and M5 and M6 straps. The M5 straps stand every 5.4 um. In the side margins beside the
lane row each rail meets a strap of its net at every other column, alternating from rail to rail:
a rail is fed every 10.8 um, and a strap column takes half the M4 tracks that a via stack at every
rail would take. In both bands a rail meets a stack at every fourth column, and is fed every 21.6 um, because
global routing of the top had left its last tracks over capacity in those columns. The control,
scan, clock and AXI4-Lite pins are on the west edge. The outline becomes final once the first synthesis gives the lane area.

Outline as placed
-----------------

The first synthesis gave a lane far smaller than the estimate (3,083 um2 of cells after the scan
swap, against 4,625 um2 above), so the outlines were derived again from the scan netlist by the
flow's outline script. At 62% starting utilization the lane is 54.43 x 192.24 um (core
52.27 x 190.08 um, 61.9% at the floorplan). Its height is set by the macro columns, so the narrower
lane leaves the top wider margins rather than a larger north band.

.. table:: Outlines as placed (run 4 of the runs table, commit 39907bd)

   ============================  ===================  ================================================
   Level                         Die (um)             Bands and channels (um)
   ============================  ===================  ================================================
   ``rp_lane``                   54.43 x 192.24       macro columns 16.72 (west) and 8.36 (east) wide
   ``subiaco_rp``                576.72 x 288.36      south 56.16, lane row 192.24, north 39.96,
                                                      channels 8.21, side margins 41.9
   ============================  ===================  ================================================

Placement puts ``rp_regs`` at the west end of the north band next to the AXI4-Lite pins, then
``rp_stats`` and then ``rp_rebalancer`` to the east. The plan had the rebalancer before the
statistics. We left the order to the placer, because no path between the units needs it since the
rebalancer's merge was pipelined (run 3 of the runs table).

Top outline of release 1.2
--------------------------

Release 1.1 kept the planned bands on a 576.72 x 288.36 um die. Its lane row is 496.37 um wide
(eight lanes of 54.864 um and seven channels of 8.208 um), so the 2:1 rule left about 40 um of
margin at each side, and the bands held 10,557 um2 of cells at 10% (south) and 26% (north) density.
The top's cells therefore do not size the bands. The wires that run along them do.

The lane row is fixed and the die is 2:1, so the height H = S + 192.24 + N of the south band, the
lane and the north band sets the whole outline. The width 2H must hold the row with a core margin
and a few sites at each side, which needs H of at least 252 um. The die is 2H x H, so each um of
band height costs about 4H, some 1,090 um2 of die. The bands are therefore made as low as their
wiring allows, and the side margins follow from 2:1.

Only M2, M4 and M6 run horizontally. After the router's 25% reserve, a 0.57 um gcell row holds 25
or 26 horizontal tracks (11 on M2, 8 or 9 on M4, 6 on M6), about 45 tracks per um of band height.
M2 counts: in global route it carries about a third of the crossing wires (353 of 1,099 at the
middle of release 1.1's south band), between the rails and the cells' pins. The south band carries the 1,060 tuple wires that cross the die (section South band) with their
repeaters, about 1,100 to 1,200 wires at its busiest cut. The north band carries about as many: the
lanes' counter read data to the rebalancer, the statistics, the configuration writes and the scan
chains all run along the row. Spread evenly, 1,135 wires would need 25 um of band.

They are not spread evenly. Next to the pins (17.1 um from the die edge, where the tuple pins and
their 2,120 port buffers stand, and 18.4 um from the lane row's north edge, its 4.32 um halo
included) each band holds about 640 of them, and there the busiest gcell rows are at capacity: the
95th percentile of their edge use is 21 to 25 of 24 to 26 tracks. The rest of the band carries the
remainder.

.. table:: Horizontal wires at each band's busiest cut, global route

   =====  ==============  ===========  =====  =========================  =====================
   Band   Layout          Height (um)  Wires  Next to the pins           Rest of the band
   =====  ==============  ===========  =====  =========================  =====================
   South  release 1.1     56.16        1,135  538, 69% of capacity       597, 34%
   South  release 1.2     40.50        1,198  641, 82%                   557, 52%
   North  release 1.1     40.12        1,070  617, 74%                   453, 46%
   North  release 1.2     40.50        1,079  638, 76%                   441, 44%
   =====  ==============  ===========  =====  =========================  =====================

Global route closed where the rest of a band ran at about half of its capacity. As an estimate,
the south band then needs its 17.1 um next to the pins and about 560 wires at 22.8 tracks per um,
41.7 um in all, and the north band its 18.4 um and about 440 wires, 37.7 um in all. Band heights
around these estimates were tried on the placement grid of 0.54 um, each taken to global route
(runs 91 to 107 of the runs table), and the smallest outline that closed has both bands at 40.5 um.
A south band of 36.72 or 38.88 um left 11 to 17 gcell edges over capacity, all in the rows next to
the pins, and a north band of 36.72 um left 4 to 23, most of them in the rows above the lanes' halo. With a
north band of 33.48 um global route left 1,119 edges over capacity. Only the chosen outline was
taken on to detailed routing and sign-off, since the others already fail the flow's aim of no
overflow at global route.

.. table:: Top outline of release 1.2

   ============================  ===========================================================
   Item                          Figure
   ============================  ===========================================================
   Die                           546.48 x 273.24 um (149,320 um2, 10.2% below release 1.1)
   South band                    40.50 um, rows from 6.48 um above the edge
   Lane row                      192.24 um high, 496.37 um wide, from x = 25.06 um
   North band                    40.50 um
   Side margins                  25.06 um each
   Channels                      8.21 um
   South-edge pins               2,120 tuple pins on M5, 0.256 um apart
   West-edge pins                261 pins on M4, 1.035 um apart
   ============================  ===========================================================

The side margins follow from 2:1. The west margin takes the fan-in of the west-edge pins, about
940 um2 of cells in release 1.1, which comes to about 19% density at 25 um. The row stays centred,
because the longest reordering wires are lane 0's outputs and lane 7's inputs, and a shift to
either side lengthens one of them. The power grid keeps its M5 straps every 5.4 um. In both bands
a rail meets a via stack of its net at every fourth strap column (every 21.6 um), and in the side
margins beside the lane row at every other one. The pins keep their order, but their positions
along the edges move with the narrower die; the hand-off's pin tables give them.

South band
----------

Each lane has 130 tuple-in wires (128 data, valid, ready) and 135 tuple-out wires (128 data,
5 partition, valid, ready), so eight lanes have 2,120 wires to reorder from lane order to the pin
order of the scan engine. The pins of tuple-in lie in the west half of the edge and those of
tuple-out in the east half, while lanes 0 to 3 stand in the west half. The tuple-in wires of lanes
4 to 7 (520) and the tuple-out wires of lanes 0 to 3 (540) therefore cross the middle of the die,
1,060 in all, on M2, M4 and M6, the only horizontal layers. The planned 56 um band had 1,166 M4 and
875 M6 tracks, so the crossing wires would take about half of them (est.). In global route M2 takes
about a third of them too, and the 40.5 um band of release 1.2 holds them (section Top outline of
release 1.2). The band keeps a low cell density in its middle for the repeaters. A wire runs up to
592 um in the plan, about 300 ps buffered at SS (est.), and up to about 560 um on the die of
release 1.2.

The reordering can sit on either side of the pin registers. At the ports, an input has
900.9 - 405 - 27 = 469 ps left and an output 900.9 - 360 - 27 = 514 ps. Between the pin register
and the lane, the top has the 540 ps outside share of the lane budget less the uncertainty. Both
hold the 300 ps of wire.

Power and static drop
---------------------

.. table:: Power and drop (est. unless marked otherwise)

   ============================================  ===========================================
   Item                                          Figure
   ============================================  ===========================================
   SRAM power per lane (2 mW per macro)          22 mW (specification value)
   Lane power                                    32 to 36 mW
   Lane row                                      256 to 288 mW
   Density over a lane                           3.0 to 3.4 W/mm2
   Static drop per rail, lane                    0.75% (5.3 mV at 0.7 V), specification value
   Static drop per rail, top                     2.25% (15.8 mV at 0.7 V), specification value
   Bumps per rail                                40 um grid, VDD and VSS offset by 20 um in
                                                 both axes, 16 um pads on M9
   Load per bump                                 about 4.2 mW, 6 mA per VDD bump in the plan;
                                                 about 8.3 mW, 11.8 mA per VDD bump in release
                                                 1.2 (753.5 mW over 91 bumps)
   Bumps per rail over the die                   about 105 in the plan; 91 VDD and 78 VSS on
                                                 the die of release 1.2
   ============================================  ===========================================

The 3% static drop per rail is shared out between the levels, because their drops add. The lane is
small and fed from its own M6 pins, so it takes 0.75%. The top carries the current from the bumps
through M9, M8 and M7 to the lane pins and takes 2.25%. Both are checked at the typical corner with
2 mW per SRAM macro. Sign-off's drop check adds these 2 mW to the power that each macro's Liberty
view gives, so each SRAM loads the grid with about 7 mW in all. The drop was judged at that higher
load, and the measured figures are therefore conservative. The bumps are the top's sign-off sources. At a 50 um pitch the top drop comes
out at about 2.0 to 2.5%, which is why we ask for 40 um (Subiaco-RP integration notes, section 1). A
trial top is run through the drop check before the outline is frozen.

Budgets and margins
===================

.. table:: Budgets

   =============================  ===================  =====================  ===================  ===========================
   Budget                         Planned              Corrected plan         Limit                Margin (corrected plan)
   =============================  ===================  =====================  ===================  ===========================
   Latency, ``tin`` to ``tout``   20 cycles            20 cycles              22 cycles            2 cycles
   Throughput                     8 tuples per cycle   8 tuples per cycle     8,000 per 1,000      none, every lane every
                                                                                                   cycle
   Lane cells, synthesized        35,000 (est.)        about 14,900           70,000               4.7 x
   Lane cells, placed             not planned          about 20,900           none                 none
   Top cells, synthesized         45,000 (est.)        about 46,700           60,000               1.3 x
   Top cells, placed              not planned          about 68,900           none                 none
   Whole design, placed           310,000 (est.)       about 236,000 and 88   none                 none
                                                       SRAMs at 8 lanes
   Epoch marker to swap, no       about 600 (est.)     about 600 (est.)       1,024 cycles         about 400 cycles
   lane held
   Channels between lanes         8 um                 8.21 um                12 um                3.8 um
   =============================  ===================  =====================  ===================  ===========================

The corrected plan gives the sizes that synthesis and placement measured once the RTL was
complete (lane run 24, top run 29 of the runs table), rounded. Cells exclude taps, fill, buffers
and ties at synthesis. The whole design stays below the first estimate because each lane's logic
is far smaller than estimated (section Sizing parameter). Nothing was added to reach the estimate.

The latency is one top register, 18 lane cycles and one top register. The top's cell estimate comes
from its units (pin registers and skids, statistics, repeaters, hold buffers) and lies above the
requirements' 30,000 but within the limit.

The rebalance time follows from one counter word per cycle in both passes. In pass 2 the cut takes
the two leaves of a word in one cycle (a base and a last query each), and the reads slow down only
when a leaf crosses several thresholds, because each partition index steps once a cycle and moves
forward at most 31 times in a pass.

.. table:: Rebalance time (est.)

   ==========================================================  ==========
   Step                                                        Cycles
   ==========================================================  ==========
   Drain of the closed count select (no lane held)             about 20
   Pass 1, 256 counter words, one a cycle                      256
   Counter read latency, lane port registers, adder tree       about 10
   Total and start of pass 2                                   a few
   Pass 2, 256 counter words, one a cycle                      256
   Extra threshold steps, 31 for each of the two indices       at most 62
   Cut, last remap write landed, swap                          about 15
   Total, epoch marker to swap marker                          about 560 to 630
   ==========================================================  ==========

A rebalance therefore takes about 600 cycles after the drain (est.), and ``REBAL_CYCLES`` counts
that part. With no lane held, an epoch marker must be followed by its swap marker within 1,024
cycles, so that timer markers at the floor of 1,024 are never deferred. A cut of one leaf a cycle
in pass 2 would still fit, at about 850 cycles. One 16-bit entry per write would have made pass 2 at
least 512 cycles of writes; four entries per masked word write keep them to 128.

Sizing parameter
================

``N_LANES`` is planned at 8 and accepted from 5 to 8. The first synthesis of the full RTL
(slow corner, RVT and LVT, registers kept) gave these counts:

.. table:: First synthesis

   ===========================  ============  =========  ===========
   Level                        Cells         Registers  Planned
   ===========================  ============  =========  ===========
   ``rp_lane`` (one)            14,349        6,459      35,000
   ``subiaco_rp`` (own logic)   44,997        13,363     30,000
   Whole design, 8 lanes        159,789       65,035     310,000
   ===========================  ============  =========  ===========

The lane comes out at about 40% of its estimate. Its flip-flops match the plan (about 6,000),
but the search compares, counters and spray need far fewer gates than the estimate allowed for.
``N_LANES`` is therefore set to 8, the top of its range, which is the nearest the parameter can
bring the design to the planned size. We added no logic to reach the planned figure. Placement
adds scan flip-flops in place of plain ones, taps, port buffers and repair buffers, and the
placed counts are given in the project's README with the run that measured them.

Note that below 8 lanes the one-row floorplan no longer reaches a 2:1 die at the lane outline
above, so the lane outline changes shape. With 5 lanes, for example, lanes of about 89 x 148 um
give a 2:1 die (est.).

Risks
=====

.. table:: Risks

   ==  =============================================================  ==============================================
   #   Risk                                                           Mitigation
   ==  =============================================================  ==============================================
   1   Counter forward loop at 900.9 ps on RVT and LVT alone          compares made one cycle early, loop holds a
                                                                      2:1 select, a 32-bit incrementer and the
                                                                      saturation detect
   2   SRAM read plus a 64-bit compare ahead of the next level's      two cycles per level, compare registered;
       address, about 500 ps at SS with the 10% derate on the         hold of 50 ps on every macro input (about
       typical-only macro view (est.)                                 1,260 per lane)
   3   South band: 2,120 wires reordered across up to 592 um in 56    low cell density in the band's middle,
       um on three horizontal layers                                  repeaters, trial global route
   4   Clock latency across the lane boundary, and ``clk`` against    top tree balanced to each lane's insertion
       ``axi_clk``                                                    delay, the two trees balanced to each other
   5   The advance signal reaches about 6,000 flip-flops through      registered advance, clock gates per stage
       clock gates in one cycle                                       group
   6   Static drop at 3% shared between levels, 22 mW of SRAM per     40 um bump grid, trial top through the drop
       lane                                                           check
   7   The table swap must land in all lanes at one marker, reads in  select levels of equal register depth,
       flight included                                                selects carried by every tuple
   ==  =============================================================  ==============================================

RTL freeze
==========

The RTL is frozen at commit 3f70001. The whole sign-off runs of both levels, the design review
table and the bench called for no further change to it. From then on an RTL change needs a reason
from a report, a review finding or a failing test, and its commit names that reason.

Release 1.3 engineering change
==============================

Release 1.3 changed only the binary64 key map in lane cycle 1 (section Key normalization). It was
made as an engineering change on release 1.2, built at commit 45906a2, and this section describes
that build. From release 1.4 on the sources hold the change, and both levels are synthesized and
laid out in full, so the patches and change scripts below run only at that commit. The change is a
set of patches that ``make eco-copy`` applied to a copy under ``build/eco``, in this order.

.. table:: Patches of release 1.3

   =======================================  ======================================================
   Patch                                    Contents
   =======================================  ======================================================
   ``eco/model/float_equality.patch``       reference model, its tests, and the generator's extra
                                            binary64 keys
   ``eco/tb/float_equality_cases.patch``    the regenerated ``norm_float.hex`` and its notes
   ``eco/tb/float_equality_bench.patch``    the testbench
   ``eco/rtl/float_equality.patch``         ``rp_norm``: zero and NaN detect ahead of the order map
   =======================================  ======================================================

The two patches under ``eco/tb`` are the test side. Like the testbench, they are not edited once
they are locked.

RTL change
----------

``rp_norm`` gains two detects on the incoming key and a replacement ahead of the binary64 map.
``float_zero`` is the NOR of key bits 62:0, and ``float_nan`` is the AND of bits 62:52 with the OR
of bits 51:0. A NaN becomes 0x7FF8_0000_0000_0000 and a zero of either sign becomes 0, and the
result goes through release 1.2's map. The other key types and every flip-flop are untouched, so
the latency, the lane's ports and its port timing stay as released.

Lane cycle 1 at SS
------------------

The change lengthens the paths from the lane input register (and ``key_type``) into the 64
normalized-key bits of the cycle-2 register. We measured those paths with OpenSTA at SS and the
sign-off SDC (5% late derate, 27 ps setup uncertainty).

.. table:: Worst setup into the normalized key at SS

   ==========================================================  ====================  =============
   Netlist                                                     Logic levels          Slack
   ==========================================================  ====================  =============
   Release 1.2, synthesized, ideal clock, no wires             4                     +418 ps
   Release 1.2, routed lane of run 115, its SS parasitics      4 (and 1 buffer)      +283 ps
   Release 1.3, synthesized, ideal clock, no wires             11 (13 in the cone)   +213 ps
   Release 1.3 after the layout change, planned                11                    about +78 ps
                                                                                     (est.)
   Release 1.3, routed lane (run 139), its SS parasitics       12 cells              +85.0 ps
   ==========================================================  ====================  =============

The estimate takes over release 1.2's loss of 135 ps from synthesis to the routed lane (wires,
clock skew, repair). Synthesis builds the 63-bit zero detect as a chain of AND gates, which is
where the extra levels come from, because this cycle had room. The margin is enough, but thin for
a patch placed into a full row, so the layout change repairs setup on these 64 endpoints with
sizing and buffering inside the patch before routing.

Hold binds at FF. The shortest paths into the normalized key have +29.6 ps at FF (bit 36) and
+82.0 ps at SS (bit 3) in release 1.2's routed lane. The new cone does not lengthen every short
path: in synthesis at FF, bit 63 goes from +40.1 to +35.0 ps, and some bits still have a single
cell, a few of them LVT. The routed patch is therefore judged for hold at FF on all 64 endpoints;
in run 139's lane the worst of them has +44.4 ps (run 140).

Patch in the routed lane
------------------------

No tool computes a functional patch, so the change copies the new logic by structure. Release 1.3
is synthesized from the patched RTL with the frozen synthesis settings, and the fan-in cones of
the 64 normalized-key flip-flops are taken from that netlist. Both cones are bounded by the same 66
registers (the 64 key bits of the lane input register and the two ``key_type`` bits), and register
names match between the netlists. In release 1.2's routed lane the cones hold 141 cells (136 from
synthesis, 5 from repair), and in release 1.3's synthesis 218. Of the 141, the 64 key inverters
also feed the tuple's copy in the cycle-2 register and stay, so 77 cells are removed. The cone
holds no clock gate, scan cell or hold buffer. The new cone needs 21.9 um2 and the removed cells
free 11.9 um2, against 194 um2 of fill and decap in the windows of the normalized-key flip-flops.
The 12 LVT cells of the new cone change the lane's Vt mix slightly.

The change runs in two stages on release 1.2's routed database, each saving a database:

#. The cone is queried from the new netlist (``scripts/eco_cone.py``, which fails unless the 66
   registers bound it). Its cells are created under new names and joined to the bounding
   registers' outputs and to the 64 D pins; every cell that then drives nothing is removed.
   Each new cell starts at the mean place of its neighbours, fill and decap within 3 um and one
   row of that place are taken out, and the new cells are legalized with every other cell
   locked and one free site kept on each side of a new cell. The changed nets are routed
   globally, the patch is repaired (design rules, setup with a 30 ps margin at SS and hold with
   10 ps at FF; only new cells may change, only the patch's nets be buffered, and the start
   cells stay locked), and the nets whose pins changed lose their wires and are routed globally
   again.
#. The changed nets are routed in detail, antennas are checked, and fill is placed again, which
   reaches only the patch's rows since every other row is full.

The base flow's last step then writes the final database, DEF, netlist and GDS, and the lane's
views are written as before.

Frozen items
------------

Each level of release 1.3 has its own sign-off configuration with release 1.2's locked limits, a
``[frozen]`` table and goals of its own. Both configurations name the patched copy's design
description, so the bench, coverage and mutants of either level run on release 1.3's RTL and
bench. Sign-off reads the router's DEF but not its database (the schema is newer than its
reader's). The lane's start is therefore release 1.2's routed DEF. The top's DEF is release 1.2's
unchanged, and the check refuses a start equal to the final layout, so the top's start is
release 1.2's routed DEF read into an OpenROAD database (``scripts/start_db.tcl``).

.. table:: Frozen plan of release 1.3

   ==============  ==========================================  ====================================
   Level           Kept as in release 1.2                      Allowed to change
   ==============  ==========================================  ====================================
   ``rp_lane``     ports, pins, pin order, outline, clock      the 77 removed cells (listed as
                   tree (cells, places and sinks), placement   exceptions with a reason), the new
                   of every other cell                         cone, its repair, the rerouted nets
                                                               and the fill in the patch's rows
   ``subiaco_rp``  netlist, placement, clock tree, ports,      nothing of its own; the lane's
                   pins, pin order, outline, every layer       views and GDS are release 1.3's
   ==============  ==========================================  ====================================

The lane's goals bound the patch: no cell moved, at most 400 cells added and 200 removed, and the
die area of release 1.2. The top's goals are no cell added, removed or moved and no net rerouted.

Views, the top and the own checks
---------------------------------

The lane's views come from the patched database as before: LEF, the netlist, GDS, SDC, and
Liberty and SPEF for each corner, each corner in a session of its own, from the SDC without
driving cells. The lane's ports are registered on both sides, so its pins and its port arcs keep
release 1.2's figures, and only its internal timing and power change. The top's database is
release 1.2's. It is signed off again with the new lane views, and its GDS is merged again with the
new lane GDS. The project's own checks run again on release 1.3's netlists and parasitics: the
scan shift simulation, the four-state reset check, flat timing and the Vt mix of both levels.
Release 1.3's hand-off replaces release 1.2's.

Deck check of the patch
-----------------------

Sign-off's deck check splits the lane into 6 x 20 windows of 9.144 x 9.612 um and samples 36 of
the 120, drawn by a seed. One draw can miss the windows that the patch touches. The old cone lies
in 5 windows (columns 1 and 2, rows 3, 4 and 7), and the nets that the patch reroutes were
expected to reach 12. The router also reroutes neighbouring nets, so the patched DEF differs from
release 1.2's in 29 windows (columns 1 to 4, rows 0 to 13; ``scripts/eco_windows.py`` takes them
from the difference of the DEFs). The whole run's own draw covers 17 of them. The lane's sign-off
of release 1.3 therefore runs further drc draws with seeds 1, 2, 3, 8 and 13, each with an output
folder of its own and before the lane's whole run, whose report the top's level check reads.
Together the six draws cover all 29 windows, which ``make eco-windows`` checks, and the record
lists the windows that each seed covered.