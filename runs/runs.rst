Runs
====

Each row is one run that decided something. Setup and hold are at SS with 5%
OCV unless the row says otherwise. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - 01 first synthesis
     - channel_group
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 3,851 um2 cells
   * - 02 first placement
     - channel_group
     - placement
     - +138
     - 0
     - -
     - 0
     - -
     - 22,255 um2 core, 51.3%
   * - 02 first placement
     - nabarlek_seq
     - placement
     - +11.7
     - 0
     - -
     - 0
     - -
     - 530 x 302.4 um die, 73.3%
   * - 04 partition route
     - channel_group
     - GDS and full sign-off
     - +3.3
     - 0
     - +4.7 (FF), +15.8 (SS)
     - 0
     - 0 router violations
     - 53.0% utilization
   * - 05 partition rebuild
     - channel_group
     - GDS from make final on the committed scripts
     - +3.3
     - 0
     - +4.7 (FF), +11.1 (SS, flow's figure)
     - 0
     - 0 router violations
     - 53.0% utilization
   * - 06 partition sign-off
     - channel_group
     - SIGNOFF PASS
     - +3.25
     - 0
     - +4.69 (FF), +15.8 (SS)
     - 0
     - DRC and LVS pass
     - 53.0% utilization
   * - 07 top clock tree
     - nabarlek_seq
     - clock tree
     - -1.8
     - -1.8
     - -430.1 (SS), -283.8 (FF)
     - -
     - -
     - 5,833 hold buffers
   * - 08 top route and GDS
     - nabarlek_seq
     - GDS, no ECO
     - +25.8
     - 0
     - -372.8 (SS), -250.7 (FF)
     - 0
     - 0 router violations
     - 74.0% utilization, 66,161 cells
   * - 08 partition rebuild
     - channel_group
     - SIGNOFF PASS
     - +3.25
     - 0
     - +4.69 (FF), +15.8 (SS)
     - 0
     - DRC and LVS pass
     - 53.0% utilization
   * - 09 hand-off and flat timing (run 08 layouts)
     - both, flat
     - hand-off views, flat timing
     - +3.3
     - 0
     - -372.8 (SS), -250.7 (FF)
     - -
     - -
     - -
   * - 10 partition on the 52% outline
     - channel_group
     - SIGNOFF PASS
     - +104.0
     - 0
     - +5.82 (FF), +16.7 (SS, flow)
     - 0
     - DRC and LVS pass
     - 51.64% utilization, 204.336 x 118.8 um
   * - 10 top, tree by levels
     - nabarlek_seq
     - GDS with ECO, full sign-off
     - -14.5 (signoff, 5 lane inputs); +14.1 (flow)
     - -60
     - functional met; shift -0.8 (SS), -50.3 (FF)
     - 0
     - 0 router violations
     - 75.8% utilization, 69,585 cells, 8,510 hold cells
   * - 11 release 1.0, partition
     - channel_group
     - SIGNOFF PASS (record and release)
     - +104.0
     - 0
     - +5.82 (FF)
     - 0
     - DRC and LVS pass
     - 51.64% utilization, 204.336 x 118.8 um
   * - 11 release 1.0, top
     - nabarlek_seq
     - GDS with ECO, SIGNOFF FAIL (slack, clocks, electrical, exceptions)
     - -1.2 (signoff, 2 lane inputs); +23.3 (flow)
     - -2.3
     - +17.9 (SS), +6.0 (FF); shift +3.6 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 75.8% utilization, 69,193 instances, 8,145 hold cells
   * - 12 partition
     - channel_group
     - GDS with ECO, SIGNOFF PASS (28 checks)
     - +111.6
     - 0
     - +6.76 (FF)
     - 0
     - DRC and LVS pass
     - 51.50% utilization, 204.336 x 118.8 um
   * - 12 top
     - nabarlek_seq
     - GDS with ECO, SIGNOFF OPEN (slack, clocks, electrical)
     - +18.3 (SS); shift -44.5 (SS, tx_ready paths)
     - -2,562.8 (shift SS)
     - +10.5 (SS), -5.5 (FF); shift -9.1 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 75.5% utilization, 57,080 cells, 2,699 hold cells
   * - 13 partition
     - channel_group
     - GDS with ECO and mend, SIGNOFF PASS (28 checks)
     - +111.6
     - 0
     - +6.76 (FF)
     - 0
     - DRC and LVS pass
     - 51.50% utilization, 204.336 x 118.8 um
   * - 13 top
     - nabarlek_seq
     - GDS with ECO and mend, SIGNOFF PASS (29 checks)
     - +17.6 (SS); shift +14.8 (SS)
     - 0
     - +17.2 (SS), +4.7 (FF); shift +3.9 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 75.5% utilization, 57,150 cells, 2,763 hold cells
   * - 14 partition (clean checkout)
     - channel_group
     - GDS from synthesis, SIGNOFF PASS (27 checks; 28 in ``--release``)
     - +111.6
     - 0
     - +6.76 (FF)
     - 0
     - DRC and LVS pass
     - 51.50% utilization, 204.336 x 118.8 um
   * - 14 top (clean checkout)
     - nabarlek_seq
     - GDS from synthesis, SIGNOFF PASS (28 checks)
     - +17.6 (SS); shift +14.8 (SS)
     - 0
     - +17.2 (SS), +4.7 (FF); shift +3.9 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 75.5% utilization, 57,150 cells, 2,763 hold cells
   * - 15 hand-off per mode and corner (run 14 layouts)
     - both, flat
     - hand-off views, flat timing
     - +14.8 (shift SS)
     - 0
     - +1.4 (shift FF)
     - -
     - -
     - -
   * - 16 partition (release 1.1)
     - channel_group
     - GDS from synthesis, SIGNOFF PASS (28 checks, lock judged; 29 in ``--release``)
     - +111.6
     - 0
     - +6.76 (FF)
     - 0
     - DRC and LVS pass
     - 51.50% utilization, 204.336 x 118.8 um
   * - 16 top (release 1.1)
     - nabarlek_seq
     - GDS from synthesis, SIGNOFF PASS (29 checks, lock judged; 30 in ``--release``)
     - +17.6 (SS); shift +14.8 (SS)
     - 0
     - +17.2 (SS), +4.7 (FF); shift +3.9 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 75.5% utilization, 57,150 cells, 2,763 hold cells
   * - 16 flat (release 1.1)
     - both, flat
     - flat timing with the hand-off SDC of each mode and corner
     - +14.8 (shift SS)
     - 0
     - +1.4 (shift FF)
     - -
     - -
     - -
   * - 17 top, ECO 1 (development build)
     - nabarlek_seq_eco1
     - ECO on release 1.1's routed top to GDS; SIGNOFF FAIL in the full run (bench items on an uncorrected bench patch, equiv undecided on 32 registers, a tool row)
     - +17.4 (SS); shift +14.8 (SS)
     - 0
     - +17.2 (SS), +4.7 (FF); shift +4.2 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 75.5% utilization, 128 cells added, 4 removed, 222 nets rerouted
   * - 18 partition (release 1.2)
     - channel_group
     - run 16's layout, current by hash; SIGNOFF PASS (28 checks, lock judged; 29 in ``--release``)
     - +111.6 (SS)
     - 0
     - +6.76 (FF)
     - 0
     - DRC and LVS pass
     - 51.50% utilization, 204.336 x 118.8 um
   * - 18 top (release 1.1's, rebuilt by hash)
     - nabarlek_seq
     - run 16's layout, current by hash; SIGNOFF PASS (29 checks, lock judged)
     - +17.6 (SS); shift +14.8 (SS)
     - 0
     - +17.2 (SS), +4.7 (FF); shift +3.9 (FF)
     - 0
     - DRC and LVS pass
     - 75.5% utilization, 57,150 cells, 2,763 hold cells
   * - 18 top, ECO 1 (release 1.2)
     - nabarlek_seq_eco1
     - ECO on release 1.1's routed top to GDS; SIGNOFF OPEN (29 checks passed, lock judged; equiv undecided on 32 registers, a tool row); ``--release`` SIGNOFF FAIL (30 checks passed; equiv)
     - +17.4 (SS); shift +14.8 (SS)
     - 0
     - +17.2 (SS), +4.7 (FF); shift +4.2 (FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 75.5% utilization, 128 cells added, 4 removed, 222 nets rerouted
   * - 18 flat (release 1.2)
     - both, flat
     - flat timing with the hand-off SDC of each mode and corner, ECO top
     - +14.8 (shift SS)
     - 0
     - +1.8 (shift FF)
     - -
     - -
     - -
   * - 19 partition (three repairs)
     - channel_group
     - to GDS and views; SIGNOFF OPEN (27 checks passed, lock judged; mutants 25 of 30, listed)
     - +27.0 (SS)
     - 0
     - +5.32 (FF)
     - 0
     - DRC and LVS pass
     - 60.69% utilization, 42,449 cells at synthesis
   * - 19 top (three repairs)
     - nabarlek_seq
     - routed; ECO stage running when the record was written; not signed off
     - +23.0 (SS, flow's read)
     - 0
     - +1.1 (FF, flow's read)
     - 0
     - 0 router violations
     - 50,434 cells at synthesis
   * - 20 partition (52% outline)
     - channel_group
     - to GDS and views; SIGNOFF PASS (28 checks)
     - +39.4 (SS)
     - 0
     - +5.88 (FF)
     - 0
     - DRC and LVS pass
     - 51.05% utilization on 204.336 x 139.86 um, 42,293 cells at synthesis
   * - 20 top (52% outline)
     - nabarlek_seq
     - to GDS; SIGNOFF FAIL (equiv, rtl and gatesim on a fault of the flow's scan reorder; electrical on two inverters; clock slew at TT; shift output hold; power and IR not run); laid out again in run 21
     - +17.1 (SS)
     - 0
     - +5.4 (FF), shift output hold -10.5 (FF)
     - 0
     - DRC and LVS pass
     - 56,828 cells in the final layout, 530 x 344.52 um die
   * - 21 partition (rebuilt)
     - channel_group
     - to GDS and views from an empty build folder, the same database as run 20; SIGNOFF PASS (28 checks)
     - +39.4 (SS)
     - 0
     - +5.88 (FF)
     - 0
     - DRC and LVS pass
     - 51.05% utilization, 42,293 cells at synthesis
   * - 21 top (flow repairs, 12 threads)
     - nabarlek_seq
     - to GDS; signoff --record unfinished (20 checks passed, equiv, slack, electrical, power and drc among them; ir, clocks, routing and others not reached)
     - +21.5 (SS, the mend stage's extraction)
     - 0
     - +7.8 (FF, the mend stage's extraction)
     - 0
     - 0 router violations
     - 64,613 instances without fill, 75.7% of the core
   * - 22 bench (grant rotation)
     - nabarlek_seq
     - function sign-off (lock, design, bench, coverage, mutants) passes, 28 of 30 and 18 of 20 mutants; no layout
     - -
     - -
     - -
     - -
     - -
     - -
   * - 23 partition (rebuilt)
     - channel_group
     - to GDS and views from an empty build folder, the same database as runs 20 and 21; SIGNOFF PASS (28 checks)
     - +39.4 (SS)
     - 0
     - +5.88 (FF)
     - 0
     - DRC and LVS pass
     - 51.05% utilization, 42,293 cells at synthesis
   * - 23 top (signed off)
     - nabarlek_seq
     - to GDS from an empty build folder; SIGNOFF PASS (29 checks), own checks and flat timing pass
     - +21.2 (SS)
     - 0
     - +4.2 (FF, shift)
     - 0
     - DRC and LVS pass
     - 64,618 instances without fill, 75.7% of the core
