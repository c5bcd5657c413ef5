Release 1.0: one make signoff from a clean checkout
===================================================

We ran ``make signoff`` once at commit 3a6bb98 in a fresh clone with an
empty build folder, at 8 threads. It rebuilt both levels to GDS, wrote the
hand-off views, and ran ``signoff run --record`` at each level and the own
checks. ``signoff run --release`` ran at each level on the same build
folder. A first release run of the top started before the ``--record`` run
had renewed runs/signoff.csv, so its record item compared against run 10's
figures and failed on them. It was run again afterwards, and its record item
passed. Every other item had the same verdict in all three runs of the top.

What this commit changed against run 10's layouts:

* Shift mode holds both resets inactive, as the scan flush bench does. The
  tester drives them high through every shift.
* The fabric mux takes ``scan_clk`` through 16 delay buffers instead of 4.
* A shift-only setup exception from ``tx_ready`` to the transmit D pins.
* The forwarded clock is settled to the mean of all main registers, and
  synchronizer first stages are left out of the scan swap. Both were
  committed after run 10 and are built here for the first time.

The hand-off step of ``make signoff`` (``make handoff HANDOFF_UPDATE=0``,
136 s) wrote every view into build/handoff. Its GDS check read::

   cells: top 190, partition 154, shared 138, flat 206, expected 206
   channel_group placed 4 times in the flat GDS
   layers: top 41, partition 34, flat 45, expected 45
   PASS handoff_gds: build/handoff/nabarlek_seq/nabarlek_seq_flat.gds holds
   the top and 4 copies of channel_group, 206 cells on 45 layers

A separate ``make handoff`` after ``make signoff`` found both levels and every
view up to date and rebuilt nothing.

Stage times
-----------

=================  =============  ==========
stage              channel_group  nabarlek_seq
=================  =============  ==========
synthesis          32 s           41 s
placement          143 s          532 s
clock tree         88 s           349 s
routing            1,114 s        4,439 s
ECO                598 s          2,166 s
fill and GDS       41 s           115 s
=================  =============  ==========

The partition's build took 2,116 s in all, with its three views. The
top's ECO took setup at SS from -17.1 to +23.3 ps and FF hold from +1.7 to
+4.4 ps on the flow's extraction.

Sign-off
--------

The partition gives SIGNOFF PASS in both runs (28 checks with ``--record``,
29 with ``--release``), with the same figures as run 10: setup +104.0 ps at
SS, hold +5.82 ps at FF, utilization 51.64%.

The top gives SIGNOFF FAIL, not signed off. Its first release run read
(the second passed its record item, 26 passed)::

   FAIL  slack        38 of 39 items passed
         fail setup/func/SS: -0.001198 ns (at least 0), eng_data[369] to
         g_lane[2].u_lane.port_word[113]_reg/D; 2 of 37165 endpoints miss
   FAIL  clocks       8 of 13 items passed
         fail port_skew/func/SS/clk_main: 0.35163 ns (at most 0.060235),
         tx_data[129]_reg/CLK at 0.2571, mean 0.6087; 8 of 1305 port registers over
         fail slew/func/TT: 68.742 ps (at most 60),
         g_return[1].u_return.entry[1175]_reg/CLK; 70 of 16522 pins over
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 58 pins over; worst _49930_/Y 0.3631 ns (at most 0.32)
   FAIL  exceptions   2 of 3 items passed
         fail paths: 1 of 18 exceptions match no path in any mode:
         set_false_path at constraints/nabarlek_seq_shift.sdc:50
   SIGNOFF FAIL nabarlek_seq (not signed off): 25 passed; failed: slack,
   clocks, electrical, exceptions, record

.. list-table::
   :header-rows: 1

   * - figure (top, signoff)
     - run 10
     - run 11
   * - functional setup, SS
     - -14.5 ps (5 endpoints)
     - -1.2 ps (2 endpoints)
   * - functional hold, SS / TT / FF
     - met
     - +17.9 / +9.1 / +6.0 ps
   * - shift setup, SS
     - -90.8 ps (256 endpoints)
     - +33.2 ps
   * - shift hold, SS / FF
     - -0.8 / -50.3 ps
     - +17.9 / +3.6 ps
   * - shift removal, SS
     - -156.1 ps
     - not timed (resets held)
   * - shift output hold, SS / FF
     - -151.0 ps (ahb_hrdata)
     - +161.1 / +56.1 ps
   * - scan_clk port skew, SS
     - passed
     - 341.5 ps (at most 500)
   * - clk_main port skew, SS
     - 331.0 ps
     - 351.6 ps (8 chain tails)
   * - clock slew, TT
     - 96.8 ps, 16 pins
     - 68.7 ps, 70 pins
   * - max slew, SS
     - 38 pins, worst 333 ps
     - 58 pins, worst 363 ps
   * - IR drop VDD / VSS / AVDD
     - 1.25 / 1.12 / 1.73%
     - 1.25 / 0.84 / 1.73%
   * - power, TT
     - 231.8 mW
     - 231.7 mW
   * - DRC, LVS, routing
     - pass
     - pass

The shift misses are gone. Removal and the reset-to-lane hold paths left
the shift mode with the resets. Output hold at the fabric ports passes
since the fabric registers now take scan_clk about 280 ps later, closer to
the scan clock's mean. With both resets held, ``reset_sync`` passes its pin in test
mode, so the PHY interface's controls are constant in shift and no path from
``tx_ready`` reaches the transmit registers. The exception written for those
paths therefore matches nothing, which the exceptions check fails. It was
dropped in the next commit (30df7ee).

The functional setup miss is the lane inputs' again. The hold repair puts
three HB4xp67 cells on each of the 1,280 lane input bits (about 330 ps at
SS), because the gated lane port registers stand some 60 ps after the mean
register arrival, from which the inputs are timed with a minimum delay of 0.
The 58 slew misses are 51 INVx3 drivers of ``part_data``, which reach two
partitions' pins, and 7 others.

The chain tails are PHY branch flops, so the eight ``scan_out`` ports of
the main chains have port registers 352 ps before the mean. The 70 clock
slew misses at TT lie between 60.0 and 68.7 ps, on return buffer entries.

Hold cells by level
-------------------

``scripts/hold_cells_by_level.tcl`` follows each hold cell to the pins that
it delays and names the launch and capture levels of the shortest path
through them. On the final layout it gave (largest groups)::

   launch            capture           pins   endpoints hold cells
   port              late gated        data        1280       3911
   return gated      return gated      scan        3547       3552
   late gated        late gated        scan         694        694
   main gated        main gated        scan         551        551
   egress gated      egress gated      scan         392        392
   fabric gated      fabric gated      scan         327        327
   return            return gated      data         215        217
   late              late              scan         156        156
   hold cells: 8145 of 62293 cells, fill and taps aside

The hold cells are 13.1% of the cells by this count (run 10: 8,510, or
13.6%, by the same count; the 12.2% quoted for run 10 counted the tap
cells too), against the target of 5%. Two kinds make up most of them. The lane inputs take 3,911. The scan
steps between gated registers of one level take one cell each, about 5,500
in all, since neighbouring flops in a chain hang on different clones of
their gates and the clones' arrivals differ by more than the step's own
delay. Paths from the egress level into the return buffers (W1) and from the
partitions into the gated return entries (W2) took no hold cell. Paths that
climb a level with data took 36 cells (egress to late 23, ready to egress 7,
and six more). Free to gated data paths inside one level took 230 (W5).

Own checks
----------

``make signoff`` ended with 12 steps passed and one failed (the top's
``signoff``), and three own checks failed that are listed in
signoff/pending.

==========================  ===============================================================
check                       result
==========================  ===============================================================
floorplan, both levels      pass: partition 51.64%, widest pair gap 11.66 um, 6 macros as
                            planned, 9 chains, signals on M2 to M7
Vt mix                      pass: SLVT 14.11% partition, 7.01% top (at most 28%)
scan flush                  pass: partition 8 chains of 654 flops; top chains 0 to 7 through
                            4,485 or 4,486 flops, chain 8 through 1,548
shift exceptions            pass: 682 endpoints, 681 bypassed while shifting, 1 synchronizer
                            first stage observed by no chain
four-state reset run        pass on both final netlists
PHY arcs, SS                pass: data setup +53.1, valid setup +37.6, ready setup +60.3,
                            ready hold +79.3 ps
PHY arcs, FF                pass: data hold +102.2, valid hold +116.7, ready hold +83.4 ps
forwarded clock, SS / FF    fail: +39.0 / +41.0 ps from the mean (at most 30), listed
flat timing                 fail in 2 of 4 runs, listed (below)
==========================  ===============================================================

The flat run reads both levels' netlists and SPEF with the PHY's views. It
agrees with the top's own figures on every endpoint group but two. Output
setup and hold differ by 12 to 23 ps. The hand-off SDC that the flat run
reads counts the port budgets from a reference register chosen on the
flow's extraction, which moved port figures by about 5 ps in run 09. The
larger offsets here were not traced. In shift at FF it finds 495 hold misses, worst -29.4 ps, on
the D pins of the lane skid registers from the lane inputs. ``signoff``
leaves those registers untimed in shift, as OpenSTA takes their clock
gate's output as constant while its enable is held, and scan_en bypasses
their D pins while shifting. Functional SS misses setup on the same two lane
inputs as the top::

   FAIL flat_timing func/ss: func  ss setup  -1.2 ps  tns  -2.3 ps  hold  17.9 ps
   PASS flat_timing func/ff: func  ff setup 204.9 ps  tns   0.0 ps  hold   5.8 ps
   PASS flat_timing shift/ss: shift ss setup  33.2 ps  tns   0.0 ps  hold  17.9 ps
   FAIL flat_timing shift/ff: shift ff setup 183.2 ps  tns   0.0 ps  hold -29.4 ps

The forwarded clock was settled to the mean of all main registers at the
clock tree stage (711.6 ps against 716.8 ps on placement parasitics). On the
final SPEF it arrives 39 ps after that mean, since routing moved the mean
and the feed's long repeater chain read differently once extracted. Run 10
had it 61 ps after. A settle on the routed database in the ECO stage is the
next step.

Work after the release commit
-----------------------------

These changes were tried on run 10's databases and are committed after
3a6bb98. None of them is in release 1.0, and none has been through a full
run.

* Scan tail latches (0a4f411). Each main chain ends in a DHLx1 on the main
  level after the PHY branch. On run 10's floorplan, placed again, the scan
  flush shifts through all nine chains (4,486 flops on chains 0 to 7, 1,550
  on chain 8), and after the clock tree the ``scan_out`` ports launch from
  the latches at 737 to 744 ps at SS on placement parasitics, with the lane
  port registers of the same level. The latch's hold against the PHY flop
  is +152.8 ps there.
* ECO upsizing (0a4f411). Drivers whose own output misses slew on the
  extracted wire take the next drive strength, and registers more than 45 um
  from their leaf driver get a repeater. On run 10's routed database, 179
  cells were upsized and four clock sinks moved, and the flow's electrical
  report after the ECO went from 43 lines to 13 (8 pins, worst 364 ps, on
  drivers that had passed before the ECO). Setup after the ECO was +22.6 ps
  at SS against +14.1 ps.
* A port level for the lane port registers at the mean (not committed). On
  run 10's placement the tree could not bring them forward: the gated
  registers reached 752.7 ps at SS against a target of 710, as their clones
  and the tree below the tap take longer than the step, and the CTS stage
  placed 8,370 hold cells against 8,308.

Clock path credit below the PHY (W7)
------------------------------------

On run 08's clock tree database, in a session with only SS loaded, the
worst hold path into ``g_return[0].u_return.entry[1322]_reg`` was timed with
both definitions of ``clk_main``. The clock paths are equal. Generated at
``u_phy/tx_clk`` the path gets 77.5 ps of credit, which is the early-late
spread of the shared path from ``phy_refclk`` to
``clkbuf_3_4_1_clk_main_trunk`` (514.8 ps early, 592.4 ps late). Defined at
``phy_refclk`` it gets none::

   clk_main at u_phy/tx_clk   -77.53  689.39   clock reconvergence pessimism
                                      104.56   slack (MET)
   clk_main at phy_refclk       0.00  766.92   clock reconvergence pessimism
                                       27.02   slack (MET)

Not checked
-----------

The flat GDS was checked by its cell and layer counts only, and the
hand-off Liberty views were not compared with a flat run at TT. DRC ran on
329 of the top's 1,643 windows, as ``signoff`` draws them.
