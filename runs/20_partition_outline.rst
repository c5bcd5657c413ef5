Run 20: the repaired partition on a 52% outline
===============================================

Run 19 laid out the three repairs but left two of the partition's figures
worse than at release 1.2. Its routed utilization was 60.69% against the
plan's 52%, because the eight-entry prefetches add 2,580 flops and their
selects on an outline sized for the smaller RTL, and its mutants caught 25
of 30 against the bar of 26. This run mends both and lays both levels out
once more, at 8 threads for each build, in /work/main beside the
specification's locked files. The lock now lets the partition's die area
run to 28,600 um2.

Queue terms that decided nothing
--------------------------------

Three of run 19's five survivors were in the new queue logic, and none of
the benches could make them decisive:

* The pause's condition on the words in the SRAM and write flop. While the
  output drains a spilled queue, the reads keep the prefetch and the read
  stage at seven words or more until the SRAM and write flop are empty, so
  the count falls to six only with the queue back in bypass. Only reads
  that discard words could leave more than two words behind a count of
  six. With ``PAUSE_HIGH`` one above ``PAUSE_LOW`` the hysteresis then held
  nothing else either, so the pause is now the count alone
  (``PAUSE_WORDS`` = 7, the same threshold).
* Two changes of the prefetch fill count, which no bench saw. One of them
  moved the count only at two words or fewer, where the read room is never
  in doubt. The read room
  now comes from the entry that the last word in the read stage would take,
  which is exact because the prefetch fills from entry 0. The fill count's
  adder is gone.

The pipeline model lost the SRAM term and its cover property, and both
models pass (``make model``: 2,492,432 and 10,112 states). Synthesis of the
partition gives 42,293 cells and 5,601 um2 (42,449 and 5,700 in run 19).

Function checks on this RTL (``signoff run --only design,bench,coverage,mutants``):

=====================  =====================  =====================
check                  run 19                 run 20
=====================  =====================  =====================
partition mutants      25 of 30, 18 of 20     28 of 30, 18 of 20
top mutants            28 of 30, 18 of 20     28 of 30, 18 of 20
partition coverage     99.1% / 98.7%          99.1% / 98.8%
top bench              17 of 17               17 of 17, hot 200 Gb/s
=====================  =====================  =====================

The partition's remaining survivors are the merge's unseen term for shard 1
(merge_unit.sv:95) and bit 46 of a channel's sequence number
(channel_stamp.sv:51). At 28 of 30 with the design's own bench alone the
bar holds at a release too.

Outline
-------

At 52%, run 19's 13,897 um2 of cells, taps and SRAMs need 26,725 um2 of
core, 133.6 um of core height at the same width. The width stays at
204.336 um, so that the pair gaps, the spine and the partitions' pin
columns do not move at the top, and the height became 139.86 um (518 rows,
28,578 um2), the most that the goal allows on whole rows. The top's die
grows to 530 x 344.52 um with the spine band unchanged. The bump map was
moved with it (design plan, Bump map), and the partition's views now
report the mean register clock arrival at each corner, which the top's tree
takes as the partition's latency (227.8 ps at SS, 222.2 ps before).

Partition layout
----------------

``make views LEVEL=channel_group THREADS=8`` from synthesis:

================  ====================================  =================
stage             run 20                                run 19
================  ====================================  =================
placement         620 s, 49.15% utilization             60.69% routed
clock tree        239 s, 51.04%, +95.6 ps SS            -
routing           2,762 s, 20.9 GB                      -
ECO and mend      1,721 s and 241 s, 3 new buffers      -
final             51.05%                                60.69%
================  ====================================  =================

Slack at SS and FF as the flow reads it (setup / hold, ps):

================  ===============================  ===============================
stage             run 20                           run 19
================  ===============================  ===============================
global route      +22.2 / +27.6, +508.5 / +10.0    +52.9 / +18.0, +491.9 / +10.0
routed            +40.6 / +3.9, +484.8 / +2.2      +27.3 / +10.5, +474.5 / -1.0
after the ECO     +39.4 / +10.5, +522.9 / +5.9     +27.0 / +11.5, +474.1 / +5.3
================  ===============================  ===============================

Global route had no overflow (M2 28.8%, M3 34.7%, against 37.1% and 39.8%
on the smaller outline), and detailed routing ended with no violations
after five passes (12,035, 1,266, 680, 10 and 0). The worst setup path
runs from the lane tap's watermark into queue 3's credit count (16
levels).

.. image:: 20_channel_group_final.png
   :width: 500
   :alt: The routed partition of run 20, with the five SRAMs along the bottom edge, the queue logic in the channels between them and a taller band under the pin edge

``signoff run signoff/channel_group.toml --record -j 7`` (1.6d, 12:22 UTC,
1,810 s beside the top's build): SIGNOFF PASS, 28 checks passed, not
applicable: frozen, antenna, rebuilt, levels, faults, record.

::

  setup/func/SS    0.039376 ns, u_lane_tap.watermark[36]_reg/QN to g_queue[3].u_queue.owed_q[0]_reg/D
  hold/func/FF     0.005879 ns, g_queue[2].u_queue.above_word[547]_reg/QN to g_queue[2].u_queue.read_word_q[61]_reg/SI
  hold/func/SS     0.011463 ns, scan_in[7] to g_queue[3].u_queue.above_word[808]_reg/SI
  drop/VDD         0.28643 % (at most 0.6)
  drop/VSS         0.27229 % (at most 0.6)
  total            43 mW on the run test=workload, mode func, corner TT
  mutants          all: 93.3% by the design's own bench alone

After the errors run gained its discard case (commit 3c38a5b), the
partition's bench, gatesim, coverage and mutants were run again on the same
layout (``--only``, 14:07 UTC): bench 10 of 10, gatesim 14 of 14, coverage
99.1% and 98.8%, mutants 28 of 30 and 18 of 20, all passing.

Own checks on the routed partition: floorplan 51.05% of 27,110 um2 (pass;
60.69% and a failure in run 19), keep-outs, pins, macro orientation, 8
chains and M2 to M6 pass; Vt mix 16.82% SLVT (pass); scan flush through all
eight chains of 964 and 965 flops (pass).

Top layout
----------

``scripts/ci.tcl signoff`` ran the top's build (``make final
LEVEL=nabarlek_seq THREADS=8``) from 11:52 UTC beside the partition's
sign-off, and later beside a CI run in a clean clone and two function
checks, so its stage times are not comparable with run 19's.

===================  ==========================  ==================
stage                run 20                      run 19
===================  ==========================  ==================
synthesis            96 s, 50,434 cells          80 s, 50,434 cells
floorplan and PDN    39 s                        35 s
placement            1,277 s, 4.6 GB             1,052 s, 4.3 GB
clock tree           661 s                       669 s
routing              7,336 s, 19.4 GB            6,735 s, 20.8 GB
===================  ==========================  ==================

Slack at SS and FF as the flow reads it (setup / hold, ps):

================  ===============================  ===============================
stage             run 20                           run 19
================  ===============================  ===============================
clock tree        +2.3 (SS setup)                  -0.2 (SS setup)
global route      +10.9 / +15.0, +114.7 / +10.1    -14.2 / +13.3, FF hold +10.0
routed            -10.4 / +20.1, +116.2 / +6.4     +23.0 / +25.2, +66.4 / +1.1
================  ===============================  ===============================

The clock tree step's worst paths are lane inputs into ``g_lane[0]``'s port
register (+2.3 ps) and the PHY branch's ``tx_data`` flops into the PHY's
pins. Global route had no overflow (M2 20.4%, M4 21.8%). Detailed routing
ended with no violations after seven passes (24,102, 2,412, 1,408, 53, 8,
8 and 0). The routed read misses setup by 10.4 ps on one endpoint, which
was not traced here; the ECO stage's own first read, after its extraction,
gives -0.39 ps of setup, +6.4 ps of hold, one electrical violation and the
forwarded clock 30.6 ps from the registers' mean at SS (30 allowed). The
ECO stage started at 14:31 UTC and was running when this record was
written. Its mend, fill and GDS, the top's sign-off, the hand-off views,
flat timing and the top's own checks have not run.

What failed or went unchecked
-----------------------------

* The top is not signed off on the new outline (Top layout, above).
* The claim that only discarded reads can make the removed SRAM term
  decisive rests on the reasoning above. A case added to the bench's errors
  run afterwards (commit 3c38a5b, not in the partition's --record run)
  plants double errors in the first four words that a stalled queue spills
  while its shard keeps offering, in partitions 1 and 2, and passes: no
  loss, 4 discards counted, and 192 transfers in 192 ready cycles after the
  release. The bench cannot see the SRAM's fill, so it does not show that a
  word arrived while words still waited there.
* The partition's worst setup path moved from the prefetch selects (run
  19) to the lane tap's watermark, on longer wires in the taller outline.
  Its slack grew, and the path was not examined further.
