Run 18: release 1.2 from a clean checkout
=========================================

Release 1.2 is commit 51ec0d9. ``make signoff`` ran at its parent 4d60e3d,
which differs only in the key of one pending row (Sign-off, below), and
the ECO's sign-off ran again at 51ec0d9. The run was made in a fresh clone
which stood beside the specification's locked files, so that
``signoff`` judged the lock item at every level. The build folder started
as a copy of release 1.1's clean build (run 16, commit 99aee7e), untouched
since that run. Every stage of release 1.1 was current by its input hashes:
``make views LEVEL=channel_group`` and ``make final LEVEL=nabarlek_seq``
found nothing to do (7 s and 13 s), so both levels' layouts are run 16's
files. Nothing of ECO 1 was in the folder: its synthesis, edit, route and
final stages ran from the start.

How it ran
----------

* 09:37 UTC on 25 December: ``make signoff`` (scripts/ci.tcl's signoff
  suite), one command, which ran its steps side by side where none depends
  on another, with a pinned thread count each and at most the machine's 15
  cores in use: the partition's sign-off (7 cores) and then release 1.1's
  top's (7 cores) beside the ECO's build (8 threads), then the hand-off (8
  threads) and the ECO's sign-off (8 cores), with the own checks on free
  cores. Each step's start and end are in the suite's log; the times
  below are from it.
* ``signoff run --release`` on channel_group and nabarlek_seq_eco1, each
  into a folder of its own, and ``make handoff``, in the order given below.
* CI runs (.ci/run in a clean clone with an empty HOME) ran at ``nice 10``
  beside the first 25 minutes of the suite and beside the ECO's two
  sign-off runs after it, and the machine ran nothing else. Stage times are
  therefore not a measure of the flow alone.

Steps of ``make signoff``
-------------------------

From the suite's log (build/signoff of the clone), wall time:

==================================  ===========  =============  =======================
step                                start (UTC)  time           result
==================================  ===========  =============  =======================
build_channel_group (make views)    09:37:45     7 s            PASS
build_nabarlek_seq (make final)     09:37:52     13 s           PASS
signoff_channel_group, 7 cores      09:37:52     1,617 s        PASS
build_nabarlek_seq_eco1, 8 threads  09:38:05     5,978 s        PASS
signoff_nabarlek_seq, 7 cores       10:04:49     6,358 s        PASS
handoff, 8 threads                  11:17:43     1,163 s        PASS
signoff_nabarlek_seq_eco1, 8 cores  11:37:06     5,468 s        FAIL (equiv, see below)
own checks on the partition (3)     11:50:47     up to 223 s    PASS
own checks on the ECO layout (7)    11:50:47     up to 1,435 s  PASS
eco_cones                           13:08:14     23 s           PASS
flat_timing, 4 threads              13:08:14     980 s          PASS
==================================  ===========  =============  =======================

The suite ended at 13:24:34 with "18 passed, 1 failed" and exit 1.

After it, in the same clone:

=========================================================  ===========  ========  ==========================
command                                                    start (UTC)  time      result
=========================================================  ===========  ========  ==========================
``signoff run channel_group.toml --release -j 6``          12:10:07     1,735 s   SIGNOFF PASS
``make handoff THREADS=8``                                 13:09:50     12.8 s    every view current
``signoff run nabarlek_seq_eco1.toml --release -j 6``      13:10:05     -         killed (out of memory)
``signoff run nabarlek_seq_eco1.toml --record -j 6``       13:10:25     5,661 s   SIGNOFF OPEN (equiv)
``signoff run nabarlek_seq_eco1.toml --release -j 10``     14:56:33     4,713 s   SIGNOFF FAIL (equiv)
=========================================================  ===========  ========  ==========================

The partition's ``--release`` run started once the suite's hand-off step
and the partition's ``--record`` run had ended, beside the ECO's sign-off,
and so before the separate ``make handoff``; it reads no file that
``make handoff`` could have changed, and ``make handoff`` changed none.
The ECO's first ``--release`` run and its second ``--record`` run ran side
by side at commit 51ec0d9, each into a folder of its own
(build/signoff/nabarlek_seq_eco1_release and
build/signoff/nabarlek_seq_eco1_again); the second ``--release`` run ran
alone but for a CI run.

Layout
------

Release 1.1's partition and top are run 16's files, current by hash. ECO
1's stages, from their ``.time`` files (wall time at 8 threads, peak
memory):

=======================  ============  ============  ============  ============
stage                    run 18        memory        run 17        memory
=======================  ============  ============  ============  ============
synthesis of the copy    137 s         0.3 GB        83 s          0.3 GB
edit (eco/eco1.tcl)      721 s         7.3 GB        531 s         7.3 GB
route (eco1_route.tcl)   4,777 s       19.6 GB       4,552 s       19.7 GB
final (flow/finish.tcl)  333 s         3.4 GB        196 s         3.4 GB
=======================  ============  ============  ============  ============

Run 18's stages ran beside the partition's and the top's sign-off, run 17's
alone, which accounts for the longer times. The detailed route took the
same four passes (990, 182, 146 and 0 violations). The edit stage's list
(reports/eco1_edits.txt) is run 17's: 91 cone gates, 18 leaf buffers and 2
flops, 16 repeaters on six long nets, 4 cells removed, 1,728 fill cells
taken for room and 1,293 put back, 128 cells added, 150 nets to route. The
ECO's netlist, its SPEF below the header's date and its picture are byte for
byte run 17's, and its GDS is record for record run 17's apart from the
library and structure timestamps.

Sign-off
--------

``signoff`` 1.6d. Every ``--record`` run wrote runs/signoff.csv, which came
out byte for byte as committed; ``git status`` in the clone showed no
change after the runs.

``channel_group``, ``--record`` (7 cores): SIGNOFF PASS, 28 checks passed,
the lock item among them (3 of 3 items: 0 of 83 locked files missing or
changed, and no pending row off the locked list); not applicable: frozen,
antenna, rebuilt, levels, faults, record. ``--release``: SIGNOFF PASS, 29
checks passed, record among them (17 of 17 figures within 2% of the
record). Every figure and item equals run 16's except the simulator's run
time and the lock item, which holds more files now.

``nabarlek_seq``, release 1.1's top, ``--record`` (7 cores): SIGNOFF PASS,
29 checks passed, the lock item among them; not applicable: frozen,
antenna, rebuilt, faults, record. Every figure and item equals run 16's
except the simulator's run time and the lock item. Its shift runs again
leave the 640 lane skid registers unclocked (timing/shift/SS/sta.tsv: 640
of the register table's 16,536 rows with no clock, all of them
``g_lane[*].u_lane.skid_word``; the same at FF), so the ``tool:`` row
``shift_gated_registers`` stays.

``nabarlek_seq_eco1``, ``--record`` in the suite (8 cores, 5,468 s):
SIGNOFF FAIL, 29 checks passed, failed: equiv; not applicable: antenna,
rebuilt, faults, record. Passed among them: lock, frozen (6 of 6), goals
(7 of 7), bench (14 of 14 items, the refusals and bus_resets runs among
them), coverage (99.7% of lines, 99.65% of branches), mutants (28 of 30,
18 of 20 control), gatesim (18 of 18), rtl, crossings, slack, clocks,
electrical, IR (VDD 1.25%, VSS 0.89%, AVDD 1.73%), DRC, LVS and routing.
Every figure equals run 17's.

equiv left the same 32 registers undecided as in run 17 (the corrected
flag and syndrome bits of the five lane SEC-DED checkers), with the item's
status "error". signoff/pending listed the item as ``equiv:registers``,
but ``signoff`` reads a row's key as NAME:CHECK[:ITEM], so it took that row
for a configuration named equiv and applied it to nothing, and the check
failed. Run 17's full run had failed on other checks as well, which hid
this. Commit 51ec0d9 keys the row ``nabarlek_seq_eco1:equiv:registers``
and changes nothing else that a build or a check reads (the suite's
comment and the README).

``nabarlek_seq_eco1``, ``--record`` again at 51ec0d9 (6 cores, 5,661 s,
into build/signoff/nabarlek_seq_eco1_again): SIGNOFF OPEN, 29 checks
passed, open: equiv; not applicable: antenna, rebuilt, faults, record. The
same 32 registers stayed undecided, now under the pending row, and every
figure equals the suite's run but the simulator's run time, so
runs/signoff.csv stayed as committed.

``--release`` on nabarlek_seq_eco1 has no verdict in this run. The first
one (13:10, 6 cores, build/signoff/nabarlek_seq_eco1_release) ran beside
the ``--record`` run above, and at 14:34 the kernel killed its main
process for want of memory (12.6 GB resident, with each run's two
OpenROAD sessions of about 11 GB and the DRC windows beside it on the
machine's 47 GB). By then it had reported 27 checks: 26 passed, among them
lock, frozen, bench, coverage, mutants, gatesim, slack, clocks,
electrical, IR and LVS, and equiv gave ERROR on the same 32 registers,
which ``--release`` does not let the pending row cover. DRC, routing,
levels, goals and record were not reported. It was started again alone at
14:56 (10 cores, build/signoff/nabarlek_seq_eco1_release2): SIGNOFF FAIL,
30 checks passed, failed: equiv (the same 32 registers undecided, status
error, which ``--release`` lets no pending row cover); not applicable:
antenna, rebuilt, faults. The lock, frozen, goals and record items passed
among the 30 (record: the figures within 2% of runs/signoff.csv).

eco/check_cones.py, the stand-in, passed on this run's equiv points: the
cones of all 32 undecided registers (5,134 gates) in the ECO netlist are
release 1.1's, cell for cell.

ECO figures
-----------

=================  =======  ===========  =================================================
figure             run 18   bound        note
=================  =======  ===========  =================================================
cells_added        128      at most 200  91 cone gates, 19 buffers on tapped nets, 2 flops,
                                         16 repeaters; no fill among them
cells_removed      4        at most 4    the four cells under [frozen] except
cells_resized      0        at most 50
cells_moved        0        0
nets_rerouted      222      at most 600  the new nets and 90 existing ones (34 clock nets)
=================  =======  ===========  =================================================

The ECO's netlist names 19 new buffers on tapped nets (``eco1_leaf_*``):
the 18 leaf buffers of the edit list's first line and the buffer on the
scan input of the new flops, which eco/eco1.tcl adds after writing that
line. ``signoff`` counts no
fill in these figures; the ECO took 1,728 fill cells for room, put 1,293
back under their own names, and ``filler_placement`` added 55.

Timing before and after
-----------------------

``python3 scripts/compare_eco_timing.py`` on this run's two top reports
(release 1.1's top and the ECO's) prints the same table as in run 17, figure
for figure: every worst setup, hold, recovery and output figure in both
modes at SS, TT and FF is within 1.0 ps of release 1.1's except output
hold func FF (70.0 to 68.7 ps, ``g_lane[3].u_lane.ready_q_reg`` to
``eng_ready[3]``) and output setup func FF (261.9 to 260.5 ps,
``scan_tail_7`` to ``scan_out[6]``). Neither path runs through an ECO cell.
Both launch from registers on the clk_main trunks that the ECO's router
pass moved (run record 17 names them), so their clock arrivals moved with
those wires. The script exits with FAIL for them, as written.

The ECO's own endpoints are as in run 17: setup +569.8 ps at SS or more,
hold +24.1 ps at FF or more, ``ahb_hreadyout`` output setup +641.9 ps at
SS (valid 858 ps after the fabric registers' mean clock arrival).

Own checks
----------

All with scripts/ci.tcl's commands and pass patterns, in the suite:

* partition: floorplan (51.50%, M2 to M6), Vt mix (SLVT 14.31%), scan
  flush through its eight chains: pass.
* ECO layout: floorplan (75.46%, widest pair gap 11.66 um, 9 chains, M2 to
  M7), Vt mix (SLVT 7.67%), shift exceptions (432 endpoints, 431 bypassed
  while shifting), four-state reset run on the ECO netlist: pass.
* scan flush on the ECO layout through all nine chains, chain 8 with 1,550
  flops (top only): pass (1,435 s).
* forwarded clock: clk_main_out -4.7 ps from the registers' mean at SS and
  +11.3 ps at FF (30 allowed). PHY arcs at SS and FF, one corner a session:
  data setup +56.4 ps SS, data hold +102.0 ps FF, ready hold +40.9 ps SS
  and +75.7 ps FF: pass.
* flat timing across both levels on the hand-off views of the ECO's top,
  with its report: pass in all four runs, every check on the top's
  endpoints equal to the ECO top's own figure (difference 0.0 ps).

======================  ===================  ===================
flat timing, worst      setup (ps)           hold (ps)
======================  ===================  ===================
func SS                 +17.4                +17.2
func FF                 +104.3               +4.7
shift SS                +14.8                +17.2
shift FF                +104.3               +1.8
======================  ===================  ===================

The 640 lane skid registers are timed there as before: SI hold +26.9 ps at
SS and +9.0 ps at FF, and D hold -22.9 ps at FF read without the kit's
``when "!SE"`` condition, listed and not judged.

CI
--

.ci/run in a clean clone with an empty HOME: at 4d60e3d "13 passed, 0
failed", exit 0, in 25 min 6 s, at ``nice 10`` beside the first 25 minutes
of this run's suite, so the time is not the suite's alone; at 51ec0d9
"13 passed, 0 failed", exit 0, in 32 min 5 s, beside the two ECO sign-off
runs; at ce44e70 "13 passed, 0 failed", exit 0, in 14 min 4 s, at ``nice
10`` beside the ECO's second ``--release`` run (10 cores).

What failed or went unchecked
-----------------------------

* The suite's ECO sign-off step failed on equiv, whose pending row named no
  configuration (above). It was run again at 51ec0d9.
* equiv cannot decide the 32 lane SEC-DED registers of the ECO's top, so
  nabarlek_seq_eco1 gives SIGNOFF OPEN at best and ``--release`` refuses
  it; eco/check_cones.py stands in (signoff/pending,
  ``nabarlek_seq_eco1:equiv:registers``).
* ``signoff`` leaves the 640 lane skid registers unclocked in shift at the
  top (``shift_gated_registers``); flat timing stands in, and their D hold
  at FF without the kit's condition (-22.9 ps) is not judged.
* The four mutant survivors of the ECO's configuration are run 17's; no test
  was added for them.
* The first ``--release`` run on nabarlek_seq_eco1 was killed for want of
  memory beside the ``--record`` run; the second, alone, gave SIGNOFF FAIL
  on equiv alone.
* Stage times were taken with other runs beside them.
