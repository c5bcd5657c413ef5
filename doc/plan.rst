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

===.. list-table::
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
and the spine wire. The partition's input and output delays are set in its
constraints as shares of the period from the mean clock arrival. These budgets
are held from the first abstract on and may be rebudgeted once.

Floorplan
---------

Top
~~~

The die is a rectangle of about 530 x 300 um. An east-west spine band about
60 um high runs through the middle. The partitions sit in mirrored pairs:
``u_group0`` (SW) and ``u_group2`` (SE) in R0 with their pins on the north
edge, ``u_group1`` (NW) and ``u_group3`` (NE) placed MX with their pins on the
south edge. The gap between the east and west partitions of a pair is at most
12 um.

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

The partition is about 170 x 118 um. The five SRAMs (16.72 x 84 um each,
7,022 um2 in all) stand in a row along the edge away from the spine, in R0 and
MY pairs so that their pin edges face a shared channel. The queue logic sits
in those channels, and the merge, stamp and output registers sit in the band
under the pin edge. All partition pins are on the spine-facing edge. At 52%
utilization the outline of 20,060 um2 leaves about 3,400 um2 for standard
cells. The partition routes M1 to M6 and the top routes to M7.

Power
-----

The partition has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top has rails and M5 and M6 straps in its own rows, and M7, M8 and
M9 straps that reach the partition pins through M7. The bumps are modelled as
power sources on M9.

The static drop is 2.5% per rail in total. The drops of the two levels add, so
we give 1.0% to the partition and 1.5% to the top. The analysis takes 3 mW for
each 256x128 SRAM, 4 mW for the 64x256 SRAM and 60 mW from VDD for the PHY.
The PHY's 60 mW over its 9,000 um2 is 6.7 W/mm2, and its footprint also holds
the AVDD bumps, so the VDD bumps over and beside it have a pitch of their own.
``AVDD`` has its own straps and bumps over the PHY and never joins VDD.

Verification
------------

The ordering protocol is model-checked in two Murphi models (``make model``),
described in the ordering model notes. The SystemVerilog reference model in
the testbench predicts every record. The top testbench runs the partitions in
place, and its runs are listed in the verification notes.
