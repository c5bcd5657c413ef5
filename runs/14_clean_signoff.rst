Run 14: the closing run from a clean checkout
=============================================

``make signoff THREADS=8`` ran at commit d496771 in a fresh clone with an
empty build folder, on a machine that had none of the earlier runs' files.
It built the partition from synthesis to its routed views, the top from
synthesis to GDS on those views, the hand-off views, ran ``signoff run
--record`` at each level and then the own checks. No stage was kept from an
earlier run and nothing was done by hand between the steps.

Stage times
-----------

From each stage's ``.time`` file (wall time at 8 threads, peak memory):

=================  ====================  =======================
stage              channel_group         nabarlek_seq
=================  ====================  =======================
synthesis          37 s                  44 s
floorplan and PDN  12 s                  18 s
placement          140 s                 499 s
clock tree         94 s                  331 s
routing            1,105 s, 16.3 GB      3,499 s, 21.0 GB
ECO                651 s, 16.3 GB        2,019 s, 21.5 GB
mend               73 s                  2,209 s, 25.8 GB
fill and GDS       36 s                  123 s
views, per corner  28 to 30 s            \-
=================  ====================  =======================

``make`` took 2,271 s for the partition with its views and 8,798 s
for the top; the whole ``make signoff`` took 4 h 29 min (23:47 to 04:16 UTC), with ``make`` exiting 0 and the suite printing "16 passed, 0 failed".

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

Every figure of the top's flow up to the ECO equals run 12's, which was made
at the same thread count on another machine from the same inputs.

The top's mend stage (``reports/7_mend_figures.txt``) made run 13's edits
again: the ``tx_ready`` select's hold cell ``hold10656`` from HB4xp67 to
HB2xp67 (shift setup -44.5 to +14.7 ps on the stage's estimate, functional
hold through it +55.3 ps), ``scan_tail_8`` from +68.9 ps of the main
registers' 610.3 ps mean at SS to ``clknet_leaf_3_clkbuf_return_1_net``,
49 drivers up one drive strength for slew (``_44554_`` 335.8 to 256.1 ps at
SS), and 64 delay cells at hold endpoints (61 HB1xp67, 3 HB2xp67; 64 of the
64 endpoints under 5 ps were in shift). Its detailed route ended with 0
violations. At the partition it found no endpoint under 5 ps in either mode.

Sign-off
--------

``channel_group``: SIGNOFF PASS, 27 checks passed, setup +111.6 ps at SS,
hold +6.76 ps at FF, 24,275 um2 (goal 24,000 to 24,300).

``nabarlek_seq``: SIGNOFF PASS, 28 checks passed::

   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS nabarlek_seq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check was not applicable in the clone: it stood where no copy of
the specification's locked files lies beside it, and ``signoff`` says
"nothing was compared". ``signoff lock`` in the working checkout on the
same day printed LOCK PASS (0 of 2 locked files missing or changed). With
the lock check the counts are run 13's 28 and 29. The ``--record`` runs
wrote runs/signoff.csv, which came out byte for byte as committed from run
13; the layout pictures of both levels did too.

``signoff run --release`` ran at each level on this build after its
``--record`` run, each in a folder of its own:

* ``channel_group``: SIGNOFF PASS, 28 checks passed (the record item
  compared, 17 of 17 figures within 2%); lock not applicable as above.
* ``nabarlek_seq``: SIGNOFF PASS, 29 checks passed (the record item
  compared, 18 of 18 figures within 2%); lock not applicable as above.
  It took 2,735 s, most of it in the routing and DRC checks.

=================================  ==========================  ==========================
figure (top, signoff)              run 13                      run 14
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
power, TT                          232.4 mW                    232.4 mW
cells, buffers and ties aside      48,012                      48,012 (76,500 allowed)
=================================  ==========================  ==========================

The worst paths are run 13's: shift setup ``u_phy/tx_ready`` to
``tx_data[14]_reg/D`` (+14.8 ps at SS), shift hold at FF ``eng_data[5]`` to
``g_lane[0].u_lane.port_word[5]_reg/D`` (+3.9 ps), shift output hold at FF
``ahb_hrdata[3]`` (+1.4 ps), functional hold at FF ``count[872]_reg`` to
``u_config_cdc.snapshot_count[872]_reg/D`` (+4.7 ps). DRC ran as
``signoff`` draws its windows (329 of the die's 1,643 at the top).

Own checks
----------

==========================  ===============================================================
check                       result
==========================  ===============================================================
floorplan, partition        pass: 5 macros as planned, 8 chains, signals M2 to M6,
                            utilization 51.50% of 22,898 um2
floorplan, top              pass: widest pair gap 11.66 um, 9 chains, signals M2 to M7
Vt mix                      pass: SLVT 14.31% partition, 7.65% top (at most 28%)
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
flat timing                 pass in all four runs (setup / hold, ps)::

                               func ss:  +17.6 / +17.2
                               func ff:  +104.3 / +4.7
                               shift ss: +14.8 / +17.2
                               shift ff: +104.3 / +1.0
==========================  ===============================================================

``scripts/hold_cells_by_level.tcl`` on the final layout: 2,763 hold cells of
57,150 cells, fill and taps aside (4.83%, target under 5%).

Flat timing beside the top
--------------------------

The flat run's table sets each check of the top alone beside the same check
on the top's endpoints in the flat run (``build/signoff/flat_timing/summary.txt``).
Three kinds of difference stand in it:

* Setup at FF, +104.2 ps (func) and +34.3 ps (shift). The top's worst
  setup at FF is a latch D pin, ``tx_data[193]_reg`` to ``scan_tail_8/D``,
  which the flat run reports on a line of its own (``latch_setup``) at the
  same +104.3 ps; its ``setup`` column holds flip-flop endpoints only. The
  run 13 record said that flat timing read the top's worst setup to within
  0.1 ps; that holds for this latch path, not for the ``setup`` column.
* Output setup and hold at func FF (+18.6 / -14.4 ps) and shift SS (-20.0
  / +20.1 ps), and input hold and output hold at shift FF (-2.9 / +2.9 ps).
  The port budgets count from a reference register that ``at_mean_arrival``
  chooses as the one nearest the registers' mean clock arrival, and the
  flat run reads the hand-off SDC, which names the register that the flow
  chose. Two things make that register differ from the one ``signoff``
  chooses, read from the SDCs that each run applied:

  - ``signoff`` chooses one register for each corner, in a session of its
    own (``clk_main``: ``g_lane[4].u_lane.skid_word[27]`` at SS,
    ``u_apply.probe_ts[25]`` at TT, ``count[109]`` at FF). The hand-off SDC
    is written in one session at SS and stands for every corner. At func SS
    the choices agree, and so do the figures; at FF they differ for every
    clock.
  - In shift mode the hand-off SDC is written with the stock sequential
    libraries, whose clock gates pass no edge while ``scan_en`` is held at 1
    (the condition that ``flow/mend_shift.tcl`` takes out of run-time
    copies). A scratch session on this run's layout and 6_final.spef at SS
    counted 2,682 clocked registers under ``scan_clk`` with a mean of 909.1
    ps, and chose ``g_lane[2].u_lane.count_corrected_reg`` (909.1 ps). With
    the condition taken out it counted 15,889 registers with a mean of
    929.1 ps, and chose ``g_return[1].u_return.in_record[69]_reg`` (929.1
    ps), the register that ``signoff`` chose at SS and whose mean it gives
    (929.1 ps). The 20.1 ps between the two is the shift SS offset.

* Shift hold at FF on the lane inputs reads +1.0 ps flat against +3.9 ps
  at the top, from the same two causes.

A hand-off SDC written one corner a session, in shift mode from the
libraries without the clock gates' condition, with the flat run reading the
SDC of its corner, would remove the second and third kinds. It was not made:
it changes the hand-off views after the closing run.

Not checked
-----------

The mend stage's shift read is taken from the functional read's change at
each pin, not timed again under the shift SDC after the edit; sign-off and
flat timing read the result. DRC ran as ``signoff`` draws its windows.
