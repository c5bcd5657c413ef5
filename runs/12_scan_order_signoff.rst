Run 12: scan order after the tree, and both levels to sign-off
===============================================================

The machine was replaced before this run, so the build folder started
empty. ``make signoff THREADS=8`` was started at commit a5aeb46 in a new
checkout. It built the partition from synthesis to its three views, and the
top through synthesis, floorplan, placement and the clock tree. While the
top was in detailed routing, the clock tree stage was examined on a copy of
its placement (below), the chains were regrouped by clock net after the
tree (commit a6e98b9), and the run was stopped and started again. Make then
rebuilt the top from the clock tree stage on. The stages before it have the
same inputs at both commits and were kept. The run then wrote the hand-off
views, ran ``signoff run --record`` at each level and the own checks.

This is the first full run of four changes made after release 1.0: the port
budgets read after the parasitics, the clock gate clones split at 20
registers, the ECO's settling of ``clk_main_out`` and upsizing of slow clock
leaf drivers, and the main-level scan tail latches.

Scan steps between clock gate clones
------------------------------------

A probe on the top's clock tree stage, on a copy of this run's placement at
4 threads, stopped before hold repair and timed every scan step from one
SDFH to the next with ``scan_en`` free. It read 16,482 steps. 4,894 of them
stay on one clock net, and none of those is under the 12 ps hold margin of
the repair (worst +12.4 ps). Of the 11,588 steps between two nets, 6,245 are
under it, and the clock arrival difference does not explain them:

==============================  ==========  ====================
capture minus launch at SS      steps       under 12 ps of hold
==============================  ==========  ====================
-15 to -10 ps                   1,364       291
-10 to -5 ps                    3,623       1,282
-5 to 0 ps                      3,668       2,492
0 to +5 ps                      1,429       1,265
+5 to +10 ps                    425         408
==============================  ==========  ====================

A step between two clones gets no clock path credit below the point where
their paths split, so the 5% derate on that part costs about 10 ps at FF,
and a step from a net that arrives up to 10 ps later than the capturing
one still misses. The chains were stitched at placement, by location and
level, before any clone exists.

After the tree the top now regroups each run of directly linked flops of
one rank by clock net: a net's flops keep their order, the nets follow in
the order of their first flop, and each window of four nets shifts from the
latest net to the earliest at SS (``flow/cts_hang.tcl``, scan order after
the tree). On the same placement:

=================================  =============  =============
clock tree stage, top              a5aeb46        a6e98b9
=================================  =============  =============
steps on one clock net             4,894          14,148
steps under 12 ps before repair    6,245          543
hold cells inserted                8,328          2,635
cells                              62,640         56,951
setup at SS                        +14.6 ps       +14.6 ps
hold at FF                         +5.7 ps        +8.8 ps
routing use at global route        16.36%         16.95%
=================================  =============  =============

The scan flush, run on the probe's clock tree database, shifted through all
nine chains (4,481 to 4,486 flops on chains 0 to 7, 1,548 on chain 8).

Stage times
-----------

=================  =============  ==========
stage              channel_group  nabarlek_seq
=================  =============  ==========
synthesis          34 s           49 s
placement          172 s          489 s
clock tree         97 s           351 s
routing            1,260 s        3,642 s
ECO                730 s          2,378 s
fill and GDS       42 s           119 s
=================  =============  ==========

The partition's build took 2,442 s with its views. Peak memory was 21.8 GB,
in the top's ECO.

Flow figures, top
-----------------

=============  ===============  ===============
stage          SS setup / hold  FF setup / hold
=============  ===============  ===============
clock tree     +14.6 / +20.0    +107.6 / +8.8
global route   +11.0 / +23.9    +110.4 / +10.0
routed         +10.6 / +17.0    +109.1 / +2.5
after the ECO  +20.8 / +10.5    +117.2 / -5.5
=============  ===============  ===============

The ECO upsized 136 drivers and added 32 buffers for slew, took three clock
leaf drivers over 70 ps of slew at SS to the next drive strength, gave six
far clock sinks a repeater, and took one delay buffer out of the forwarded
clock's feed. ``clk_main_out`` moved from +18.9 to -5.8 ps of the main
registers' mean at SS and from +24.8 to +10.2 ps at FF. Setup repair fixed
8 lane input endpoints. Hold repair found 5 endpoints and left +5.2 ps on
its estimate of the new wires; once routed and extracted, one of them read
-5.5 ps at FF.

Sign-off
--------

``channel_group``: SIGNOFF PASS, 28 checks, setup +111.6 ps at SS, hold
+6.76 ps at FF, 24,275 um2.

``nabarlek_seq``: SIGNOFF OPEN, not signed off. 26 checks passed; slack,
clocks and electrical miss, each on items listed in signoff/pending::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _44554_/Y 0.3358 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst _44554_/Y 0.3358 ns (at most 0.32)
   OPEN  slack        34 of 39 items passed
         fail hold/func/TT: -0.000331 ns (at least 0), u_spine_forward.west_hit[2]_reg/QN
              to g_return[1].u_return.credit_reg/SI; 1 of 36213 endpoints miss
         fail hold/func/FF: -0.005461 ns (at least 0), the same path; 2 of 36213 endpoints miss
         fail setup/shift/SS: -0.044469 ns (at least 0), u_phy/tx_ready to
              tx_data[14]_reg/D; 192 of 35942 endpoints miss
         fail hold/shift/TT: -0.000331 ns (at least 0), the credit_reg path
         fail hold/shift/FF: -0.009079 ns (at least 0), snap_data[110] to
              g_lane[4].u_lane.port_word[110]_reg/D; 31 of 35492 endpoints miss
   OPEN  clocks       12 of 13 items passed
         fail port_skew/func/SS/clk_main: 0.068865 ns (at most 0.060235),
              scan_tail_8/CLK at 0.6836, mean 0.6147; 1 of 1305 port registers over
   SIGNOFF OPEN nabarlek_seq (not signed off): 26 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure (top, signoff)
     - run 11 (release 1.0)
     - run 12
   * - functional setup, SS / TT / FF
     - -1.2 / +148.1 / +204.9 ps
     - +18.3 / +151.8 / +117.2 ps
   * - functional hold, SS / TT / FF
     - +17.9 / +9.1 / +6.0 ps
     - +10.5 / -0.3 / -5.5 ps (one scan step)
   * - shift setup, SS
     - +33.2 ps
     - -44.5 ps (192 transmit D pins under the 1.2 ns bound)
   * - shift hold, SS / FF
     - +17.9 / +3.6 ps
     - +10.5 / -9.1 ps (31 lane input D pins)
   * - clk_main port skew, SS / TT / FF
     - 351.6 ps, 8 chain tails
     - 68.9 / 43.6 / 26.3 ps, 1 tail latch at SS
   * - clk_fabric / scan_clk port skew, SS
     - 48.0 / 341.5 ps
     - 49.9 / 204.0 ps
   * - clock slew, TT
     - 68.7 ps on 70 pins
     - 58.0 ps, none over 60
   * - max slew, SS
     - 58 pins, worst 363.1 ps
     - 1 pin, 335.8 ps
   * - exceptions
     - 1 of 18 matches no path
     - pass, 17
   * - IR drop VDD / VSS / AVDD
     - 1.25 / 0.84 / 1.73%
     - 1.25 / 0.89 / 1.73%
   * - power, TT
     - 231.7 mW
     - 232.4 mW
   * - cells placed, fill aside
     - 62,293
     - 57,080
   * - DRC, LVS, routing
     - pass
     - pass

Causes of the top's misses
--------------------------

* Functional and shift hold into ``g_return[1].u_return.credit_reg/SI``
  (-5.5 ps at FF, -0.3 ps at TT). The step comes from
  ``u_spine_forward.west_hit[2]_reg`` on the late level, whose clock arrives
  about 60 ps before the return entry's at FF (384.2 against 444.9 ps). The
  ECO's hold repair left it at +5.2 ps on its estimate, and the routed and
  extracted wires read 10.7 ps less. No stage after the ECO looks at hold.
* Shift setup on 192 transmit D pins (-44.5 ps at SS). ``tx_ready`` selects
  hold or load for the transmit register, and in shift mode the PHY's
  clk_main to scan_clk paths carry a 1.2 ns bound. The PHY's clock-to-output
  of ``tx_ready`` is 871.5 ps at SS, and the functional hold repair put an
  HB4xp67 (134.6 ps) on the select, so the path takes 1,224.3 ps. Those D pins
  are bypassed while ``scan_en`` is high. In release 1.0 the shift SDC's
  exception on this path matched nothing and was dropped (30df7ee); on this
  layout the path is timed.
* Shift hold on 31 lane input D pins (-9.1 ps at FF). The shift SDC counts
  the inputs from the scan_clk register nearest the mean, here
  ``g_return[3].u_return.entry[339]_reg`` on the return level, at 554.6 ps
  at FF, while the gated lane port registers take their clock at 673.0 ps.
  The flow repairs hold with the functional SDC and ``scan_en`` free, whose
  input budgets count from clk_main's reference register, so the shift
  SDC's own input budgets are never repaired.
* clk_main port skew at SS (68.9 ps against 60.2). ``scan_tail_8``, the tail
  latch of one main chain, stands 68.9 ps after the main registers' mean;
  the other seven latches and every lane port register lie within the
  window, and at TT and FF all pass.
* One driver over the slew limit at SS: ``_44554_``, one of the
  ``part_data`` inverters that the ECO took from INVx3 to INVx4, at 335.8 ps
  against 320.

Own checks
----------

``make signoff`` ended with 14 steps passed and one failed, and flat
timing missed as listed in signoff/pending.

==========================  ===============================================================
check                       result
==========================  ===============================================================
floorplan, partition        pass: 51.50%, 5 macros as planned, 8 chains, signals M2 to M6
floorplan, top              fail: every main ``scan_out`` read as meeting no scan flop, as the
                            check stopped at the tail latches. Corrected after the run
                            (1fdae6f): on the same layout it passes (75.45%, widest pair gap
                            11.66 um, 9 chains), and it fails with one latch's D cut
Vt mix                      pass: SLVT 14.31% partition, 7.66% top (at most 28%)
scan flush                  pass: partition 8 chains; top chains 0 to 7 through 4,481 to
                            4,486 flops, chain 8 through 1,548, in the order after the tree
shift exceptions            pass: 432 endpoints, 431 bypassed while shifting, 1 synchronizer
                            first stage observed by no chain
four-state reset run        pass on both final netlists
forwarded clock, SS / FF    pass: -4.5 / +11.4 ps from the mean (at most 30)
PHY arcs, SS                pass: data setup +56.6, ready setup +89.4, ready hold +41.1 ps
PHY arcs, FF                pass: data hold +101.7, valid hold +98.9, ready hold +75.9 ps
flat timing                 miss in 3 of 4 runs, listed::

                               PASS func ss: setup 18.3 ps, hold 10.5 ps
                               FAIL func ff: setup 117.2 ps, hold -5.5 ps (TNS -7.9)
                               FAIL shift ss: setup -44.5 ps (TNS -2,562.8), hold 10.5 ps
                               FAIL shift ff: setup 112.1 ps, hold -12.7 ps (TNS -259.2)
==========================  ===============================================================

Flat timing agrees with the top's own figures in the functional runs and in
shift setup. In shift hold at FF it reads -12.7 ps where signoff reads -9.1
ps on the same lane input D pins; the hand-off SDC that it reads names
another reference register. That offset was not traced further.

Hold cells by level
-------------------

``scripts/hold_cells_by_level.tcl`` on the final layout::

   launch            capture           pins   endpoints hold cells
   port              late gated        data        1280       3646
   serdes_phy        phy_ready         data         259        259
   return gated      return gated      scan         256        256
   return            return gated      data         179        182
   late gated        late gated        scan          76         76
   main gated        main gated        scan          59         59
   hold cells: 2699 of 57086 cells, fill and taps aside

The hold cells are 4.7% of the top's cells, against 13.1% in run 11 and a
target of 5%. The script counts a cell once for each endpoint behind it and
follows plain buffers too, so the lane inputs' 3,646 exceeds the total.
Scan steps between gated registers of one level now take about 430 cells,
against some 5,500 in run 11. No path from the egress level into the return
buffers, nor from the partitions into the gated return entries, took one
(W1, W2).

Work after this run
-------------------

These were tried on run 12's databases and committed after a6e98b9; no
full run has built them.

* Hold mend stage (b4b3100). On run 12's ECO database it found two
  endpoints under 3 ps, the credit_reg scan steps of ``g_return[1]`` and
  ``g_return[0]`` at -5.5 and -2.4 ps, gave each an HB1xp67 and routed four
  nets again. After its own extraction: setup +21.4 ps SS, hold +17.1 ps SS
  and +4.2 ps FF with ``scan_en`` free, routing clean. It took 4,394 s at 6
  threads while sign-off ran beside it, most of it in three detailed-route
  passes over the whole die.
* Shift exception from ``tx_ready`` to the transmit D pins (a8214b2, taken
  back). ``signoff run --only slack,exceptions`` on run 12's layout with it:
  shift setup at SS passed, every one of 18 exceptions matched a path, and
  the shift-exception check found 687 of 688 endpoints bypassed. The early
  signoff run in CI then failed its crossings item: a false path leaves a
  clk_main to scan_clk crossing without a bound. The commit was reverted,
  and the paths stay a listed miss.
* Floorplan check through the tail latch (1fdae6f), as above.

Not checked
-----------

The mend stage was not run at the partition, where it is expected to find
nothing (hold +6.8 ps at FF after its ECO). DRC ran as ``signoff`` draws its
windows. The shift SDC's input budgets were not given to any repair step.
