==========================
Subiaco-RP verification
==========================

The top-level testbench (``tb/``) drives all eight lanes and the AXI4-Lite port of ``subiaco_rp``
and checks every output tuple, register read and figure against its own SystemVerilog reference
of the specification and against the vectors that the Python reference model (``model/``) writes
into ``tests/cases``. It runs in Verilator through the sign-off command, twelve runs of about
245,000 ``clk`` cycles together, and the lane is tested where it stands in the top. The sign-off
command measured 25.3 s of simulation for them at the top and 29.0 s at the lane in the whole runs
of run 155, against the 40 s that the design descriptions allow, with other runs beside them. The
figure varies with the machine's load.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``workload``
     - every ``tin_valid`` and ``tout_ready`` high, one epoch by command and two by the timer, every
       swap during traffic; prints the throughput and latency figures
   * - ``keys``
     - the four key types from the model's vectors, 511 programmed splitters, refused splitter
       writes and the pause round trip; splitter writes while a lone tuple crosses each lane at a
       pause; every splitter value and its neighbours in each byte under the programmed, the
       uniform and a complement tree, with a built map that splits level 5, and under the first two
       trees a built map for each of levels 6, 7 and 8 that puts 31 of its splitters on partition
       boundaries
   * - ``stalls``
     - ``tout_ready`` held low for 1 to 40 cycles at every pipeline phase, distinct neighbouring keys
   * - ``counters``
     - repeating leaf patterns of period 1 to 4, an epoch marker between back-to-back tuples at
       offsets 0 to 3, exact totals and map
   * - ``markers``
     - markers under backpressure, deferred and merged epoch requests, one marker per command, the
       timer at its floor, statistics reads under traffic; marker edges 2 to 8 cycles after a lone
       tuple, a timer expiry while the rebalancer is busy, and an epoch with no tuples
   * - ``held_lane``
     - one lane held through a whole rebalance and across both markers, and markers behind four
       held tuples in lanes 7 and 0, then lane 0 held with three tuples at its output across an
       epoch, whose ``STAT_LAST`` must count all three once ``SWAP_COUNT`` has grown, whether the
       swap comes before or after the release, while the next epoch counts none, and in each lane
       alone both count selects closed with the epoch's last tuple at the spray stage and its
       counter write held, ``LAST_TOTAL`` against ``STAT_LAST``
   * - ``idle_lane``
     - a lane idle across two and three swaps, single tuples around a swap
   * - ``heavy``
     - the heavy-leaf case of the design review against the model's map and statistics
   * - ``resets``
     - each reset alone and both together in traffic, at their minimum lengths, with an access in
       the first cycle after each
   * - ``reset_transfer``
     - resets at 14 offsets of an AXI-to-core write
   * - ``axi``
     - AXI4-Lite protocol and error responses, from an ``axi_rst_n`` of minimum length at power-up;
       driven at the pins, a second write while ``bvalid`` waits with ``bready`` low, a write and a
       read on one register from one edge apart to the same edge, 16 writes and 16 reads back to
       back at full rate, and an ``EPOCH_CMD`` write held behind a waiting response when
       ``axi_rst_n`` is asserted, with ``bready`` first high at edges 1 to 5 after the assertion,
       which must act exactly when its ``bvalid`` rose
   * - ``mixed``
     - a random mix of the above

Besides the bench, the four-state reset check (``make reset-check``) holds every control output of
both levels known after reset from an unknown start, and the model has its own unit tests. The scan
shift check (``make scan-shift``) shifts a pattern through every chain of each level's final
netlist, 8 in the lane and 72 at the top with the lane netlists in place.

Meeting points at the AXI4-Lite port
====================================

The ``axi`` run drives the pins itself for the AXI4-Lite cases of the meeting-point table in the
Subiaco-RP interface (Where requests meet), with its register master idle. It records the edge of every handshake and every rising ``bvalid`` and
``rvalid``, and checks each read against the rule of the interface: a write takes effect at the edge
at which its ``bvalid`` rises, and a read returns the value at the edge at which its ``rvalid``
rises, before a write of that same edge. It also checks that the slave holds at most one write
address, one write data and one read address, that ``bvalid`` and ``rvalid`` stay high with their
response until taken, and the response of every write. With ``bready`` low for 40 ``axi_clk``
cycles the slave took a second AW and W, gave its response only after the first had been taken,
and answered two reads meanwhile. Over all the cases nine reads had their ``rvalid`` at the
``bvalid`` edge of a write to their register and returned the old value. At full rate 16 writes and
16 reads took 33 ``axi_clk`` cycles. The interface gives no rate, so that figure is printed and not
judged.

Splitter writes around a pause
==============================

A ``SPLIT_DATA_HI`` write is allowed only while every lane is paused and empty. In the ``keys`` run a
``CTRL`` write sets pause with twelve ``SPLIT_DATA_HI`` writes behind it at full rate, index 511,
while one tuple enters a single lane at one of four offsets around the pause, in each lane in turn.
The lanes' status reaches the register file on the return half of the pause round trip, so we
take ``PAUSE_ROUND_TRIP`` as its largest lag. A write that takes effect while the tuple has been
inside the lane for that long must get SLVERR, and a write after the tuple has left and the status
has caught up must get OKAY. Two or three writes of every trial in which the tuple went through
fell in the first window, and a tuple that arrived after the pause waited in the top while the
writes were accepted.

Counts at their limits
======================

Leaf counters saturate at 2^32 - 1 and statistics counts at 2^48 - 1, and even the carry of a
statistics count into bit 32 takes about 537 million cycles of full traffic. No run through the
ports reaches them. The sign-off command runs the same plusargs and defines on the RTL and on both
netlists, and its design check fails a bench that reaches inside the design, so no run of the
sign-off list can preload these counts. They are checked instead in a run of their own on the RTL.
The top ``subiaco_rp_preload_tb`` (file list ``tb/preload.f``) instantiates the testbench and
serves its preload requests by writing the lanes' counter SRAM words, the statistics registers and
the rebalancer's cycle count in the RTL. With ``+test=saturation`` the testbench preloads its own
reference in step and checks everything at the ports. Under the plain testbench the run fails at
once and says that it needs the preload top.

.. list-table:: The saturation run
   :header-rows: 1
   :widths: 34 22 44

   * - Preload
     - Traffic
     - Checked at the ports
   * - all 64 statistics counts with upper bits of their own, and counts at 2^32 - 3, 2^32 - 129,
       2^48 - 3, 2^48 - 1, 2^48 - 254, 2^40 - 2 and 2^47 - 2
     - 40 tuples per lane to those partitions
     - every ``STAT_CUR`` and ``STAT_LAST``, the limit held at 2^48 - 1, and each LO and HI pair
       read around a read of another counter, before and after the traffic and after the marker
   * - ``STAT_CUR[9]`` at 2^32 - 512
     - 960 tuples while LO and HI are read 24 times
     - every pair one sample that never falls, 6 reads below 2^32 and 18 above
   * - leaf counters 100 to 102 in every lane and 400 to 402 in some lanes, all but one at or
       near 2^32 - 1
     - periods 1 to 4, so that every forward path meets the limit
     - ``LAST_TOTAL`` (T = 0x1E7FFFFF9C, merged counts of 35 bits), the map of every leaf in every
       lane, and a T of 4,096 in the next epoch after pass 2 cleared the words
   * - the rebalancer's cycle count raised by 0xFF00 during the passes
     - none
     - ``REBAL_CYCLES`` equal to 572 + 0xFF00, across bit 16
   * - the upper bits of ``STAT_CUR[11]`` to ``STAT_CUR[15]`` changed after a LO read
     - none
     - a second LO read held behind a waiting ``ID`` read when ``axi_rst_n`` is asserted, with
       ``rready`` first high at edges 1 to 5, after which HI returns the upper bits of the last LO
       read whose ``rvalid`` rose

The run passes in the four-state simulator at commit 0a3e16f (run 155), in 20,257 cycles. It
failed, as it must, on four changed copies of the RTL: statistics without the saturation, leaf
counters without the saturation, the latch of ``STAT_LAST_HI[4]`` open in every cycle, and the
cycle count without its carry into bit 16. ``make saturation-check`` runs it in CI and in
``make signoff``, in the four-state simulator, and ``make saturation-check-bad`` runs it on a copy
whose statistics wrap, where it must fail. The sign-off coverage and mutant figures below do not
count it.

Coverage and mutants
====================

.. list-table:: Coverage and mutants of the twelve runs, as the sign-off command measures them
   :header-rows: 1
   :widths: 14 14 14 16 16 26

   * - Level
     - Lines
     - Branches
     - Mutants caught (bar 26 of 30)
     - Control mutants caught (bar 14 of 20)
     - Run, commit
   * - ``subiaco_rp``
     - 99.5% (873 of 877)
     - 99.1% (329 of 332)
     - 28 of 30
     - 19 of 20
     - whole run of run 155, 0a3e16f
   * - ``rp_lane``
     - 100% (230 of 230)
     - 98.7% (78 of 79)
     - 29 of 30
     - 19 of 20, one more proved equivalent
     - whole run of run 155, 0a3e16f

The lines and branches left are the saturation of a leaf counter
(``rp_counters``) and of a statistics count (``rp_stats``) and the carry into bit 16 of the
rebalancer's cycle count, which its 572-cycle passes never reach. The saturation run reaches all
three on the RTL.

Five mutants survive. We found no port behaviour that can show them, for the reasons below.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 14 30 56

   * - Level, number
     - Change
     - Why no port shows it
   * - ``rp_lane`` 5
     - the normalizer stage counts as busy for table select 1 without a valid tuple
     - The stage's tag follows the current select in every cycle that the lane advances, so it is
       stale for two cycles after a swap. A held lane keeps its tag, but it also holds at least
       two tuples at its output whose counter writes wait, and the next epoch marker closes their
       epoch, so the rebalancer waits for that lane anyway. The change can therefore only delay the swap of a rebalance whose marker follows
       a swap within two cycles while no lane holds a tuple of the closed epoch, by at most two
       cycles. The specification fixes the swap edge only under steady traffic.
   * - ``rp_lane`` 106
     - the cycle-1 valid bit of the lane input loses its reset
     - Its input is the OR of the input and skid valid bits, which reset synchronously, and its
       clock gate is open during reset, so it is 0 from the second reset edge. The lane reset
       lasts at least 16 cycles, and the next stage resets its own valid bit, so nothing leaves
       the stage meanwhile.
   * - ``subiaco_rp`` 3
     - bit 0 of the reset value of lane 3's spray registers inverted
     - After reset both tables hold the uniform map, whose spans are all 1, so the spray registers
       are unused until a swap brings a heavy leaf. The first tuple after every swap carries the
       clear bit, which sets them before use.
   * - ``subiaco_rp`` 26
     - the hold path of the splitter-write toggle stuck at 1
     - Every accepted splitter write reaches the lanes twice, two ``clk`` cycles apart, with the
       same index and data, and one extra pulse follows each reset while the lanes initialize and
       ignore it. Writing a splitter again with its own value changes nothing, and no register
       write can take effect between the two pulses. A copy of the RTL with this change passes the
       ``keys``, ``axi``, ``resets`` and ``reset_transfer`` runs.
   * - ``subiaco_rp`` 93
     - the latch of ``STAT_LAST_HI[4]`` opens in every cycle
     - HI then returns bits 47:32 of the word read before it instead of those latched by its own LO
       read. Every count that a run of the sign-off list can reach is below 2^32, so those bits
       are 0 everywhere. The saturation run gives every count upper bits of its own and fails on
       this change.

New checks seen to fail
=======================

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Check
     - Changed copy of the RTL
     - Result
   * - ``axi``, meeting points
     - a write goes ahead while ``bvalid`` waits
     - fails, two write addresses held
   * - ``axi``, meeting points
     - a read of ``SPLIT_DATA_LO`` at a write's edge returns the new value
     - fails in three same-edge cases and at full rate
   * - ``keys``, pause with a lone tuple
     - the lane's empty flag without its front stages (mutant 109)
     - fails, OKAY with a tuple inside
   * - ``keys``, levels 6 to 8
     - level 6 compares key bits 63:8 alone
     - fails; the bench of b0286dc passed it
   * - saturation run
     - the four changes above
     - fails on each
   * - ``held_lane``, lane 0 held across a rebalance
     - the RTL of commit ce7eaa1, whose lanes report drained with a tuple still in their output
       stage
     - fails, ``STAT_LAST_LO[7]`` reads 0 after the swap and ``STAT_CUR_LO[7]`` reads 1 in the
       next epoch
   * - ``axi``, ``EPOCH_CMD`` held behind a response
     - the RTL of commit ce7eaa1
     - fails with ``bready`` first high at edge 3, where ``EPOCH_COUNT`` and ``SWAP_COUNT`` grow
       although ``bvalid`` never rose
   * - saturation run, LO read abandoned by ``axi_rst_n``
     - the RTL of commit ce7eaa1
     - fails with ``rready`` first high at edge 3, where HI returns the upper bits of the abandoned
       read
   * - ``held_lane``, last tuple at the spray stage
     - lane 7's busy flag of the cycle-16 register for count select 1 stuck at 0 (mutant 9 of the
       top's default draw at commit 657fab2)
     - fails in lane 7, ``LAST_TOTAL`` 3 where the statistics of the same epoch sum to 4

Release 1.3
===========

Release 1.3 changed the binary64 key map (Subiaco-RP specification, Key normalization). Its bench,
vectors, model and RTL were patches in ``eco/`` on the frozen files, applied to a copy under
``build/eco`` and checked by release 1.3's own sign-off configurations. From release 1.4 on the
sources hold these patches, so the bench, vectors, model and RTL below are the project's own files
and the configurations ``rp_lane`` and ``subiaco_rp`` run them. The patches, the copy and release
1.3's configurations run only at commit 45906a2.

The patched bench keeps the twelve runs and puts the new cases into ``keys`` and ``mixed``.

.. list-table:: Release 1.3 cases in the bench
   :header-rows: 1
   :widths: 24 76

   * - Part
     - What it checks
   * - Reference key map
     - the bench's own map follows release 1.3; images that no binary64 key has give no key, and
       a leaf that holds only such images counts as empty under key type 2
   * - Vector order
     - equal neighbouring images allowed only for key type 2 and only between two zeros or two
       NaNs; every other pair stays strictly ascending
   * - Equal keys, uniform tree (``keys``)
     - 288 directed keys on every lane (both zeros, both infinities, the largest finite values,
       smallest normals and largest denormals, NaNs with each fraction bit alone and with all ones,
       of both signs, every single-bit key) and 200 weighted random binary64 keys; the level-0
       splitter is the image of both zeros, which is example (a)
   * - Equal keys, directed tree (``keys``)
     - a valid 511-splitter tree whose flip-flop levels sit at and one above the images of the
       zeros and the NaN, at 0xFFF0_0000_0000_0001 and around the infinities and largest finite
       values, so that a wrong image changes the partition; the same keys with 600 random ones per
       lane, the statistics, and a probe of every leaf
   * - Weighted binary64 keys
     - zeros 8%, infinities 4%, NaNs 20% (quiet, signalling, one payload bit low, high or
       anywhere, all ones, both signs), denormals 10%, largest-exponent finite values 6%,
       single-bit keys 6%, exponents one short of all ones 4%, other values 42%; also 30% of the
       keys of ``mixed``
   * - Key type written in traffic (``mixed``)
     - four changes without pause (0 to 2, 2 to 1, 1 to 2, 2 to 0); from 16 cycles before the
       ``CTRL`` write to 32 after its response the lanes send only keys that take one leaf under
       both types, and every tuple is checked exactly against the type of its ``tin`` edge

   * - Paused lone tuple (``keys``)
     - twelve ``STATUS`` reads between the twelve refused splitter writes; from
       ``PAUSE_ROUND_TRIP`` on, every write and read while the tuple is inside a lane finds writes
       refused, once allowed they stay allowed for the pause, and ``paused_empty`` equals the
       allowed bit
   * - Lone tuple held at the output (``stalls``)
     - one tuple in every empty lane with ``tout_ready`` low when it reaches the top's output
       register; it leaves at the first edge from ``tin`` + 20 on at which ``tout_ready`` is high
   * - Statistics latches (saturation run)
     - each of the 64 LO and HI pairs with the count changed between the LO and the HI read; HI
       returns the upper bits of the LO sample

The type that a tuple in flight takes at a change is free (Subiaco-RP interface, Where requests
meet), so the bench cannot tell which one it took and chooses keys for which both give one
answer.

One existing check changed with the new ``mixed`` traffic. The bench locates a table swap in every
lane and holds each lane that waited nowhere around the split to one common edge. It used to pick
that edge by the count of all lanes, so six lanes that had waited in skid buffers, whose splits may
lie off the edge, outvoted the two lanes that had not and failed one of them. The edge now goes to
the most lanes that waited nowhere, with all lanes as the tie-break. A lane that waited nowhere and
disagrees with the others still fails.

The last three rows answer survivors of a second mutant draw (below). The patched saturation run
passes in 19,929 cycles in the four-state simulator, and fails on the copy whose statistics wrap
(``make eco-saturation-check`` and ``make eco-saturation-check-bad``, both in CI).

.. list-table:: Release 1.3 bench, coverage and mutants (runs 128 and 129)
   :header-rows: 1
   :widths: 16 16 16 18 18 16

   * - Level
     - Lines
     - Branches
     - Mutants caught (bar 26 of 30)
     - Control mutants caught (bar 14 of 20)
     - Run
   * - ``subiaco_rp``
     - 99.5% (873 of 877)
     - 99.1% (329 of 332)
     - 28 of 30
     - 19 of 20
     - 129
   * - ``rp_lane``
     - 100% (230 of 230)
     - 98.7% (78 of 79)
     - 29 of 30
     - 19 of 20, one more proved equivalent
     - 128

The default draws survive on the same five mutants as release 1.2 (lane 5 and 106, top 3, 26 and
93), for the reasons above. No mutant of the default draws falls into the new logic, so its
mutants were made by hand in a copy of the patched ``rp_norm`` and run through the bench, in its
first version (commit e4d3b09); the later version only adds tests.

.. list-table:: Hand-made mutants of the new logic
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Result
   * - bit 51 of the replacement NaN inverted
     - caught by ``keys`` on the directed tree
   * - bit 0 of the replacement NaN inverted
     - caught by ``keys`` on the directed tree
   * - zero detect stuck at 0
     - caught by ``keys`` and ``mixed``
   * - NaN detect stuck at 0
     - caught by ``keys`` and ``mixed``
   * - NaN detect without key bit 52
     - caught by ``keys`` and ``mixed``
   * - NaN detect without key bit 0
     - caught by ``keys`` and ``mixed``
   * - zero detect without key bit 62
     - caught by ``keys`` and ``mixed``
   * - zero tested ahead of NaN
     - not caught; a key is never both, so the two orders are equal, which a SAT proof of the two
       blocks over all keys confirmed

A second draw of both levels (``--seed 1``, for review) first left the lane at 25 of 30, below
its bar. The frozen bench of release 1.2 catches only 23 of that draw, so the gap is older than
release 1.3. Three survivors then got the tests above (lane 17 and 20, the empty flag without two
of its stages; top 98, lane 0's output register free only while ``tout_ready`` is high), and the
draw now catches 27 of 30 in the lane and 26 of 30 at the top, two more proved equivalent (runs
130 and 131). For the others no run of the sign-off list can show the change.

.. list-table:: Survivors of the second draw
   :header-rows: 1
   :widths: 16 30 54

   * - Level, number
     - Change
     - Why no run of the sign-off list shows it
   * - lane 21 and 92, top 0
     - a wrong reset value in the spray registers (one entry, or lane 0's all)
     - As for top 3 of the default draw: the uniform map after reset has spans of 1, so the spray
       registers are unused until a swap brings a heavy leaf, and the first tuple after every swap
       carries the clear bit, which sets all 32 before use.
   * - lane 24 and 28
     - the table-busy chain at search stage 12 inverted in one term
     - The shadow table's drained flag only gates the start of a rebalance, together with the
       count flag. A tuple that still carries the shadow table at a marker also carries the count
       select that the marker closes, and the count flag waits for its counter write in cycle 18,
       after its remap read in cycle 15. A copy with the flag stuck at 1 passes all twelve runs. A
       late flag can only delay a rebalance with no tuple in flight, whose swap edge the
       specification leaves free.
   * - lane 91
     - the counter banks zeroed in cycles 128 to 255 of initialization instead of 0 to 127
     - Tuples are refused and no register that could start the rebalancer answers until every lane
       has finished, so no counter is read between the two, and a reset during initialization
       starts again from address 0.
   * - top 6
     - the rebalancer's read address not cleared while it waits for the drain
     - Each pass issues exactly 256 reads, so the 8-bit address has wrapped to 0 whenever it waits.
   * - top 10 and 99
     - the latch of ``STAT_CUR_HI[29]`` never loads; the latch of ``STAT_LAST_HI[13]`` opens on
       other reads
     - Every count that a run of the list reaches is below 2^32, so HI reads 0 either way. The
       saturation run fails on both.
   * - top 24
     - bit 34 of the rebalancer's running sum stuck at 0
     - It needs 2^34 counted tuples. The saturation run, with T = 0x1E7FFFFF9C, fails on it.
   * - top 97
     - bit 13 of the rebalance cycle count stuck at 0
     - A rebalance takes about 572 to 650 cycles. The saturation run raises the count across bit
       13 and fails on it.

The patched bench fails on release 1.2's RTL in ``keys`` and ``mixed`` and passes the other ten
runs, which never use key type 2 (run 127, and ``make eco-rtl12-bench`` in CI at commit 45906a2).

Release 1.3's layout
--------------------

Release 1.3's own configurations run the patched bench, coverage and mutants again at both levels
in their whole runs, and gate-level simulation and both equivalence checks on the changed lane's
netlist. On release 1.3's build ``make eco-signoff-scripts`` runs the scan shift simulation through
every chain of the changed lane and of the top with it, the four-state reset check on the patched
RTL, flat timing in both modes at SS and FF, and the layout, overflow, SLVT and Vt mix checks. All
passed in run 139. From release 1.4 on both levels are laid out in full from the sources, and
these checks run as the base flow's.

Known gaps
==========

- The saturation run is outside the sign-off list, on the RTL alone. Its preloads stand in for
  counts that no port can reach in a run, so no netlist runs it. This also holds for the check that
  a LO read abandoned by ``axi_rst_n`` leaves its latch, since HI reads 0 for every count below
  2^32.
- Of the 448 splitters of levels 6 to 8, 93 are seen in the partition under each of two trees,
  31 on each level. Showing every one would take about twelve more maps per tree, of two
  rebalances each.
- Epoch markers under backpressure are located exactly only in the ``markers`` run, where each lane
  sends to partitions of its own.
- The AXI4-Lite rate at full traffic is measured but has no stated figure to meet.
- The scan shift check is a zero-delay simulation, so it shows connectivity, enables and clocks but
  not shift timing, which static timing covers in the ``shift`` mode.
- In release 1.3's bench the type-2 branch of the check that a splitter parts two leaves never
  runs, because the SRAM-level boundary passes run under key type 3. No splitter of levels 5 to 8
  sits at a zero or NaN image, and key type changes in traffic cover types 0, 1 and 2 only.
- Release 1.3's check of the empty flag without the cycle-16 register (lane 20 of the second draw)
  rests on one ``STATUS`` read landing on a one-cycle glitch in one trial; a change of the AXI4-Lite
  slave's timing could move it. The pause checks read the interface's ``PAUSE_ROUND_TRIP`` as the
  lag after which the status counts every tuple taken before the pause.
- The bench's ``PAUSE_ROUND_TRIP`` is 8 cycles where the interface gives 7. Effects fall on
  ``axi_clk`` edges, so the first allowed write comes at 8 either way, and the frozen bench keeps
  its figure.
