Run 19: three repairs, laid out once
====================================

Three defects of release 1.2 were mended in the RTL, and the ERROR
response that release 1.2 carried as ECO 1 (eco/rtl.patch and
eco/bench.patch) was applied to the RTL and bench as they stand (commit
6af4687). Both levels were then laid out from the new RTL on a machine
whose build folder started empty. The run was made in /work/main beside
the specification's locked files at 8 threads for each build.

Defects and repairs
-------------------

**A queue fed at full rate empties its head.** The event queue raised
``lane_pause`` only at its first SRAM write and held it until the queue was
back in bypass. The words still in flight then each forced a write, which
took the SRAM port from the reads while the four-entry prefetch emptied, and
the lane needed about five cycles to restart after the pause fell, by which
time the prefetch held one word. With one shard saturating one partition
the head was empty about ten cycles in 136, and the snapshot mix followed
the queues' pause rhythm instead of SNAP_SHARE. The queue now counts the
words that it holds and drives the pause with hysteresis (raised at 7,
dropped at 6 or fewer with at most two words in the SRAM and write flop),
and the prefetch holds eight words (design plan, Queues and credits, gives
the derivation). A queue-level model of both pairs' pause loops (the
queue's RTL with the lane's status and forward stages as delays, outside the
tree) reproduced the defect (0.85 and 0.84 messages per cycle on the hot
shard, shares 1.50 to 14.50) and showed no empty head in any ready cycle
after the change at 16 in 17, at every share, and with random stalls; a
prefetch of seven also passed there, six did not.

**A second APPLY at the switch is lost.** apply_control looked at a start
only in IDLE. A start in SWITCH overwrote the pending bases in the edge in
which the active bases took the old ones, and a start in REROUTE left
pending bases that nothing switched in. A start seen in SWITCH is now
remembered, and REROUTE returns to LATCH on it or on a start of its own,
so the later bases switch in as an apply of their own while ``busy`` (and
APPLY_PENDING) stays high.

**test_mode without a scan_clk edge reopens the lanes.** The test lock was
a flop on clk_main, which is scan_clk in test mode, so with scan_clk at rest
it never set. It now has an asynchronous set from ``test_mode`` (synthesis
maps it to DFFASRHQNx1, which the flow never swaps for a scan flop) and is
cleared at a clock edge in main reset.

Bench
-----

Four runs were added (hot, shares, apply_switch, and the test-mode lock
with scan_clk at rest inside resets). The hot run first had four cases of
shard 0 (partitions 0 and 3 with the other shards masked, 1 and 2 with them
sending heartbeats ahead). On the RTL before the repairs, at 6af4687 with
that bench:

::

  hot, partition 0, shards 1 to 3 masked: 2834 transfers in 2880 ready cycles of a 3060-cycle window, 196.807 Gb/s
  hot, partition 3: 2808 of 2880, 195.001 Gb/s
  FIGURE hot_publish_gbps 195.001
  BENCH ERROR ... shares: SNAP_SHARE 0 gave 1.81 snapshots per 16 records
  BENCH ERROR ... apply_switch, shard 3 at 2.0 cycles from the fabric reset's end: event 0x0800 not published, INGRESS_DROP_RANGE[0] reads 1
  BENCH ERROR ... eng_ready/snap_ready 10100 high during a reset or after test_mode

With every error allowed to run on, the shares were 1.81, 3.67, 6.00,
6.00, 10.00, 12.00 and 14.22 snapshots per 16 records at SNAP_SHARE 0, 1,
4, 8, 12, 15 and 16, and apply_switch lost the event at 3 of its 64 points
(2.0, 2.5 and 3.0 main cycles after the fabric reset's end).

After the repairs:

==========================  ======================================================
run                         result
==========================  ======================================================
hot                         2880 of 2880 in every case, 200.001 Gb/s
shares                      0.00, 1.00, 4.00, 8.00, 12.00, 15.00, 16.00
apply_switch                0 of 64 points missed
resets (test-mode lock)     lanes and tx_valid closed until the main reset, both cases
==========================  ======================================================

With the pause rising at seven words, a stall spills only one to three
words into a queue's SRAM, where earlier ones spilled many. Three kinds of
existing case were written for the old amount and were changed in their
stimulus only, every check kept: the SRAM fault and discard cases repeat
their stall until every planted error is written (the discard case needs
129 bursts for 258 discards), and the skew run's spill release and P1 cases
move one event each, so that the queue spills at every step. Those spill
cases and the config run's frame cases now check that their condition
happens (SRAM writes, or no lane held) and print the count.

The hot run was then widened to six cases, so that every shard's queue runs
under full load in both pairs (shard 0 to partition 0, 1 to 3, 2 to 3 and 3
to 2 with the other shards masked, 2 to 2 and 3 to 1 with them sending
heartbeats ahead). Each case carries a message in all 2,880 ready cycles of
its window (200.001 Gb/s). The config run's mask case M1 placed its mask
change between the words it separates only at some seeds (at seed 2 the
crossing's lag was 3 to 9 cycles against the 13 it measured once at the
start), which signoff's gate-level simulation showed; it now spreads its
words over 20 cycles from the write's end and retries a partition that it
missed, and passes at seeds 1 to 5.

The latency run also checks that every isolated release takes exactly the
planned 13 cycles, and the shares run has a phase with the PHY stalled 100
cycles in every 300 (shard 2 and the snapshot lane saturating partition 2
at SNAP_SHARE 8: 1,881 messages in 1,881 ready cycles, 8.00 snapshots per 16
records).

"Run 19, bench" in the README and the review table is ``signoff run
signoff/nabarlek_seq.toml --only lock,design,bench,coverage,mutants``
as CI runs it, in a clean clone of commit 7d17574 with an empty HOME
(.ci/run, 10 passed, 0 failed, one listed miss, 24 minutes beside the top's
routing): bench 17 of 17 items (bench_publish_gbps, bench_hot_publish_gbps
and bench_skew_publish_gbps 200.001, bench_release_latency_cycles 13),
coverage 99.73% of lines and 99.66% of branches, mutants 28 of 30 and 18 of
20 in control logic. The four survivors are the ones listed before this
run (run record 17).

CI (.ci/run in a clean clone with an empty HOME) ran again at bedaa00, the
commit of this record, beside the top's ECO stage: 10 passed, 0 failed,
one listed miss (the partition's floorplan check), exit 0.

Pipeline model
--------------

model/ordering_pipeline.m takes the new rule at its own scale (raised at 5
words, dropped at 4 or fewer with at most two behind the prefetch, the
lowest pair at which the SRAM term decides anything there, which a new cover
property requires). ``make model``: ordering_messages PASS (2,492,432
states), ordering_pipeline PASS (5,428 states, 8,050 before). The model has
no restart latency and keeps a three-entry prefetch, so it checks order,
loss, credits and liveness under the new rule, not the head's coverage.

Partition layout
----------------

``make views LEVEL=channel_group THREADS=8`` from an empty folder, after a
synthesis at 4 threads. From each stage's ``.time`` file:

=================  ====================  ====================
stage              run 19                run 16
=================  ====================  ====================
synthesis          109 s (4 threads)     59 s
floorplan and PDN  22 s                  18 s
placement          667 s                 327 s
clock tree         222 s                 243 s
routing            2,863 s, 19.5 GB      2,805 s, 16.4 GB
ECO                1,466 s, 19.9 GB      1,539 s, 16.8 GB
mend               188 s                 173 s
fill and GDS       81 s                  76 s
views, per corner  69 to 78 s            80 to 85 s
=================  ====================  ====================

The machine ran bench and Verilator builds beside the placement, so its
time is not a measure of the flow alone.

Each stage's own read (``reports/*_figures.txt``), SS / FF, in ps:

================  ===============================  ===============================
stage             run 19 setup / hold              run 16 setup / hold
================  ===============================  ===============================
global route      +52.9 / +18.0, +491.9 / +10.0    +95.6 / +28.1, +507.8 / +9.7
routed            +27.3 / +10.5, +474.5 / -1.0     +93.8 / +9.4, +512.3 / +5.4
after the ECO     +27.0 / +11.5, +474.1 / +5.3     +111.6 / +12.1, +515.2 / +6.8
after the mend    as after the ECO (0 endpoints)   as after the ECO (0 endpoints)
================  ===============================  ===============================

Synthesis gave 42,449 cells (28,539 before) and 7,716 flops, with 5,700 um2
of cells. Global route had no overflow (M2 37.1%, M3 39.8%). The worst setup
path at placement runs from one queue's prefetch through the merge into
another queue's prefetch selects (15 levels). The routed partition holds
60.69% of its core on the unchanged outline.

.. image:: 19_channel_group_final.png
   :width: 500
   :alt: The routed partition of run 19, with the five SRAMs along the bottom edge and the queue logic in the channels between them

Partition sign-off
------------------

``signoff`` 1.6d, ``--record``, 7 cores, twice:

* 05:56 to 06:23 UTC, inside ``make signoff``: SIGNOFF FAIL, 26 checks
  passed, failed: gatesim and mutants. gatesim failed the config run from
  seed 2 on both netlists ("M1 never placed a mask change between the words
  it separates"), which the RTL bench repeated at seed 2, so the case and
  not the netlist was at fault. mutants caught 25 of 30.
* 08:27 to 08:53 UTC, after the M1 case, the six-case hot run, the exact
  latency check, the stall phase of the shares run and the partition's own
  bench (tests/channel_group_tb.sv, an ``[[extra_bench]]``) had been added:
  SIGNOFF OPEN, 27 checks passed, the lock item among them (2 of 2), open:
  mutants; not applicable: frozen, antenna, rebuilt, levels, faults,
  record.

Passed among the second run's checks: bench (10 of 10), gatesim (14 of 14),
coverage (99.1% of lines and 98.7% of branches with the design's own bench
alone), slack (36 of 36), clocks, electrical, IR (VDD 0.21%, VSS 0.23%), DRC
(15,620 markers in 12 rules that stock blocks break too, not judged), LVS,
routing, equiv and rtl. Its figures: setup +27.0 ps at SS
(``g_queue[3].u_queue.entry_word[90]_reg`` to ``entry_word[39]_reg``), hold
+5.32 ps at FF (between two prefetch flops of queue 3) and +11.6 ps at SS,
42.2 mW at TT, 6,785.6 um2 of cells on 24,275 um2 of die, 32,662 timed
endpoints, clock pin slew 17.2 ps at TT, port skew 14.0 ps at SS against
60.2.

Mutants, all: 25 of 30. A mutants run with the top's bench alone at
5ee6944 caught 24: the queue's bypass held off (event_queue.sv:109), which
the first run had caught, survived there. The exact latency check and the
partition's bench each catch it (a scratch copy and the partition's own
mutants run).
The five survivors are listed in signoff/pending with their reasons
(``channel_group:mutants:all``). The partition's bench was also run against
hand-made copies of the three queue survivors applied to every queue, with
a record required in every cycle, stalls included, and none failed. The
two control survivors (``write_issue`` with ``sram_empty`` stuck, and
``write_forced`` with ``!forward`` stuck) leave control at 18 of 20.

Own checks on the routed partition (``make signoff``'s steps): Vt mix
13.39% SLVT (pass), scan flush through all eight chains of 964 and 965
flops (pass), floorplan 60.69% utilization against 52% (fail; every other
item passes: keep-outs, pins, macro orientation, 8 chains, M2 to M6). The
floorplan row in signoff/pending was added after that step had run.

Top layout
----------

``make signoff`` (scripts/ci.tcl's signoff suite) started at 05:56 UTC
with the partition's views current, and ran the top's build (``make final
LEVEL=nabarlek_seq THREADS=8``) beside the partition's sign-off. Its stages
so far:

===================  ==========================  ==================
stage                run 19                      run 16
===================  ==========================  ==================
synthesis            80 s, 50,434 cells          100 s
floorplan and PDN    35 s                        37 s
placement            1,052 s, 4.3 GB             1,447 s
clock tree           669 s                       931 s
routing              6,735 s, 20.8 GB            9,001 s, 21.2 GB
===================  ==========================  ==================

Placement gives the same worst paths as run 16 (the PHY branch's
``tx_data`` flops into the scan tail latches, 0.0 ps, which the latches'
borrowing closes). After the clock tree the worst setup path is
``tx_data[25]_reg`` to the PHY's ``tx_data[25]`` pin at -0.2 ps (one
endpoint). Global route has no overflow (M2 23.1%, M4 24.3%), and its
timing read is -14.2 ps of setup at SS with -357.6 ps TNS on 185 endpoints,
the worst of them again the PHY's ``tx_data`` pins, hold +13.3 ps at SS and
+10.0 ps at FF (run 16: +11.0 and +23.9 / +10.0). The stage's repair took
the worst from -59.6 ps (``scan_out[5]``) to -13.2 ps and could go no
further. These are one-cell paths from the PHY branch's flops to the PHY's
pins, which the top's ECO and mend stages repair after routing in the flow
as built. Why they start worse than in run 16 was not traced in this run.
Detailed routing ended with no violations after seven passes (25,131,
2,760, 1,514, 42, 11, 11 and 0), and the routed read is +23.0 ps of setup
and +25.2 ps of hold at SS, +66.4 and +1.1 ps at FF (run 16: +10.6 / +17.0
and +109.1 / +2.5), so the PHY pins' misses closed in routing.

The top's ECO stage started at 08:19 and was still running when this
record was written, so the top's ECO, mend, fill and GDS, its sign-off,
the hand-off views, flat timing and the top's own checks have not run at
this RTL. Each finished stage's database is in the build folder, and
``make`` reruns a stage only when the content of its inputs changes, so the
next run starts at the ECO stage.

What failed or went unchecked
-----------------------------

* The top was not signed off in this run (Top layout, above), so none of
  the top's layout figures, the hand-off views, flat timing or the top's
  own checks exist at this RTL.
* The partition's floorplan check fails on utilization (60.69% against the
  plan's 52%); the miss is listed in signoff/pending.
* The pause's condition on the words behind the prefetch was not decisive
  in any pattern that the queue-level model tried, and signoff's mutant that
  changes it (the write flop's count inverted) survives.
* The queue-level model is a scratch harness outside the tree: the lane's
  loops are modelled as fixed delays read from the RTL, and its results are
  confirmed only where the bench repeats them (hot and shares).
* The config run's frame cases count SRAM writes over all queues, so the
  queue that made them is not known (3 and 12 writes).
* A MAIN_READY reading of 1 three fabric cycles after a fabric reset was
  not reproduced: MAIN_READY comes from a synchroniser without a reset and
  stayed 1 through the reset in a scratch simulation, so the interface
  specification gives the first counter refresh instead.
