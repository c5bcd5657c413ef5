Run 16: release 1.1 from a clean checkout
=========================================

Release 1.1 is commit 99aee7e. The run was made in a fresh clone of that
commit which stood beside the specification's locked files, so that
``signoff`` judged the lock item at both levels, with a build folder that
started empty. Nothing was kept from an earlier run.

How it ran
----------

The run spans two sessions of its machine, which took about 2.4 times run
14's time for every stage.

* Session 1 (15:14 UTC on 24 December): ``make signoff THREADS=8``. It
  built the partition from synthesis to its views (``make views
  LEVEL=channel_group``, 5,560 s, step passed) and the top from synthesis
  through routing. The session ended while the top's ECO stage ran, and the
  run stopped with it.
* Session 2 (21:23 UTC): the build folder was still there. ``make final
  LEVEL=nabarlek_seq THREADS=8``, the suite's own command for that step,
  found every finished stage current by its input hashes and restarted at
  the top's ECO. The suite's remaining steps then ran one by one with the
  commands and pass patterns of scripts/ci.tcl, some side by side, rather
  than as one ``make signoff``, which runs them one after another and would
  not have finished within the session. Which steps ran beside which is
  said below.
* ``signoff run --release`` ran at each level into a folder of its own.
  The partition's ran in session 1 at ``nice 10`` beside the top's routing,
  before the ``--record`` runs; the top's ran in session 2 after the top's
  layout was complete.
* ``make handoff THREADS=8``, run again after every step, found both levels
  and every view current (14 s, exit 0), so ``make final`` for the top also
  stood complete.

Layout stages
-------------

Wall time at 8 threads and peak memory, from each stage's ``.time`` file:

=================  ====================  =======================
stage              channel_group         nabarlek_seq
=================  ====================  =======================
synthesis          59 s                  100 s
floorplan and PDN  18 s                  37 s
placement          327 s                 1,447 s
clock tree         243 s                 931 s
routing            2,805 s, 16.4 GB      9,001 s, 21.2 GB
ECO                1,539 s, 16.8 GB      5,482 s, 22.3 GB
mend               173 s                 4,604 s, 26.0 GB
fill and GDS       76 s                  264 s
views, per corner  80 to 85 s            \-
=================  ====================  =======================

Run 14, on another machine at the same thread count, took 1,105 s and
3,499 s to route the two levels and 2,209 s for the top's mend. The
machine was not kept for this run alone: session 1 ran other work beside
its stages (among it a ``signoff run --early`` on the placed top beside the
top's clock tree, and the partition's ``--release`` run beside the top's
routing), and session 2 ran the partition's ``--record`` run beside the
first 20 minutes of the top's ECO, so these times are not a measure of the
flow alone. The mend figure is ``flow/mend.tcl`` alone; its
shift read before it (``flow/mend_shift.tcl``) took about 2 minutes and
writes the same ``.time`` file first.

Flow figures
------------

Each stage's own read (``reports/*_figures.txt``), SS / FF, in ps:

================  ===============================  ===============================
stage             channel_group setup / hold       nabarlek_seq setup / hold
================  ===============================  ===============================
global route      +95.6 / +28.1, +507.8 / +9.7     +11.0 / +23.9, +110.4 / +10.0
routed            +93.8 / +9.4, +512.3 / +5.4      +10.6 / +17.0, +109.1 / +2.5
after the ECO     +111.6 / +12.1, +515.2 / +6.8    +20.8 / +10.5, +117.2 / -5.5
after the mend    as after the ECO (0 endpoints)   +21.4 / +17.2, +104.3 / +4.7
================  ===============================  ===============================

Every figure equals run 14's. The top's mend stage made run 14's edits
again: ``hold10656`` from HB4xp67 to HB2xp67 (shift setup at
``tx_data[14]_reg/D`` -44.5 to +14.7 ps on the stage's estimate),
``scan_tail_8`` moved from +68.9 ps of the main registers' 610.3 ps mean at
SS to ``clknet_leaf_3_clkbuf_return_1_net``, 49 drivers up one drive
strength for slew, and 64 delay cells at the 64 hold endpoints under 5 ps
(all 64 in shift). Its detailed route ended with 0 violations. The final
top has 64,050 instances without fill at 75.5% utilization; the partition
51.5%.

Sign-off
--------

``signoff`` 1.6d. Each ``--record`` run wrote runs/signoff.csv, which came
out byte for byte as committed; ``git status`` in the clone showed no change
after the runs. The four layout pictures that the flow drew
(reports/4_place.png and reports/6_final.png of each level) compare byte for
byte equal to the committed runs/channel_group_place.png,
runs/channel_group_final.png, runs/nabarlek_seq_place.png and
runs/nabarlek_seq_final.png.

``channel_group``, ``signoff run --record`` (session 2, 21:25 to 21:44 UTC,
beside the top's ECO): SIGNOFF PASS, 28 checks passed, the lock item among
them (0 of 2 locked files missing or changed)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 196 s
   SIGNOFF PASS channel_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +111.6 ps at SS, hold +6.76 ps at FF, 24,275 um2 (goal 24,000 to
24,300), IR drop VDD 0.42% and VSS 0.37%, power 37.72 mW, mutants 26 of 30
and 18 of 20 (the control set; the README's 19 of 20 was run 06's figure,
carried since), lines 99.1% and branches 98.7%.

``nabarlek_seq``, ``signoff run --record`` (session 2, 00:18 to 02:17 UTC,
7,102 s, beside the top's ``--release`` run and the own checks): SIGNOFF
PASS, 29 checks passed, the lock item among them::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 3333 s
   PASS  clocks       13 of 13 items passed, 5831 s
   PASS  electrical   13 of 13 items passed, 3320 s
   PASS  routing      6 of 6 items passed, 7072 s
   SIGNOFF PASS nabarlek_seq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==========================  ==========================
figure (top, signoff)              run 14                      run 16
=================================  ==========================  ==========================
functional setup, SS / TT / FF     +17.6 / +131.9 / +104.3 ps  +17.6 / +131.9 / +104.3 ps
functional hold, SS / TT / FF      +17.2 / +9.6 / +4.7 ps      +17.2 / +9.6 / +4.7 ps
shift setup, SS / TT / FF          +14.8 / +94.8 / +104.3 ps   +14.8 / +94.8 / +104.3 ps
shift hold, SS / TT / FF           +17.2 / +9.6 / +3.9 ps      +17.2 / +9.6 / +3.9 ps
shift output hold, FF              +1.4 ps                     +1.4 ps
clk_main port skew, SS / TT / FF   41.6 / 25.1 / 25.6 ps       41.6 / 25.1 / 25.6 ps
clk_fabric / scan_clk port skew    50.3 / 204.0 ps             50.3 / 204.0 ps
clock slew, TT                     58.0 ps                     58.0 ps, 0 of 16,530 pins over
max slew, SS                       304.4 ps                    304.4 ps, none over
IR drop VDD / VSS / AVDD           1.25 / 0.89 / 1.73%         1.25 / 0.89 / 1.73%
power, TT                          232.4 mW                    232.4 mW (clock 7.05, sequential
                                                               5.71, combinational 2.38 in the top's cells)
cells, buffers and ties aside      48,012                      48,012 (76,500 allowed)
mutants, all / control             27 of 30 / 17 of 20         27 of 30 / 17 of 20
coverage, lines / branches         99.7 / 99.6%                99.7 / 99.6%
bench publish rate / latency       200.001 Gb/s / 13 cycles    200.001 Gb/s / 13 cycles
=================================  ==========================  ==========================

The worst paths are run 14's: shift setup ``u_phy/tx_ready`` to
``tx_data[14]_reg/D`` (+14.8 ps at SS), shift hold at FF ``eng_data[5]`` to
``g_lane[0].u_lane.port_word[5]_reg/D`` (+3.9 ps), shift output hold at FF
``ahb_hrdata[3]`` (+1.4 ps), functional hold at FF ``count[872]_reg`` to
``u_config_cdc.snapshot_count[872]_reg/D`` (+4.7 ps). DRC ran as
``signoff`` draws its windows.

``signoff run --release``, each into a folder of its own:

* ``channel_group`` (session 1, 17:31 to 17:57 UTC, at ``nice 10`` beside
  the top's routing, before either ``--record`` run): SIGNOFF PASS, 29
  checks passed, the lock item and the record item among them (17 of 17
  figures compared with runs/signoff.csv as committed).
* ``nabarlek_seq`` (session 2, 00:21 to 02:34 UTC, 7,935 s and 14.4 GB
  for the command, beside the top's ``--record`` run; lowered to ``nice
  15`` from 01:37 to about 02:28 so that the ``--record`` run, which flat timing
  waits for, finished first): SIGNOFF PASS, 30 checks passed, the lock item
  and the record item among them (18 of 18 figures compared with
  runs/signoff.csv as committed)::

     PASS  lock         2 of 2 items passed, 0 s
     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF PASS nabarlek_seq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  ``--release`` did not refuse the release for the row
  ``shift_gated_registers`` in signoff/pending.

Own checks
----------

The own checks ran with scripts/ci.tcl's commands (logs in build/signoff/
of the clone): the partition's beside the top's ECO in session 2, the top's
after ``make handoff`` and beside both of the top's ``signoff`` runs, and
flat timing, which reads the top's ``--record`` report, after that run and
beside the top's ``--release`` run.

==========================  ===============================================================
check                       result
==========================  ===============================================================
hand-off views              pass (``make handoff HANDOFF_UPDATE=0``, 1,260 s); the partition's
                            budget check passed in all six sessions (916 ports at 481.88 ps
                            in func and 4,000 ps in shift, 0 at least)
floorplan, partition        pass: 5 macros as planned, 8 chains, signals M2 to M6,
                            utilization 51.50% of 22,898 um2
floorplan, top              pass: widest pair gap 11.66 um, 6 macros as planned, 9 chains,
                            signals M2 to M7
Vt mix                      pass: SLVT 14.31% partition (4,695 of 32,820 cells), 7.65% top
                            (4,371 of 57,144) (at most 28%)
scan flush                  pass: partition 8 chains of 653 to 654 flops; top chains 0 to
                            7 through 4,481 to 4,486 flops, chain 8 through 1,548
shift exceptions            pass: 432 endpoints, 431 bypassed while shifting, 1 synchronizer
                            first stage observed by no chain
four-state reset run        pass on both final netlists
forwarded clock, SS / FF    pass: -4.4 / +11.5 ps from the mean (at most 30)
PHY arcs, SS                pass: data setup +56.3, valid setup +31.0, ready setup +148.8,
                            ready hold +40.8 ps
PHY arcs, FF                pass: data setup +208.5, data hold +102.0, valid hold +98.9,
                            ready setup +247.2, ready hold +75.7 ps
flat timing                 pass in all four runs, 1,173 s (setup / hold, ps)::

                               func ss:  +17.6 / +17.2
                               func ff:  +104.3 / +4.7
                               shift ss: +14.8 / +17.2
                               shift ff: +104.3 / +1.4
==========================  ===============================================================

``scripts/hold_cells_by_level.tcl`` on the final top (not a step of the
suite, run by hand after it): 2,763 hold cells of 57,150 cells, fill and
taps aside (4.83%, target under 5%), and by launch and capture level the
same groups as run 14 (22 from egress to late, 10 from the ready branch to
egress, 182 from the return level into the gated return entries).

Flat timing before and after
----------------------------

Flat timing reads the top's hand-off SDC of its mode and corner. The
``make handoff`` sessions named the reference registers of run 15's table
at every mode and corner (``g_lane[4].u_lane.skid_word[27]_reg``,
``u_apply.probe_ts[25]_reg`` and ``count[109]_reg`` for ``clk_main`` at SS,
TT and FF; ``count_copy[555]``, ``[454]`` and ``[626]`` for ``clk_fabric``;
``g_return[1].u_return.in_record[69]_reg``,
``g_return[2].u_return.entry[130]_reg`` and
``g_return[3].u_return.entry[1518]_reg`` for ``scan_clk``).

"Before" was measured on this build too: the hand-off SDC writer and flat
timing of commit a90ba5b (one SS session per mode, stock libraries in shift,
latch setup reported apart), run from a checkout of that commit on this
run's layouts and hand-off netlists and extraction, into a scratch folder.
It reproduces run 14's figures. The differences are flat minus the top
alone on the top's endpoints, in ps:

=====  ======  ============  =======  =====
mode   corner  check (top)   before   after
=====  ======  ============  =======  =====
func   FF      setup +104.3  +104.2   -0.0
func   FF      output setup  +18.6    +0.0
func   FF      output hold   -14.4    -0.0
shift  SS      output setup  -20.0    +0.0
shift  SS      output hold   +20.1    -0.0
shift  FF      setup +104.3  +34.3    -0.0
shift  FF      hold +3.9     -2.9     -0.0
shift  FF      output setup  -1.4     -0.0
shift  FF      output hold   +2.9     +0.0
=====  ======  ============  =======  =====

Every other check was within 0.1 ps before and is after. The flat runs'
worst figures over every endpoint of both levels (build/signoff/flat_timing/
summary.txt of the clone):

=====  ======  ===========  ==========
run    corner  setup (ps)   hold (ps)
=====  ======  ===========  ==========
func   SS      +17.6        +17.2
func   FF      +104.3       +4.7
shift  SS      +14.8        +17.2
shift  FF      +104.3       +1.4
=====  ======  ===========  ==========

Every check on the top's endpoints reads the top's own sign-off figure to
within 0.1 ps in all four runs, so no difference over 1 ps is left to
trace. The partition's endpoints in the flat runs read +106.5 / +28.4 ps
(func SS) and +272.3 / +6.8 ps (func FF).

Lane skid registers in shift
----------------------------

The top's ``--record`` run shows the fault again on this build: in
timing/shift/SS/sta.tsv of its output folder (likewise TT and FF) the 640
``g_lane[*].u_lane.skid_word`` registers are the only rows of the register
table with no clock (16,536 registers, 640 of them unclocked; the clocks
item reports "tree/shift: 15896 clock pins"), and none of them has a slack
row; in func every register is clocked and these registers have 3,263 slack
rows. The row ``shift_gated_registers`` in signoff/pending stays, and flat
timing stands in. Its figures for the 640 registers' pins in the two shift
runs (ps; D is timed but not judged, since the kit states a scan flop's D
checks only while SE is 0):

=====  ======  ==========  =========  =========
run    corner  SI setup    SI hold    D hold
=====  ======  ==========  =========  =========
shift  SS      +9,703.2    +26.9      +39.3
shift  FF      +9,838.4    +9.0       -23.2
=====  ======  ==========  =========  =========

They equal run 15's. Read without the kit's condition, D hold at FF is
-23.2 ps from ``snap_data[125]`` to ``g_lane[4].u_lane.skid_word[125]_reg/D``.

Not checked
-----------

The mend stage's shift read is taken from the functional read's change at
each pin, not timed again under the shift SDC after the edit; sign-off and
flat timing read the result. DRC ran as ``signoff`` draws its windows.
The suite's steps after the top's layout ran with ci.tcl's own commands
but not as one ``make signoff``, so no single "passed, failed" line covers
the run; each step's log and verdict is in build/signoff/ of the clone, and
every step passed: the partition's build (ci.tcl's "PASS build_channel_group
(5560 s)" in session 1), the top's build (``make final`` ran to its last
stage, and the later ``make handoff`` found it current and exited 0; its
exit code in session 2 was not captured), the hand-off views, both
``--record`` runs and the 11 own checks, the 16 steps of run 14. The
partition's ``--release`` run read the same partition layout as its
``--record`` run but ran before it.
