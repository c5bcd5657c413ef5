Nabarlek-SEQ interface specification
====================================

Nabarlek-SEQ takes timestamped events from four matching-engine shards and a
snapshot lane, orders them per channel group, stamps channel and global
sequence numbers, and publishes one 256-bit message per cycle into a two-lane
SerDes PHY. This document gives everything that can be seen at the ports and
registers of the top level ``nabarlek_seq`` and of the hardened partition
``channel_group``, with enough detail to verify the design from it. The
architecture, floorplan and budgets are in the Nabarlek-SEQ design plan.

Formats
-------

Event codeword
~~~~~~~~~~~~~~

Every word on an engine lane or the snapshot lane is a 128-bit codeword.

========  =====  ==============================================
bits      width  field
========  =====  ==============================================
127:80    48     timestamp, in engine ticks
79:64     16     instrument
63:8      56     body, carried unchanged
7         1      overall parity
6:0       7      Hamming check bits
========  =====  ==============================================

Bits 127:8 are the 120 data bits ``D[119:0]`` (``D[i]`` is codeword bit
``i + 8``). The code is an extended Hamming (128,120) code:

* Data bit ``D[i]`` is given the Hamming position ``P(i)``, the ``(i+1)``-th
  integer in 1 to 127 that is not a power of two. So ``P(0) = 3``,
  ``P(1) = 5``, ``P(2) = 6``, ``P(3) = 7``, ``P(4) = 9`` and ``P(119) = 127``.
* Check bit ``k`` (codeword bit ``k``, ``k`` = 0 to 6) is the XOR of every
  ``D[i]`` whose ``P(i)`` has bit ``k`` set.
* Codeword bit 7 makes the XOR of all 128 bits zero.

The decoder forms the syndrome ``S`` (7 bits, the recomputed check bits XOR
the received ones) and the parity ``Q`` (XOR of all 128 received bits).

=================  ==========  ==============================================
S                  Q           outcome
=================  ==========  ==============================================
0                  0           no error
any                1           single error, corrected: ``S = P(i)`` flips
                               ``D[i]``, ``S = 2^k`` flips check bit ``k``,
                               ``S = 0`` flips bit 7
not 0              0           double error, uncorrectable
=================  ==========  ==============================================

``secded_encode`` in ``nabarlek_pkg`` is the reference encoder.

Instrument ``16'hFFFF`` on an engine lane is a heartbeat. It advances its
shard's watermark and is never queued or published. The snapshot lane has no
heartbeat, and instrument ``16'hFFFF`` is routed there like any other.

Timestamps are compared modulo 2^48: ``a`` is later than ``b`` when
``(a - b) mod 2^48`` is non-zero and below 2^47 (``ts_after`` in the package).
A snapshot word's timestamp is carried but never compared.

Record
~~~~~~

A channel group returns a 192-bit record for each released word.

========  =====  ==============================================
bits      width  field
========  =====  ==============================================
191:72    120    data bits ``D[119:0]`` of the corrected codeword
71:10     62     channel sequence number
9         1      kind: 0 delta (engine event), 1 snapshot
8:7       2      shard (0 for a snapshot)
6:5       2      partition index (0 inside ``channel_group``)
4:2       3      local channel
1         1      corrected by the queue's read-path SEC-DED
0         1      spare, 0
========  =====  ==============================================

Message
~~~~~~~

The top publishes the 256-bit message ``{record, global_sequence}``: the
record in bits 255:64, with the partition index filled in, and the 64-bit
global sequence number in bits 63:0.

Top-level ports
---------------

Engine lane ``s`` (0 to 3) uses ``eng_valid[s]``, ``eng_data[128*s +: 128]``
and ``eng_ready[s]``.

=================  ===  =====  ============  =====================================
port               dir  width  clock         description
=================  ===  =====  ============  =====================================
phy_refclk         in   1                    PHY reference, 830.08 MHz
fabric_clk         in   1                    register clock, 400 MHz
scan_clk           in   1                    scan shift clock, 100 MHz
rst_n              in   1      async         main reset, active low
fabric_rst_n       in   1      async         fabric reset, active low
test_mode          in   1      static        selects ``scan_clk`` for every domain
scan_en            in   1      scan_clk      shift enable
scan_in            in   9      scan_clk      chain inputs
scan_out           out  9      scan_clk      chain outputs
clk_main_out       out  1                    main clock, forwarded on the west edge
eng_valid          in   4      clk_main      engine word valid
eng_data           in   512    clk_main      engine codewords
eng_ready          out  4      clk_main      engine lane ready
snap_valid         in   1      clk_main      snapshot word valid
snap_data          in   128    clk_main      snapshot codeword
snap_ready         out  1      clk_main      snapshot lane ready
ahb_hsel           in   1      clk_fabric    AHB-Lite select
ahb_haddr          in   12     clk_fabric    byte address
ahb_htrans         in   2      clk_fabric    transfer type
ahb_hwrite         in   1      clk_fabric    write
ahb_hsize          in   3      clk_fabric    size, only word (2) is defined
ahb_hburst         in   3      clk_fabric    burst, ignored
ahb_hprot          in   4      clk_fabric    protection, ignored
ahb_hwdata         in   32     clk_fabric    write data
ahb_hready         in   1      clk_fabric    bus ready
ahb_hreadyout      out  1      clk_fabric    slave ready
ahb_hrdata         out  32     clk_fabric    read data
ahb_hresp          out  1      clk_fabric    response, OKAY (0) or ERROR (1)
=================  ===  =====  ============  =====================================

The main clock ``clk_main`` is the PHY's ``tx_clk``, which the PHY derives
from ``phy_refclk``. ``clk_main_out`` forwards it from the end of the clock
trunk on the west edge, and the engines and the book builder launch and
capture the lane ports on it. In ``shift`` mode (``test_mode`` = 1) every
domain runs on ``scan_clk``.

Engine and snapshot lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

A word transfers at a rising edge of ``clk_main`` where valid and ready are
both high. Valid may be raised at any time and need not wait for ready. Each
engine lane carries its shard's words in non-decreasing timestamp order.
Equal timestamps are legal and keep their arrival order. Every unmasked engine
must send a word (an event or a heartbeat) at least once every 2^40 ticks, and
the timestamps of any two words inside the design must lie less than 2^47
ticks apart.

``eng_ready`` and ``snap_ready`` are low while any of these hold: the main
domain is in reset, the main domain has not yet loaded the configuration after
its reset (see Resets), ``CTRL.ENABLE`` is 0, ``test_mode`` is high or has been
high since the last main reset, or the lane's input register is full. A lane
accepts a word in every cycle except while one of its events waits at ingress
(no credit, a pause or an apply, see Ingress processing) and for a few cycles
at the start and at the switch of every apply.

Ingress processing
~~~~~~~~~~~~~~~~~~

Each accepted word is corrected first. A word with an uncorrectable error is
dropped and counted in ``INGRESS_DROP_ECC``. A corrected word is counted in
``INGRESS_CORRECTED`` and processed as corrected.

On an engine lane the order check follows. Each shard keeps a seen bit and a
reference timestamp. The first word after a main reset, or after the shard is
unmasked, loads the reference unchecked and sets the seen bit. A later word
whose timestamp is earlier than the reference is dropped and counted in
``INGRESS_DROP_ORDER``; any other word loads the reference. Equal timestamps
pass. Heartbeats are checked in the same way. The seen bit is held clear while
the shard is masked, so that a shard which returns after a long outage starts
from a fresh reference.

An event that passes is routed by instrument: it goes to the highest partition
``p`` whose ``PART_BASE[p]`` is at most the instrument (unsigned). An event
whose instrument is below ``PART_BASE[0]`` is dropped and counted in
``INGRESS_DROP_RANGE``. It still advances its shard's watermark, as a
heartbeat does. The snapshot lane has no order check and no watermark; its
words are routed the same way.

An engine event that cannot be sent yet (no credit for its queue, its queue
asks for a pause, or an apply holds it) waits at ingress, and its lane
broadcasts the event's timestamp as a watermark in every cycle until it
leaves, because every later word of that shard is at or past it. When a lane
is unmasked while it holds an event, the held event loads the reference and
sets the seen bit, as the first word after the unmask.

Release order
~~~~~~~~~~~~~

Inside partition ``p``, a shard's watermark is the timestamp of the latest
word of that shard that reached any partition. A delta is the head ``(T, s)``
with the smallest timestamp, ties going to the lower shard number. It is
released once every other unmasked shard ``r`` whose queue in ``p`` is empty
has been seen and has a watermark later than ``T``, or equal to ``T`` with
``r > s``. Words of shard ``r`` that are still on their way into its queue
count as queued, not as empty. A shard whose seen bit is clear holds every
release, unless it is masked.

A masked shard's queued events still take part in the minimum, but a masked
shard's head is released as soon as it is the smallest, with no watermark
check, so that a failed shard's leftovers can always drain. A mask change
reaches each partition in step with the lane words (see Configuration at the
partition). When shard ``r`` is unmasked, partition ``p`` goes on treating it
as masked until ``r``'s queue in ``p`` is empty, because the returning shard
starts from a fresh reference and may be earlier than the events it left
queued. From the unmask on, the partition updates ``r``'s seen bit and
watermark from every word, so the shard holds releases again as soon as the
unmask takes effect.

While no shard is masked, the deltas leaving a partition are therefore
exactly the merge of the four shards' accepted events routed there, ordered by
(timestamp, shard) and by arrival within one shard. That order then does not
depend on timing and is what the reference model computes. A masked shard's
leftover leaves as soon as it is the smallest head present, so its order
against a word of another shard still on its way there depends on timing.

Snapshot records leave in the order in which they arrived. The partition
interleaves them with deltas in frames of 16 records: in slot ``i`` (0 to 15)
of a frame, a snapshot is preferred when ``i < SNAP_SHARE`` and a delta
otherwise. When the preferred kind has nothing ready, the other is taken, so
no slot goes idle while either kind is ready. The slot counter advances on
every record and starts at slot 0 after a main reset.

Stamping
~~~~~~~~

A record's local channel is the highest ``c`` below ``CHANNELS`` (2) whose
``CHAN_BASE[p][c]`` is at most the instrument, or 0 when the instrument is
below ``CHAN_BASE[p][0]``. Each of the 8 channels (4 partitions by 2 local
channels) has a 62-bit sequence number that counts deltas and snapshots
together. The first record of a channel after a main reset carries 0, and
each later one carries one more. The top stamps the global sequence number in
the same way: the first message after a main reset carries 0.

Publishing
~~~~~~~~~~

The top grants records from the four partitions round-robin. After a grant to
partition ``p``, partition ``p + 1`` (mod 4) has the highest priority. Records
from one partition are published in the order in which it returned them.

A message transfers to the PHY at a rising edge of ``clk_main`` where
``tx_valid`` and ``tx_ready`` are both high. ``tx_data`` and ``tx_valid`` hold
while ``tx_valid`` is high and ``tx_ready`` is low. The PHY lowers ``tx_ready``
one cycle in 17, for its PCS and FEC overhead, and may lower it at other times.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With enough traffic offered, a message transfers in every cycle in which
``tx_ready`` is high. At 830.08 MHz and one low cycle in 17 this is
256 x 830.08 x 16/17 = 200.0 Gb/s. This holds with all traffic on one
partition and one shard.

An event released on arrival (every other shard's watermark already past it)
reaches the PHY at most 18 cycles after the edge at which its lane accepted
it, with no other traffic. The planned count is 13. A word whose correctable
error lies in its timestamp or instrument takes one cycle more and costs its
lane one cycle of acceptance, because it is checked and routed again after the
correction.

Partition ports
---------------

``channel_group`` has one clock, and every port is registered inside the
partition. Lane ``l`` of the lane buses is engine shard ``l`` for ``l`` = 0 to
3 and the snapshot lane for ``l`` = 4.

==================  ===  =====  ================================================
port                dir  width  description
==================  ===  =====  ================================================
clk                 in   1      ``clk_main`` in ``func``, ``scan_clk`` in ``shift``
rst_n               in   1      synchronous reset, active low
lane_valid          in   5      a corrected word on lane ``l``
lane_hit            in   5      the word is an event for this partition
lane_data           in   640    lane ``l`` in bits ``128*l +: 128``
lane_credit         out  5      one pulse per entry freed in queue ``l``
lane_pause          out  5      queue ``l`` asks its lane to stop sending events
rec_valid           out  1      a record in ``rec_data``
rec_data            out  192    record, partition index 0
rec_credit          in   1      one pulse per return buffer entry freed
cfg_chan_base       in   32     ``CHAN_BASE`` of this partition, channel ``c`` in bits ``16*c +: 16``
cfg_snap_share      in   5      ``SNAP_SHARE``
cfg_shard_mask      in   4      ``SHARD_MASK``
part_idle           out  1      every queue and pipeline stage is empty
err_corrected       out  1      one pulse per read-path correction
err_dropped         out  1      one pulse per word discarded as uncorrectable
scan_en             in   1      shift enable
scan_in             in   8      chain inputs
scan_out            out  8      chain outputs
==================  ===  =====  ================================================

A valid word with its hit bit clear only advances the shard's watermark. On
the snapshot lane ``lane_valid[4]`` is high only together with a hit, since
snapshot words carry no watermark. The
lane data is a corrected codeword with consistent check bits, and the
partition corrects it again when it reads it from its SRAM. A word that fails
there as uncorrectable is discarded, counted through ``err_dropped`` and its
credit returned.

Credits
~~~~~~~

Each engine lane and the snapshot lane hold ``QUEUE_CREDITS`` credits for
their queue in each partition after reset. A lane spends one credit for each
event that it sends with its hit bit set for that partition, and gets one back
for each ``lane_credit`` pulse. The partition returns a credit when the entry
leaves the queue. A lane never sends an event without a credit, so no queue
overflows.

A queue holds ``lane_pause`` high while it holds seven words or more. The
lane treats a pause as a missing credit. At most ``PAUSE_SLACK`` more events
reach the partition's pins after the first cycle in which ``lane_pause`` is
high there, and the queue absorbs them.

The partition sends a record only while it holds a return credit. It holds
``RETURN_ENTRIES`` (8) after reset, spends one per record and gets one back
for each ``rec_credit`` pulse.

Configuration at the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_snap_share`` may change in any cycle and acts from the cycle after it
is registered. ``cfg_shard_mask`` is delayed at the top by the same number of
stages as the lane data to each partition, so a mask change arrives in step
with the words that the lane sent around it. ``cfg_chan_base`` changes only at
an apply, while ``part_idle`` is high and no event is in flight towards the
partition. The partition clears a shard's seen bit while its mask bit is set,
and applies an unmask as the Release order section says.

Registers
---------

The registers are on ``clk_fabric``. Every access is a 32-bit word access:
``ahb_hsize`` other than 2 is treated as 2 and ``ahb_haddr[1:0]`` is ignored.
A read of any register in the table below, and a write to a register marked
RW, completes with no wait state and an OKAY response. A read in the address
phase right after a write to the same register returns the new value. Bits
outside a register's fields read 0 and are ignored on write.

A transfer (NONSEQ or SEQ, with ``ahb_hsel`` and ``ahb_hready`` high) to a word
that the table does not define, or a write to an RO register, is refused with
the two-cycle ERROR response. Such a write changes nothing, and such a read
returns 0. ``CHAN_BASE`` words of channels at or above the partition's channel
count (2) are undefined.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - transfer in the address phase
     - response
     - first data-phase cycle (``ahb_hreadyout``, ``ahb_hresp``)
     - second data-phase cycle
   * - IDLE or BUSY, or no transfer to this slave (``ahb_hsel`` or
       ``ahb_hready`` low)
     - OKAY
     - 1, 0
     - none
   * - read of a defined word
     - OKAY
     - 1, 0
     - none
   * - write to an RW register
     - OKAY
     - 1, 0
     - none
   * - read or write of an undefined word
     - ERROR
     - 0, 1
     - 1, 1
   * - write to an RO register
     - ERROR
     - 0, 1
     - 1, 1

The transfer that the master presents during the first ERROR cycle is taken
only once ``ahb_hready`` is high again, so the master may change it to IDLE
there. Back-to-back refused transfers each get both cycles.

Release 1.1 (the frozen build) answers every transfer with OKAY and no wait
state. There a read of an undefined word returns 0, and a write there or to an
RO register is ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 16 8 20 44

   * - register
     - offset
     - access
     - reset
     - description
   * - ID
     - 0x000
     - RO
     - 0x4E534551
     - identification
   * - CTRL
     - 0x004
     - RW
     - 0x00000001
     - bit 0 ENABLE; bit 1 APPLY (write 1 to apply the bases, reads 0)
   * - STATUS
     - 0x008
     - RO
     - 0
     - bit 0 APPLY_PENDING; bit 1 MAIN_READY
   * - SHARD_MASK
     - 0x00C
     - RW
     - 0
     - bits 3:0, shard s left out of every release check
   * - SNAP_SHARE
     - 0x010
     - RW
     - 4
     - bits 4:0, snapshot slots per 16; a value above 16 in bits 4:0 is stored
       as 16, so a write of 0x20 stores 0
   * - PART_BASE[p]
     - 0x020 + 4p
     - RW
     - 0x4000 x p
     - bits 15:0, lowest instrument of partition p
   * - CHAN_BASE[p][c]
     - 0x040 + 32p + 4c
     - RW
     - 0x4000 x p + 0x2000 x c
     - bits 15:0, lowest instrument of local channel c (c < 2)
   * - INGRESS_CORRECTED[l]
     - 0x100 + 4l
     - RO
     - 0
     - words corrected on lane l (0 to 4)
   * - INGRESS_DROP_ECC[l]
     - 0x120 + 4l
     - RO
     - 0
     - uncorrectable words dropped on lane l
   * - INGRESS_DROP_ORDER[s]
     - 0x140 + 4s
     - RO
     - 0
     - backward words dropped on shard s (0 to 3)
   * - INGRESS_DROP_RANGE[l]
     - 0x150 + 4l
     - RO
     - 0
     - words below PART_BASE[0] on lane l
   * - QUEUE_CORRECTED[p]
     - 0x180 + 4p
     - RO
     - 0
     - read-path corrections in partition p
   * - QUEUE_DROP_ECC[p]
     - 0x190 + 4p
     - RO
     - 0
     - uncorrectable words discarded in partition p
   * - PUBLISHED
     - 0x1A0
     - RO
     - 0
     - messages transferred to the PHY, low 32 bits

The counters live in the main domain, wrap at 2^32 and clear at a main reset.
The register block refreshes its copy of them continuously over the
configuration crossing, so the value that a read returns in its data phase is
at most 64 fabric cycles old. After a fabric reset they read 0 until the first
refresh, which a read sees when its address phase starts 8 or more fabric
cycles after ``ahb_hreadyout`` rises. ``STATUS.MAIN_READY`` is 1 while the
main domain is out of reset and has loaded the configuration, and a fabric
reset does not change it.

ENABLE, SHARD_MASK and SNAP_SHARE act in the main domain within 64 fabric
cycles of the write. A write of any one of CTRL, SHARD_MASK or SNAP_SHARE
sends the current values of all three together. The bases act only through an
apply.

Apply
~~~~~

Writing 1 to ``CTRL.APPLY`` captures every ``PART_BASE`` and ``CHAN_BASE``
and sets ``STATUS.APPLY_PENDING``. A write of APPLY while it is pending is
ignored, but the ENABLE bit of that CTRL write still takes effect. Base
registers stay writable while an apply is pending; the captured
values are not affected, and the new ones take effect with the next apply.

In the main domain the apply runs in three steps.

1. The main domain records ``T_latch``, the latest timestamp accepted so far
   (events and heartbeats) from any seen, unmasked shard. With no such shard,
   every word counts as later than ``T_latch``.
2. Each engine lane keeps sending its words up to and including ``T_latch``.
   The first word later than ``T_latch`` marks the lane as drained: a
   heartbeat passes on, and an event is held at ingress while its timestamp
   goes out as a watermark. Later events of that lane wait behind it. A
   masked lane and the snapshot lane hold their events from the start and are
   drained at once. A lane unmasked while the apply is pending stays drained
   only if it holds an event later than ``T_latch``; otherwise it drains again
   like any live lane.
3. Once every lane is drained and every partition is idle with nothing in
   flight, the new bases switch in one cycle at the top and in every
   partition. The lanes reopen with the held events, which are routed by the
   new bases, and ``STATUS.APPLY_PENDING`` clears.

Every event routed under the old bases is therefore published before any event
routed under the new ones, on every channel. An apply that reaches the main
domain while an earlier one is still under way (possible only after a fabric
reset, see Resets) replaces the earlier one's bases if that one is still
draining, and both complete at one switch. Otherwise it runs after the earlier
one.
``STATUS.APPLY_PENDING`` reads 1 from the address phase right after the APPLY
write. The apply completes once every
unmasked shard has sent a word later than ``T_latch``. A shard that sends
nothing holds it, and must be masked.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the
design.

A main reset (``rst_n``) alone clears every queue, credit, watermark, seen bit,
sequence number and counter in the main domain and in every partition. Words
inside the design are lost. ``tx_valid``, ``eng_ready`` and ``snap_ready`` are
low during the reset. The AHB registers keep their values. When the reset
ends, the main domain loads the current value of every register, the bases
included, as if applied; ``STATUS.APPLY_PENDING`` then clears if it was set.
If the fabric domain is still in reset when the main reset ends, the load, and
with it the lanes, waits until the fabric reset has ended.
``eng_ready`` and ``snap_ready`` stay low until that load is complete, and a
word offered in the first cycle with ready high is accepted and routed by the
loaded bases. An APPLY written before the reset and not yet sent is dropped,
since the reload carries the current bases anyway. ``eng_ready`` and
``snap_ready`` fall as soon as ``rst_n`` is asserted, with no clock edge, so no
word is taken once a main reset has begun. ``tx_valid`` comes from a flop, so
it can still hold its old value at the first edge after ``rst_n`` is asserted,
and is low from the edge after it.

A fabric reset (``fabric_rst_n``) alone returns every register to its reset
value and clears ``STATUS.APPLY_PENDING``, but sends nothing to the main
domain, which keeps running on the configuration that it holds.
``fabric_rst_n`` must be held low for at least one ``fabric_clk`` period with
the clock running. A shorter pulse can let the counter copy be taken while the
main domain changes it, so one counter or STATUS read can return a torn value.

Because a write of CTRL, SHARD_MASK or SNAP_SHARE sends all three (see
Registers), software restores SHARD_MASK and CTRL after a fabric reset before
it writes SNAP_SHARE. Otherwise a SNAP_SHARE write unmasks shards that the
main domain had masked.

If the main domain is still completing an apply that it took before the fabric
reset, ``STATUS.APPLY_PENDING`` reads 0 until the first counter refresh after
the reset (see Registers), and 1 from then until that apply completes. An
APPLY written before that refresh is taken, and replaces the bases of the
apply still draining or runs after it (see Apply). From the refresh on, an
APPLY is ignored while the earlier apply is pending, so software lets the
first refresh pass before it reads APPLY_PENDING and writes APPLY.

``ahb_hreadyout`` falls and ``ahb_hresp`` goes to 0 as soon as
``fabric_rst_n`` is asserted, with no clock edge, and both stay there while
the fabric domain is in reset. The first transfer whose address phase sees
``ahb_hreadyout`` high is served normally. A fabric reset
during an ERROR response ends the response. A transfer whose data phase meets
a fabric reset has no effect (a read returns 0) and completes with OKAY once
``ahb_hreadyout`` is high again, and the first transfer after the reset is
answered by the rules of the register map. A main reset alone changes no
response. An apply that a fabric reset cuts off either completes in the main
domain or never starts; in both cases the main domain holds one consistent set
of bases. Likewise, a fabric reset that meets the main domain's load after a
main reset gives the main domain either every register value from before the
fabric reset or every value after it, never a mix. The power-up order
(integration notes, Resets) avoids that case.

Test mode
---------

In ``shift`` mode, ``test_mode`` and ``scan_en`` are 1 and every flop shifts
on ``scan_clk``. ``scan_in[k]`` to ``scan_out[k]`` is one chain: chains 0 to 7
run through the main-domain flops of the four partitions and the top, and
chain 8 through the fabric-domain flops. ``tx_valid``, ``eng_ready`` and
``snap_ready`` are held low while ``test_mode`` is high and until the end of
the first main reset after it.

PHY
---

The ``serdes_phy`` black box has these signal pins. Its lane pins land on
bumps inside its footprint and are not part of this netlist.

============  ===  =====  ====================================================
pin           dir  width  description
============  ===  =====  ====================================================
ref_clk       in   1      ``phy_refclk``
tx_clk        out  1      main clock, 830.08 MHz
tx_data       in   256    message
tx_valid      in   1      a message in ``tx_data``
tx_ready      out  1      the PHY takes a message at this edge if valid
============  ===  =====  ====================================================

Against ``tx_clk``, ``tx_data`` and ``tx_valid`` need 780 ps of setup and
20 ps of hold, and ``tx_ready`` settles 780 ps after the edge and holds
150 ps. The supplies are ``VDD``, ``VSS`` and ``AVDD``; ``AVDD`` is never
joined to the core grid.
