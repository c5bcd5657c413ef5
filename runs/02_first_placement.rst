First placement of both levels
==============================

Both levels were taken through synthesis, scan flop swap, floorplan, power
grid and placement with scan chains stitched by location (``make place``), on
the RTL with ``CHANNELS`` = 2 and the ordering models' mask rules. Timing is at
SS with 5% OCV, 36 ps of setup uncertainty, placement parasitics and ideal
clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - channel_group
     - nabarlek_seq
   * - cells at synthesis
     - 28,539
     - 50,683
   * - flops at synthesis
     - 5,231
     - 16,514
   * - SLVT share at synthesis
     - 22.0%
     - 12.1%
   * - die
     - 198.72 x 118.8 um
     - 530 x 302.4 um
   * - utilization placed
     - 51.3%
     - 73.3% (partitions count as macros)
   * - setup WNS / TNS
     - +138 ps / 0
     - +11.7 ps / 0
   * - global route overflow
     - 0 (17.4% of the tracks used)
     - 0 (14.1%)
   * - placement run time
     - 206 s, 1.5 GB
     - 724 s, 3.7 GB

The partition's worst path runs from a lane watermark in ``lane_tap`` to the
comparison register of queue 1 (16 levels). The top's worst paths run from
the PHY's ``tx_ready`` into the 256-bit output register's hold select (4 to 6
levels). Both are expected: the first is the watermark check that the plan
puts ahead of the merge, and the second is the same-edge ready that the
design review's case S3 asks for. The top's margin there is small before the
clock tree, so the ``phy_interface`` branch must stay short (design plan, PHY
ready).

Sizes
-----

Scan and taps bring the partition's cell area from 3,867 um2 at synthesis to
4,398 um2 as placed. With the 7,022 um2 of SRAMs, 52% utilization needs
21,960 um2 of core. The core height of 114.48 um follows from the top (half of
302.4 um less the 60.48 um spine, less the core margins), so the core is
194.4 um wide. The die is 198.72 x 118.8 um, and the three queue channels
between the SRAMs are 36.9 um wide.

The top's gap between the east and west partitions of a pair is 11.66 um,
under the specification's 12 um.

What did not pass
-----------------

* The top synthesizes to 50,683 cells, 47,035 without buffers at the first
  count, above the 45,000 that the size check allows for the planned 30,000.
  The ingress lanes, the 8-entry return buffers (6,144 flops) and the counters
  with their crossing copies make up most of it. It stands in signoff/pending.
* Clock tree, routing, hold and the other corners were not part of this run.
