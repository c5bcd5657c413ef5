First synthesis of the partition and the choice of CHANNELS
===========================================================

The partition was synthesized with ``flow/synth.tcl`` at the slow corner
(LVT first, RVT and SLVT allowed, no stock adder map), once with
``CHANNELS`` = 4 and once with ``CHANNELS`` = 2, on the same RTL.

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - cells
     - flops
     - cell area (um2)
     - SLVT cells
   * - 4
     - 29,954
     - 5,384
     - 4,011
     - not counted
   * - 2
     - 28,723
     - 5,227
     - 3,851
     - 5,924 (20.6%)

Each local channel costs about 615 cells (a 62-bit sequence counter with its
incrementer and the base compare). Almost all of the partition is the five
event queues, with their prefetch, read-path correction and head registers, so
``CHANNELS`` moves the total by only 4% across its range. We set
``CHANNELS`` = 2, which comes nearest the planned 24,000 cells per partition.

The planned size is corrected to about 29,000 cells per partition rather than
cutting function. The partition's size limit of 48,000 cells (1.5 times that
for the synthesized netlist) holds. The standard-cell area of 3,851 um2 is
above the plan's first estimate of 3,400 um2, so the partition outline is
sized from this figure at 52% utilization (see the design plan, Floorplan).
