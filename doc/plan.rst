Nabarlek-SEQ design plan
========================

Nabarlek-SEQ is the snapshot-and-delta sequencer of an exchange gateway. It
takes 128-bit events from four matching-engine shards and a snapshot lane,
orders them per channel group, stamps channel and global sequence numbers,
and publishes one 256-bit message per cycle into a two-lane SerDes PHY. It is
built in ASAP7 at 830.08 MHz as one top level, ``nabarlek_seq``, and one
hardened partition, ``channel_group``, placed four times. The ports,
registers, formats and ordering rules are in the Nabarlek-SEQ interface
specification. This document covers the architecture, clocking, floorplan,
power and the budgets behind them.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - level
     - module
     - instances
     - contents
   * - top
     - nabarlek_seq
     - 1
     - ingress, spine, return buffers, arbiter, egress, PHY interface, registers
   * - partition
     - channel_group
     - 4
     - five event queues, merge, snapshot mix, stamp, record output
   * - black box
     - serdes_phy
     - 1
     - two 106.25 Gb/s lanes with PCS and FEC
   * - SRAM
     - fakeram_256x128
     - 20
     - one per event queue, behind sram_256x128
   * - SRAM
     - fakeram7_64x256
     - 1
     - egress queue, behind sram_64x256

Every kit cell that the RTL names sits behind a wrapper: ``sram_256x128``,
``sram_64x256``, ``clock_gate``, ``clock_mux``, ``sync_bit`` and
``reset_sync``.

The first synthesis of the partition gave 29,954 cells with four local
channels and 28,723 with two. ``CHANNELS`` is 2, the value that comes nearest
the planned 24,000 cells per partition, and the planned size is corrected to
about 29,000 cells. The top synthesizes to about 50,700 cells, against the
plan's 28,000 (see Open items).

Data path
---------

The data flows west to east. The lanes enter on the west edge, the partitions
hang off a central east-west spine, and the PHY sits on the east edge.

Top
~~~

* ``lane_ingress`` (five, four engine lanes and the snapshot lane). A skid
  buffer registers the port and its ready. The SEC-DED syndrome and the
  correction take one stage each, because the instrument picks the partition
  and the timestamp sets every watermark, so neither may be used uncorrected.
  The lane then checks the shard's order, compares the instrument against the
  four partition bases and spends a credit for the destination queue. A lane
  that holds an event it cannot send broadcasts the event's timestamp as a
  watermark.
* ``spine_forward`` broadcasts the five corrected lanes (5 x 128 bits) to all
  four partitions with a valid bit per lane and a hit bit per lane and
  partition. It is plain registers with no enables: one stage to the western
  pair, two to the eastern pair. The shard mask takes the same stages, so a
  mask change reaches each partition in step with the lane words.
* ``spine_return`` carries each partition's 192-bit record east, with one
  stage for the western pair, so both pairs see the same number of spine
  stages in total. Credits and pauses flow back the same way. The record bits
  that a partition drives low (spare, partition index, unused channel bits)
  are not carried.
* ``return_buffer`` (four, 8 entries of 192 bits).
* ``publish_arbiter`` grants the non-empty return buffers round-robin, fills
  in the partition index and stamps the 64-bit global sequence from a
  precomputed next value. The grant and the increment close in one cycle.
* ``egress_queue`` is the 64x256 SRAM with a three-entry flop prefetch, one
  write flop and a bypass when empty. A read has priority over a write, so the
  PHY is never starved while data is held. The arbiter grants only while the
  egress can take a message, and an occupied write flop counts as full, so a
  message that already holds a global sequence number is never lost.
* ``phy_interface`` holds the output register beside the PHY pins. The raw
  ``tx_ready`` selects hold or load for that register in the same cycle, and a
  captured copy of it steers only the stages upstream.
* ``ahb_regs``, ``config_cdc`` and ``apply_control`` hold the registers on
  ``clk_fabric``, move them to ``clk_main`` by a four-phase handshake from a
  shadow copy that holds still until acknowledged, and run the apply. Counter
  snapshots return the same way.

Partition
~~~~~~~~~

* ``lane_tap`` registers the broadcast lanes, updates the four shard
  watermarks from every valid word (hit or not), and steers hit events to
  their queue.
* ``event_queue`` (five, four shards and the snapshot staging queue) is one
  ``sram_256x128`` with a write flop, an eight-entry head prefetch, a bypass when
  empty and SEC-DED correction on the SRAM read path.
* ``merge_unit`` picks the smallest (timestamp, shard) head and releases it by
  the rule in the interface specification. The minimum, the check and the pop
  are one single-cycle loop, built from six parallel pairwise comparators on
  registered heads.
* ``snapshot_mix`` interleaves the staging queue with released deltas.
* ``channel_stamp`` maps the instrument to a local channel and stamps that
  channel's 62-bit sequence number.
* ``record_out`` holds the output register and the return credits.

Queues and credits
------------------

The spine has no back-pressure, so every word that arrives at a queue must
find room. A lane spends a credit for every event that it sends and gets it
back when the entry leaves the queue.

The SRAM is single-ported. A read has priority over a write, except when the
write buffer would otherwise overflow. The write buffer is one flop, and each
lane holds ``QUEUE_CREDITS`` = 257 credits per queue (the 256 SRAM entries and
the write flop). The eight prefetch entries are left out, because forced
writes can starve the reads until the prefetch is empty, and then only the
SRAM and the write flop hold words.

A queue that has spilled into its SRAM needs a write and a read for every word
that passes, which caps it at half rate, and every word that arrives while it
is spilled forces a write that takes a read's cycle. A lane that offers a word
in every cycle must therefore be stopped before its queue spills and started
again before its head runs out. Each queue counts the words that it holds in
every stage and holds ``lane_pause`` high while the count is at least
``PAUSE_WORDS`` = 7:

* The eastern lane brings its next word five cycles after the pause falls at
  the pin, and the head is popped in each of those cycles and the one in which
  the word arrives, so six words must be left when it falls. That sets
  ``PAUSE_WORDS``.
* After the count reaches seven, up to five more words arrive in the eastern
  pair, one in each cycle in which the head is popped too. With ``tx_ready``
  low one cycle in 17, a queue that is popped in every ready cycle therefore
  holds at most eight words. The prefetch holds eight, and the SRAM takes
  words only when the output stalls.
* When the output resumes after a stall, the reads keep the prefetch and the
  read stage at seven words or more until the SRAM and the write flop are
  empty, so the count falls to six only once the queue is back in bypass. Words
  discarded on read can bring it there earlier, and a word that then arrives
  forces a write and delays one read. Nothing is lost, since the credits
  cover the SRAM and the write flop.

With this rule the head holds a word in every cycle in which the merge or the
mix can take one while the lane keeps offering, in both pairs. The testbench
checks it with each shard in turn offering an event in every cycle to one
partition, in both pairs, and with a delta shard and the snapshot lane both
saturated at every snapshot share from 0 to 16. The partition's own bench
checks a record in every cycle at its ports with the same lane timing. That
timing is what the thresholds rest on: a lane that saw the pause later, even
within ``PAUSE_SLACK``, would leave gaps at the head, though no word would be
lost.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - figure
     - cycles
     - path
   * - credit loop, west
     - 6
     - output register, spine stage, buffer, grant, credit back, port register
   * - credit loop, east
     - 5
     - as west, with no return spine stage
   * - return buffer
     - 8
     - entries, above the longer loop with margin
   * - pause round trip, west / east
     - 2 / 4
     - pause pin back to the last event that can still arrive, within PAUSE_SLACK = 8
   * - lane restart, west / east
     - 3 / 5
     - pause pin low to the lane's next event at the queue

Latency
-------

An event that releases on arrival passes these stages. The testbench measures
13 cycles on both pairs.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - cycle
   * - port register
     - 1
   * - syndrome
     - 2
   * - correct, order check and route
     - 3
   * - spine forward, western pair
     - 4
   * - partition input register
     - 5
   * - queue bypass to head
     - 6
   * - merge and release
     - 7
   * - stamp into the output register
     - 8
   * - spine return, western pair
     - 9
   * - return buffer
     - 10
   * - grant and global sequence
     - 11
   * - egress bypass
     - 12
   * - output register at the PHY pins
     - 13

The eastern pair has one more forward stage and no return stage, so it also
takes 13 cycles. The budget is 18, which leaves five cycles for further spine
stages or an SRAM pass.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - clock
     - frequency
     - source
   * - clk_main
     - 830.08 MHz
     - PHY tx_clk (53.125 GBd / 64), through clock_mux
   * - clk_fabric
     - 400 MHz
     - fabric_clk, through its own clock_mux
   * - scan_clk
     - 100 MHz
     - scan_clk, selected under test_mode

``clk_main`` starts at the PHY's ``tx_clk`` pin on the east edge. A
``clock_mux`` at the root selects ``scan_clk`` under ``test_mode``. A trunk runs
west along the spine with a tap for each partition pair. Each partition's
``clk`` pin is fed early by the partition's own insertion delay, taken from its
abstract. ``phy_interface`` takes a short branch at the root, so that its
latency stays inside the PHY window below. The trunk ends at the west edge in
``clk_main_out``, which the engines and the book builder use, so the lane
ports are timed against a clock whose phase at the boundary is the registers'
own.

``clk_fabric`` covers only ``ahb_regs`` and the fabric half of ``config_cdc``
near the west edge. The two functional clocks are asynchronous. Every
crossing goes through ``sync_bit`` or is data held still by a handshake.

Each domain has a ``reset_sync`` (asynchronous assert, synchronous release).
Every other flop resets synchronously, so that each can become an SDFH scan
flop. The partition's ``rst_n`` is the synchronized main reset, registered at
the top and again inside the partition.

Modes
~~~~~

* ``func``: ``test_mode`` = 0, ``scan_en`` = 0.
* ``shift``: ``test_mode`` = 1, ``scan_en`` = 1, every domain on ``scan_clk`` at
  100 MHz. Chains stay within one clock domain. Each partition has 8 chains,
  and the top continues them through its own main-domain flops. Chain 8 holds
  the fabric domain.

Each main chain runs through the four partitions and then the top's own
flops, which are ordered from later to earlier clocks: gated, then free
registers of the late, main and return levels, then the egress level, then
the PHY branch. A DLLx1 lockup latch (``scan_lockup_N``), clocked on the
egress level, stands where each chain leaves the last partition. Each main
chain ends in a DHLx1 latch (``scan_tail_N``) on the main level, open while
the clock is high, which passes the PHY branch's last flop to ``scan_out``
from the main registers' edge on. It adds no shift stage, and it makes the
port register of ``scan_out`` a main-level one, within the port skew window
of ``clk_main``. The latch closes half a period after the main edge, and
the PHY flop's next bit leaves a period less about 330 ps after that edge,
which leaves about 270 ps of hold in the functional mode at SS.
At placement the chains are stitched by location within each rank, before
the tree exists. Once the tree is built, the top regroups each run of
directly linked flops of one rank by clock net: a net's flops keep their
order, the nets follow in the order of their first flop, and each window of
four nets shifts from the latest net at SS to the earliest. A shift step
between two clone nets gets no clock path credit below their split and
needs a hold cell even where both nets arrive together, while a step inside
one net does not (run record 12). The chains keep their lengths, ends and
lockup latches, and the order after the tree is written to
``5_cts_scan_chains.txt``, which the scan flush reads.
Synchronizer first stages are not scan flops. In shift mode the
fabric-to-main configuration crossings have no hold check, because every
endpoint is bypassed while ``scan_en`` is high or, for the request
synchronizer's first stage, observed by no chain
(``scripts/check_shift_exceptions.tcl`` checks both on the layout).

Top clock tree
~~~~~~~~~~~~~~

The first tree balanced every top register to one arrival about 530 ps
after ``tx_clk`` at SS, with the PHY branch about 490 ps earlier. Most pairs
of registers shared little of that tree, so 5% OCV on some 600 ps of
unshared path, the step to the PHY branch and about 100 ps between gated
and free leaves took 12,573 hold buffers and still missed hold by 373 ps.
The tree is now built around a trunk and levels (``flow/cts_root.tcl``,
``flow/cts_hang.tcl``, settings in ``flow/config/nabarlek_seq_cts.tcl``).

* A root buffer beside the clock mux drives a trunk of ``BUFx16f`` buffers
  every 90 um along the spine's centre line, from the PHY to the west
  column.
* Every register of the main clock has a level. The late level holds every
  register whose data reaches a partition input, found backward from those
  pins through logic and registers but not through the return side (the
  lanes, the spine forward stage, the bases and the configuration's main
  half). The return level is the return buffers. The egress level is the
  spine return stage, the arbiter and the egress queue. The main level is
  the rest (counters and the configuration copies). The PHY data branch is
  ``phy_interface``, and the ready branch the registers that take
  ``tx_ready``.
* Each level has a tap on the trunk node nearest in x to each of its
  registers. A fixed buffer at the node drives the tap buffer, which the
  tree builder moves to the middle of its registers and builds a local tree
  under. Registers in one tap share the trunk and the tap, and only their
  last 80 to 120 ps differ, so OCV and the timer's reconvergence credit leave
  their hold paths nearly as they would be on an ideal clock.
* Clock gates are cloned for every cluster of about 16 registers, on the
  fabric clock too. The clusters are drawn by distance, and a dense group
  could take 29 to 40 registers, which broke the clock slew limit at TT
  (run 11), so a cluster of more than 20 is split again. The clone's own delay still puts its registers some
  45 ps after the free ones on the same tap. Moving each clone one level up
  its tree was tried on the first pass's placement and made it worse (the
  clones' delay rose to 95 to 130 ps).
* Each partition's ``clk`` pin is fed from its nearest trunk node. The
  western pair's pins are the latest that the trunk allows, and the eastern
  pair is delayed to match.

The levels' arrivals at SS follow from three figures: the partitions'
register arrival P (the latest pin plus 227.8 ps of the partition's own
insertion), the designed step into the partitions, and the PHY windows.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - level
     - arrival at SS
     - reason
   * - late and main
     - L = max(P + 20 ps, latest tap)
     - data into the partitions and within the top move from a later to an
       earlier clock
   * - partitions
     - L - 20 ps
     - the broadcast into about 2,600 partition input flops holds by the step
   * - return
     - L - 20 ps
     - the records come from the partitions' registers at the same arrival
   * - egress
     - L - 80 ps
     - on the way to the PHY branch, so that data moves toward earlier clocks
   * - PHY data and ready
     - as the root gives them
     - inside the PHY data window and the ready hold window below

The 20 ps step is about what OCV asks on the broadcast (5% of the
partition's 228 ps and of the top tap's last 100 ps on each side, 21 ps). A larger
step would move the lane registers further from the mean register arrival,
from which the lane ports are timed with a minimum input delay of 0, and
every one of the 1,280 lane input bits would pay for it in hold delay.
Because the lane registers stand about 40 ps after that mean, the top frees
the HB delay cells for hold repair. The delays that set each tap and each
eastern partition pin to its level are ``BUFx4`` buffers between the fixed
node buffer and the tap, settled in up to four rounds against the timer's
arrival.

In shift, ``scan_clk`` reaches the fabric registers from the west edge and
the main ones only through the main mux beside the PHY, about 550 ps later.
Chains stay within one domain, so the two trees are not balanced, but the
fabric mux takes ``scan_clk`` through 16 delay buffers, about 380 ps at SS.
With four of them (run 10) the fabric registers stood 405 ps before the
scan clock's mean arrival at SS, within the 500 ps of port skew that
``scan_clk`` allows, but the fabric port outputs (``ahb_hrdata``,
``scan_out[8]``) then changed before the tester's hold point at that mean
and missed output hold by up to 151 ps. The twelve more buffers put the
fabric registers about 120 ps before the mean, which leaves about that much
to both output hold and input hold at the fabric ports.

In the functional SDC, ``clk_ref`` is the clock at ``phy_refclk`` and times
the PHY's own pins, whose arcs are written against ``ref_clk``. ``clk_main``
is generated from it at the PHY's ``tx_clk`` pin, and ``clk_main_out`` from
``clk_main`` at its port. With ``clk_main`` defined at ``phy_refclk`` instead,
the timer took no clock path credit on the tree below the PHY: on the top's
placed clock tree, a return buffer path got no credit for its 84.6 ps of
shared tree and missed hold by 92.3 ps instead of 24.6 ps (run 08). In a
session that loads both corners, a generated clock's latency up to its pin
mixes the corners, so the flow sees the PHY's paths up to 19 ps more
pessimistic than ``signoff``, which loads one corner at a time. The shift
SDC keeps ``clk_main`` at ``phy_refclk``, where it reaches only the PHY's
pins.

Timing budgets
--------------

The period is 1204.7 ps, with 36 ps of setup and 8 ps of hold uncertainty and
5% OCV on cells and nets. Setup is checked at SS (0.63 V, 100 C) and hold at
SS and FF. The SRAMs have typical Liberty only, so they are derated by a
further 10% and their figures are estimates.

PHY data window
~~~~~~~~~~~~~~~

``tx_data`` needs 780 ps of setup before the next ``tx_clk`` edge, which leaves
1204.7 - 780 - 36 = 389 ps for the launch clock latency (from ``tx_clk``),
clock-to-output and wire. With 5% OCV on that path and about 80 ps of
clock-to-output at SS, the ``phy_interface`` flops can take about 150 ps of
latency, with their outputs wired straight to the pins.

PHY ready
~~~~~~~~~

``tx_ready`` settles 780 ps after the edge and holds 150 ps. It drives the
output register's hold select directly, through a short buffer tree, which has
1204.7 - 36 - 780 + 150 = 539 ps less setup when the output register's clock
latency is 150 ps. Hold binds at SS, where the clock latency is about 1.8
times that at FF: the flops that capture ready must see at most about 125 ps
of clock latency, or the ready input gets added delay.

Partition boundary
~~~~~~~~~~~~~~~~~~

Every partition port is a flop inside the partition, and every signal that
meets it at the top is a flop too. The period is shared between the two sides
and the spine wire, counted from the mean clock arrival.

* Into the partition, the top spends about 70 ps of spine register
  clock-to-output at SS, about 130 ps on up to 200 um of wire with one
  repeater, and 10 ps of OCV.
* Out of the partition, the top spends about 170 ps on up to 290 um of wire to
  the return buffers of the eastern pair, and 35 ps on its register's setup
  and OCV.

Both come to about 210 ps. We give each side outside the partition 40% of the
period (482 ps), which leaves the top about 270 ps for detours and for skew
between its spine registers and the partition's mean arrival, and leaves the
partition 687 ps after uncertainty for a path between a pin and its register.
The minimum delay is 0, so the partition holds its own ports. These budgets
are held from the first abstract on and may be rebudgeted once. No rebudget
has been taken.

.. list-table::
   :header-rows: 1

   * - mode
     - clock at ``clk``
     - period
     - input delay, max / min
     - output delay, max / min
   * - func
     - clk_main
     - 1204.7 ps
     - 481.88 / 0 ps
     - 481.88 / 0 ps
   * - shift
     - scan_clk
     - 10,000 ps
     - 4,000 / 0 ps
     - 4,000 / 0 ps

Every port but ``clk`` takes these, counted from the partition's mean clock
arrival at each corner. ``make handoff`` writes them one mode and one
corner a session, as channel_group_func_ss.sdc to channel_group_shift_ff.sdc
in build/handoff/channel_group, and fails if a port differs.

PHY views
~~~~~~~~~

The PHY's views in views/serdes_phy are written by hand from the SerDes
team's figures in the requirements (section Hard IP):

* LEF: a 60 x 150 um block that obstructs M1 to M7. Its signal pins face west
  on M4 and M6 at a 0.384 um pitch, and VDD, VSS and AVDD are M8 straps across
  it.
* Liberty at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The
  figures give no delay from ``ref_clk`` to ``tx_clk``, so the Liberty carries
  a fixed 50 ps arc at every corner, and its data and ready arcs are written
  against ``ref_clk`` with that arc folded in: 730 ps setup and 70 ps hold on
  ``tx_data`` and ``tx_valid``, and ``tx_ready`` settling 830 ps and holding
  200 ps after ``ref_clk``. Against ``tx_clk`` these are exactly the SerDes
  team's 780/20 ps and 780/150 ps. Only the output slews follow the corner.
* Model (``serdes_phy.sv``, with the bench's ``serdes_phy_tb_pkg``):
  ``tx_clk`` is ``ref_clk``, and ``tx_ready`` is low one cycle in 17, the
  RS(544,514) and 256b/257b overhead (200 of 212.5 Gb/s), and longer while the
  bench throttles.
* The 60 mW that the PHY draws from VDD is not in its Liberty. The sign-off
  configuration adds it to the PHY's power, and the drop analysis takes it.

The value of the arc cancels on every
path inside the design, because both ends of a PHY path see it, and the lanes
are timed against ``clk_main_out``, whose pin arrival the top's clock tree must
balance to the registers' mean arrival.

Floorplan
---------

Top
~~~

The die is 530 x 344.52 um. An east-west spine band 60.48 um high runs through
the middle. The partitions sit in mirrored pairs:
``u_group0`` (SW) and ``u_group2`` (SE) in R0 with their pins on the north
edge, ``u_group1`` (NW) and ``u_group3`` (NE) placed MX with their pins on the
south edge. The gap between the east and west partitions of a pair is
11.66 um, within the specification's 12 um.

The spine carries about 1,400 wires: the 665-bit broadcast (five 128-bit lanes,
five valid bits and twenty hit bits), four 193-bit record returns, and the
credits and pauses. The partitions route M1 to M6 and M8 carries power, so no
spine wire can pass over a partition. A 12 um band holds 333 horizontal tracks
on M2, 250 on M4 and 187 on M6, 770 in all, before rows and straps, which is
too few. We therefore read the specification's limit of 12 um on channels
between partitions as the gaps between the east and west partitions of a
pair, and treat the spine as a top-level region of its own.

The west end of the spine holds the five ``lane_ingress`` units, ``ahb_regs``
and the reset synchronizers, with the west-edge pins grouped by lane in the
order the spine uses. The east end holds the return buffers, the arbiter, the
egress SRAM and ``phy_interface``. The PHY (60 x 150 um) sits on the east edge,
centred on the spine, with a 5 um halo that holds no cells and that only PHY
nets cross.

Partition
~~~~~~~~~

The partition is 204.336 x 139.86 um (28,578 um2, inside the specification's
die-area goal of 24,000 to 28,600 um2). The five SRAMs (16.72 x 84 um each,
7,022 um2 in all) stand in a row along the edge away from the spine, one alone
and two R0 and MY pairs whose pin edges face a shared channel. The queue logic
sits in those channels, and the merge, stamp and output registers sit in the
band under the pin edge. All 919 partition pins are on the spine-facing edge,
on M5.

The width of 204.336 um (200.016 um of core) was set at the first pass and
is kept, so that the pair gaps, the spine's length and the partitions' pin
columns stay where the top was built around them. The height follows from
the routed utilization below, and the top's die is two partition heights
and the spine band high, with its core margins. The partition routes M1 to
M6 and the top routes to M7.

RTL and sizes
~~~~~~~~~~~~~

The RTL was frozen for the first full pass and the three releases that
followed it. It has changed since only for a failing test or a report, and
each change is recorded in the run records. The figures below are those of
the current RTL (runs 20 and 23).

.. list-table::
   :header-rows: 1

   * - level
     - cells (synthesis)
     - cell area, synthesis
     - cells, taps and SRAM, final layout
   * - channel_group
     - 42,293
     - 5,601 um2
     - 13,840 um2, 51.05% of the core (runs 20 and 23, signed off)
   * - nabarlek_seq
     - 50,434
     - 8,090 um2
     - 75.74% of the 178,821 um2 core (run 23, signed off)

Utilization counts cells, taps and SRAMs over the core, as
``scripts/check_floorplan.tcl`` does, and leaves fill out. The partition's
final layout of the first pass (run 08) held 11,794.2 um2 of cells, taps and
SRAM, 53.00% of its 194.4 x 114.48 um core, which put the 52% outline at
202.5 x 118.8 um. Placed and routed on that outline (run 10), the tree and
repair grew the cells again and the routed utilization came to 52.06%. The
outline was then widened to 204.336 x 118.8 um (200.016 um of core, 3,704
sites), still inside the die-area goal, and the routed partition held
51.64% of its core (run 10). The event queues' eight-entry prefetches add
2,580 flops and their selects to each partition, and on that outline the
routed partition held 60.69% of its core (run 19). At 52% those 13,897 um2
need 26,725 um2 of core, 133.6 um of core height on the same width. The
outline was made 139.86 um high (135.54 um of core, 28,578 um2 of die, the
most that the die-area goal allows on a whole number of rows), and the
routed partition holds 13,840 um2, 51.05% of its 27,110 um2 core (run 20).

Power
-----

The partition has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top has rails and M5 and M6 straps in its own rows, and M7 straps
over the whole die that reach the partition pins. M8 and M9 carry power
only, and their straps are laid out together with the bump map, so that
every bump sits on an M9 strap of its own rail where it is placed. The bumps
are modelled as power sources on M9. ``AVDD`` has its own straps and bumps
over the PHY and never joins VDD.

Drop budget
~~~~~~~~~~~

The specification allows a static drop of 2.5% per rail, and the drops of
the two levels add. The plan first gave 1.5% to the top and 1.0% to the
partition. After the first full pass, in which the partition measured 0.34%
(run 06), the shares were rebudgeted once, to 1.9% at the top and 0.6% in
the partition. The analysis runs at the typical corner (0.7 V), where 1.9% is
13.3 mV and 0.6% is 4.2 mV.

The PHY is a black box whose views give no analog current. We assume that
``AVDD`` draws 60 mW, as much as the PHY draws from VDD, which is 85.7 mA.
This is also what sign-off charges, since its drop analysis gives the PHY's
60 mW to each of the PHY's supply nets. ``AVDD`` splits its 2.5% as 1.9% on
the top's straps, from the bumps to the PHY's ``AVDD`` pins, and 0.6%
(4.2 mV) inside the PHY, which the PHY's own grid must meet.

The PHY's ``VSS`` pins return both supplies, 171.4 mA, twice what sign-off
charges there. The bump map is sized for the full return.

Loads
~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - power
     - current
     - area
   * - each partition (its own run 16, five 256x128 SRAMs at 3 mW included)
     - 37.7 mW
     - 53.9 mA
     - 204.336 x 118.8 um
   * - PHY, VDD
     - 60 mW
     - 85.7 mA
     - 60 x 150 um
   * - PHY, AVDD (assumed)
     - 60 mW
     - 85.7 mA
     - 60 x 150 um
   * - PHY, VSS return
     -
     - 171.4 mA
     - 60 x 150 um
   * - top cells (run 16)
     - 15.1 mW
     - 21.6 mA
     - spine and west column
   * - 64x256 SRAM (4 mW, and 2.4 mW from its Liberty in the analysis)
     - 6.4 mW
     - 9.1 mA
     - 33 x 47 um

The drop analysis takes the current of a macro's supply pin at the centre of
each pin shape. The partition's M6 pins and the PHY's M8 pins span their
whole width, so the partition's 54 mA climbs from its vertical centre line
and the PHY's currents enter along x = 497.8 um. The bump map puts pads of
every rail on those lines.

Straps
~~~~~~

M8 and M9 straps are 1.6 um wide, the width that has passed the deck here
(the LEF allows 2.0), and 1.1 um apart, since the deck wants 1.0 um between
wide straps. A VDD and VSS pair repeats every 5.4 um, the M5 and M6 pitch,
so each rail covers 30% of each layer with a sheet resistance of
0.4 x 5.4 / 1.6 = 1.35 ohm per square. The first grid had pairs every
21.6 um, or 5.4 ohm per square.

The M8 pitch also sets how far M7 carries a partition's current. M7 is
0.544 um wide, 0.74 ohm/um, and the current from a partition's centre line
climbs the two or three M7 straps nearest it. With M8 every 21.6 um, our own
grid analysis of run 08 with M8 and M9 made ideal still gave 1.92% on VDD,
the whole budget. With M8 every 5.4 um, each M7 segment is a quarter as long.

West of the PHY, M9 has 85 pairs from x = 4.86 um. Over the PHY, M9 is a band
of seven groups of VDD, VSS and ``AVDD`` straps, 2.7 um apart, from
x = 468.1 to 522.1 um over the whole die height. Its VSS strap at
x = 497.8 um lies on the PHY's centre line, with ``AVDD`` 2.7 um west and VDD
2.7 um east. VSS takes the centre because it carries the most current there.
M8 stops at the PHY's halo, because the PHY's pins are M8 bars, and the band
reaches them through V8. The ``AVDD`` straps join only the PHY's ``AVDD``
bars.

Bump map
~~~~~~~~

The bumps are 16 um pads at least 18 um apart. A pad feeds every strap of its
rail that lies wholly under it, at three points 5.4 um apart along each. The
map is kept in ``signoff/bump_sites.toml``, and ``scripts/bump_sources.py``
writes the sign-off sources from it, after checking that each pad is centred
on a strap of its rail, lies on the die and keeps its distance from the
others.

* Over each partition, 11 or 12 columns 18.9 um apart (3.5 strap pairs, so
  the columns alternate VDD and VSS) by 6 rows 24 um apart, centred on the
  partition's centre. Every second row moves 2.7 um east onto the other
  rail. Each rail has a pad per 907 um2, and the middle column, within
  2.2 um of the centre line, holds both rails in turn.
* One row along the spine at y = 172.26 um, on the partitions' columns, for
  the top's cells and the egress SRAM.
* Over the PHY, three columns in rows 18 um apart. In the 11 rows from
  y = 82.3 to 262.3 um every rail has 11 pads, 7.8 mA each on VDD and
  ``AVDD`` and 15.6 mA on VSS with the return. The middle column takes VSS
  on the centre strap in every second row, and ``AVDD`` and VDD in turn
  between them. Three rows of VDD and VSS pads continue the band to the
  north and south.

The map has 172 VDD, 167 VSS and 11 ``AVDD`` pads.

Results
~~~~~~~

Sign-off's drop check ran on run 16's layout (release 1.1) with the sources of this map,
at TT with the bench's sustained workload. The layout has been routed with
this grid, and passed DRC and LVS with it, since run 10.

.. list-table::
   :header-rows: 1

   * - rail
     - first grid (run 08)
     - run 16
     - budget
     - worst point
   * - VDD, top
     - 3.29% (23.1 mV)
     - 1.25% (8.77 mV)
     - 1.9%
     - ``u_phy``
   * - VSS, top
     - 3.94% (27.6 mV)
     - 0.89% (6.21 mV)
     - 1.9%
     - ``clkdly_clkbuf_egress_0_1``, beside the egress SRAM
   * - AVDD, top
     - 1.57% (11.0 mV)
     - 1.73% (12.1 mV)
     - 1.9%
     - ``u_phy``
   * - VDD, partition
     -
     - 0.42% (2.93 mV)
     - 0.6%
     - ``clkbuf_6_57__f_clk``, a clock buffer
   * - VSS, partition
     -
     - 0.37% (2.62 mV)
     - 0.6%
     - the same buffer

The worst VDD and VSS points of the two levels add to 1.67% and 1.26%,
within the 2.5% of the specification. At the PHY, sign-off charges 85.7 mA
to VSS, half of the full return. In a resistive network fed from fixed
sources, the voltage that one load causes at any node is at most what it
causes at its own node, so the PHY's other 85.7 mA raises no VSS node by
more than the PHY's own VSS drop. Only the 1.6 um strap width at 1.1 um
spacing is new to the deck here, and both levels pass DRC with it.

Verification
------------

The ordering protocol is model-checked in two Murphi models (``make model``),
described in the ordering model notes. The SystemVerilog reference model in
the testbench predicts every record. The top testbench runs the partitions in
place. Its twelve runs are the bench plusargs in design.json, and each one is
a branch of the test selection in tb/nabarlek_seq_tb.sv.

Open items
----------

* The top synthesizes to about 50,700 cells. The specification's planned
  size for the top was corrected at RTL freeze from 30,000 to 51,000 cells,
  which allows 76,500 at synthesis. The ingress lanes, the return buffers
  (6,144 flops for 4 x 8 x 192 bits) and the counters with their crossing
  copies make up most of it, and the function needs each of them.
* The top's hold cells are 4.83% of its cells in runs 13 and 14 (13.1% in release
  1.0), once the chains are regrouped by clock net after the tree. The lane
  inputs still carry about three HB4xp67 cells a bit, because the gated
  lane port registers stand about 60 ps after the mean register arrival
  from which the inputs are timed. Lane port registers without a clock gate
  are the next step there.
* Hold is mended after the ECO in both modes (``flow/mend.tcl`` after
  ``flow/mend_shift.tcl``): the shift SDC counts the lane inputs from a
  scan_clk reference register on the return level, which the functional
  repair never reads, and in run 12 they missed hold at FF by 9.1 ps. In
  runs 13 and 14 they pass at +3.9 ps. The same stage takes a hold cell off a shift
  path that breaks its 1.2 ns bound (``tx_ready``, +14.8 ps at SS), moves a
  chain tail latch outside the port window to a leaf near the main
  registers' mean (41.6 ps at SS, at most 60.2), and upsizes drivers near
  the slew limit (304.4 ps at SS, at most 320).
