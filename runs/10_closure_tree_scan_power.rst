Partition outline, top clock tree by levels, scan order, ECO and power grid
===========================================================================

This pass rebuilt the partition on the 52% outline and re-closed it, rebuilt
the top's clock tree around a trunk and register levels, reordered the top's
scan chains with lockup latches, made the ECO stage run at the top, and
redesigned the top's M8 and M9 grid with its bump map.

Partition on the 52% outline
----------------------------

The first pass's partition held 53.00% of its core. On the 202.5 x 118.8 um
outline that 52% gives, the routed partition came to 52.06%, because the tree
and the repairs grew the cells again::

   FIGURE utilization_pct 52.06
   FAIL utilization: 52.06% of the core, limit 52.0%

The outline was widened to 204.336 x 118.8 um (24,275 um2, inside the
specification's die-area goal of 24,000 to 24,300 um2). The ECO stage now
keeps 20 ps of setup and its hold repair may not spend it (``-setup_margin``
on ``repair_timing -hold``). In the first pass the ECO's hold buffers had
taken setup from +35.3 to +3.3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06/08
     - this run
   * - outline
     - 198.72 x 118.8 um
     - 204.336 x 118.8 um
   * - routed utilization (own check)
     - 53.00% (fail)
     - 51.64% (pass)
   * - setup at SS (signoff)
     - +3.25 ps
     - +104.0 ps
   * - hold at FF (signoff)
     - +4.69 ps
     - +5.82 ps
   * - ``signoff run signoff/channel_group.toml --record``
     - SIGNOFF PASS
     - SIGNOFF PASS (28 passed)

The partition's views are now written with the derates unset, since the top
applies its own (run record "Hand-off views and flat timing on the run 08
layouts"). The partition's registers arrive 222.2 ps after its clk pin at SS
(mean over its registers, final SPEF), against 213.7 ps before.

Top clock tree by levels
------------------------

The new tree (doc/plan.rst, Top clock tree) was judged first on the first
pass's placement, before hold repair, with a census of every hold-violating
endpoint by start and end group. The first tree and the levels tree were
built by the same stage on the same placement:

.. list-table::
   :header-rows: 1

   * - tree
     - hold endpoints SS / FF
     - worst hold SS / FF
   * - first pass (one balanced tree, PHY branch)
     - 5,137 / 5,095
     - -437.2 / -286.5 ps
   * - levels, trunk and taps
     - 3,131 / 3,721
     - -324.4 / -192.3 ps

The census showed where the rest lies. The 1,280 lane input bits (``eng_data``
and ``snap_data`` to ``g_lane`` D pins) miss hold at both trees, since the
lane ports count from the mean register arrival with a minimum delay of 0
while the lane registers stand after that mean. Scan SI paths were most of
the rest, which the new chain order removes. Three faults of the new stage
were found and fixed in the same way:

* The egress SRAM was hung three levels above its nearest leaf, which put it
  above the egress tap's delay chain, 436 ps ahead of the prefetch registers
  (-173 ps of hold on 512 of them). An SRAM is now never hung above a tap.
* Moving each clock gate clone one level up its tree raised the clones' own
  delay from about 60 ps to 95 to 130 ps. It was taken out, and clones now
  drive about 16 registers instead of 24.
* A tap that held only the lockup latches read a mean arrival of 0 and took
  30 delay buffers, which missed setup by 3,008 ps in the first clock tree
  stage of this run. Taps now count latches, and a tap without registers
  takes no delay. The latches hang on the egress level, since each must
  close no later than the partition's registers launch.

Trunk nodes take 45 to 90 ps each at SS on the M5 clock wire estimate, so
the western partitions' pins cannot arrive before about 500 ps, and their
registers not before about 720 ps. The top level L comes out at about 750 ps.

Scan at the top
---------------

The chains now shift from later to earlier clocks: gated, then free
registers of the late, main and return levels, then the egress level, then
the PHY branch, then ``scan_out``. A DLLx1 lockup latch stands where each
main chain leaves the last partition. On the first pass's placement this took
the steps from an earlier to a later clock between top flops from 929 to 0,
at 19% more scan wire (36.9 to 43.8 mm).

The top's scan flush had failed chains 0 to 7 in the first pass. Traced flop
by flop on chain 0, the first bit to move two places in one edge was
``tx_data[9]_reg`` to ``u_phy_if.skid_data[18]_reg``, whose clocks pass 5 and
14 cells, with the kit's flops switching in zero time. The flush now delays
flop and latch outputs by 10 ps and leaves clock cells at zero delay. On the
first pass's final netlist all nine chains then pass (4,481 to 4,486 flops,
chain 8 1,550), and the partition's eight pass.

The fabric-to-main configuration crossings take a hold-only exception in
shift mode, from the fabric-side sources to the 403 D and ENA pins that
``scan_en`` bypasses, and synchronizer first stages are no longer scan
flops. ``scripts/check_shift_exceptions.tcl`` passed on a placement with the
new swap (403 endpoints, 402 bypassed while shifting, 1 first stage observed
by no chain) and failed on ``tests/cases/shift_exception_first_stage_chained.tcl``
and on the first pass's final layout, whose first stages are scan flops.

ECO stage
---------

The top's ECO had stopped twice with DRT-1231. The router writes its wires
split on GCell lines, and a piece can end bare exactly on a line inside a
flop's D, SI or SE pin, away from the pin's access point. A later detailed
route whose worker box edge sits on that line finds the pin through that
wire end with no access point inside the box, and stops::

   [ERROR DRT-1231] Pin g_return\[0\].u_return.entry\[728\]_reg/D does not have access point

No cell moved and no net changed, so the signature check could not catch
it. ``flow/eco.tcl`` now also routes again every net with such a split end
(14 on the first pass's routed top). On the first pass's routed top, at
4 threads, the ECO then ran clean: 549 nets routed again (535 changed and 14
split ends), detailed route violations 2,064, 178, 136, 1, 0, in 3,679 s, and
slew misses at SS went from 167 (worst 1,820 ps at the main clock mux's
select) to 31 (worst 333 ps).

The test_mode slew came from case analysis: ``buffer_ports`` and
``repair_design`` pass over a port held by ``set_case_analysis``, and the
clock tree stage then moves the clock muxes across the core from the port.
Placement now lifts held ports for the port buffers and the electrical
repair. Lifting them for ``repair_design`` at global route as well stopped
this run's incremental global route with GRT-0116 after 23 repair buffers,
so that part was taken out again, and the ECO stage lifts them instead.

The one M3 Corner_Spacing marker of the first pass (an 18 x 14 nm corner gap
between a VIA34 enclosure on net8915 and a VIA23 enclosure on net7796) was
not flagged by the router but was by ``check_drc`` on the written database.
The ECO's detailed route patched it. Only a box around it was checked
(``drt::check_drc -box {340000 100000 440000 160000}``).

Power grid and bumps
--------------------

The first pass's M8 straps every 21.6 um left the partitions' centre-line
current on about 21.6 um of M7 per segment, and the bumps had to be moved
onto straps by hand. M8 and M9 now carry VDD and VSS pairs every 5.4 um
(1.6 um straps, 1.1 um apart), the PHY gets a band of VDD, AVDD and VSS
straps 2.7 um apart with VSS on its centre line, and the bump sources are
generated from the map in signoff/bump_sites.toml so that every bump lies on
a strap of its own rail. Sign-off's IR check on the first pass's layout with
the new M8 and M9 (a scratch session that rebuilt the grid with the
committed script, and ``signoff run --only ir,grid`` on it)::

   drop/VDD 1.5404 % ... at u_group3
   drop/VSS 1.4639 % ... at u_group0
   drop/AVDD 1.7301 % ... at u_phy

.. list-table::
   :header-rows: 1

   * - rail
     - first pass
     - new grid, first pass's layout
   * - VDD
     - 3.29%
     - 1.54%
   * - VSS
     - 3.94%
     - 1.46%
   * - AVDD
     - 1.57%
     - 1.73%

The limit is 1.9% at the top. Routing, DRC and LVS of the new straps were
first run in the top run below.

The top run
-----------

The top was rebuilt from synthesis on the partition's new views, through
placement and the clock tree by ``make``, and the route, ECO and final
stages were then run by the stage scripts directly on that clock tree
database, since the scan changes merged meanwhile (first stages left out of
the swap, the shift exception) would have sent ``make`` back to the
floorplan. The layout therefore comes from the scripts of commit e50436b
with the route stage of the commit that follows it; the swap of
synchronizer first stages is not in it.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - notes
   * - placement (ideal clocks)
     - +2.8 ps
     - -
     - -
     - -
     - 495 s
   * - clock tree
     - +16.8 ps
     - +15.7 ps
     - +155.9 ps
     - +8.9 ps
     - 349 s; 9,298 hold endpoints in both modes, 6,506 hold cells
   * - global route
     - -8.8 ps (TNS -56 ps)
     - +18.5 ps
     - +151.0 ps
     - +9.3 ps
     - 0 overflow
   * - detailed route
     - -6.9 ps (TNS -19.7 ps)
     - +18.1 ps
     - +176.0 ps
     - +3.1 ps
     - 0 violations, 3,677 s in all
   * - ECO
     - +14.1 ps
     - +16.2 ps
     - +179.7 ps
     - +5.0 ps
     - 826 nets routed again (811 changed, 15 split ends), 0 violations, 2,101 s
   * - final
     - -
     - -
     - -
     - -
     - 69,585 cells without fill, 75.8% of the core

The flow's figures are the functional mode. Hold in both modes was
repaired in one pass (``scan_en`` free) at the clock tree, global route and
ECO stages. The final layout holds 8,510 hold cells (8,485 of them HB delay
cells), 12.2% of its cells, against 12,573 buffers (19%) in the first pass
and the target of 5%. A census of the hold strings by their driver and load
shows where they are: 6,194 cells on scan inputs (3,790 of them on the
return buffers' own chain steps, 195 on the egress queue's, about 550 on the
lanes' and 100 on the configuration copies'), 1,324 on 645 lane input bits,
and about 990 on functional paths. The scan steps are between registers of
one level on different taps, whose delay chains share nothing, so 5% OCV on
200 to 300 ps of unshared chain asks 20 to 30 ps of each such step. The lane
inputs count from the mean register arrival with a minimum delay of 0, and
the lane registers stand after that mean.

Sign-off and own checks
-----------------------

``signoff run signoff/channel_group.toml --record`` gave SIGNOFF PASS (28
passed). ``signoff run signoff/nabarlek_seq.toml --record`` gave::

   SIGNOFF FAIL nabarlek_seq (not signed off): 24 passed; failed: routing, ir; open: slack, clocks, electrical
   fail pending/*: nothing fails under the pending row nabarlek_seq:ir: remove the row
   fail pending/*: nothing fails under the pending row nabarlek_seq:routing: remove the row

Both failures are pending rows whose checks now pass, and the rows were
removed after the run. The top's results against the first pass:

.. list-table::
   :header-rows: 1

   * - item (signoff, top)
     - run 08
     - run 10
   * - functional hold, SS / FF
     - -372.8 / -250.7 ps
     - met at SS, TT and FF
   * - functional setup, SS
     - +25.8 ps
     - -14.5 ps, 5 lane input paths
   * - shift hold, SS
     - -543.3 ps (1,087 endpoints)
     - -0.8 ps (4); -50.3 ps at FF (302)
   * - shift setup, SS
     - met
     - -90.8 ps, 256 paths from tx_ready to tx_data D pins
   * - shift removal / output hold, SS
     - -145.6 / -256.8 ps
     - -156.1 / -151.0 ps
   * - slew over 320 ps, SS
     - 167 pins, worst 1,820 ps
     - 38 pins, worst 333 ps
   * - port skew clk_fabric / scan_clk, SS
     - 150.0 / 553.3 ps (125 / 500 allowed)
     - within both limits
   * - port skew clk_main, SS
     - 34.0 ps
     - 331.0 ps at the chains' tail registers on the PHY branch
   * - clock slew at TT
     - 92.6 ps, 1,193 pins
     - 96.8 ps, 16 pins
   * - IR drop VDD / VSS / AVDD
     - 3.29 / 3.94 / 1.57%
     - 1.25 / 1.12 / 1.73% (passes)
   * - routing (spacing marker)
     - 1 M3 Corner_Spacing
     - passes
   * - DRC, LVS
     - pass
     - pass

Own checks on the run 10 layouts: floorplan (75.79% at the top, gaps
11.66 um; 51.64% in the partition), Vt mix (SLVT 7.16% and 14.11%), the
four-state reset run, the scan flush (all nine top chains with the lockup
latches, the partition's eight) and the PHY arcs pass::

   phy data  setup ss     47.8 ps  0 of 256 paths miss
   phy ready hold  ss     46.2 ps  0 of 259 paths miss
   phy data  hold  ff    112.3 ps  (FIGURE phy_data_hold_ff_ps)
   FAIL clk_main_out_balance ss: clk_main_out 666.0 ps, register mean 604.9 ps, difference +61.1 ps, tolerance 30.0 ps

The forwarded clock's balance fails at SS (+61.1 ps) and FF (+54.4 ps),
since this tree settled it to the top level rather than to the mean of all
main registers, from which the lane ports are timed. The tree now settles it
to that mean, which has not been built. The shift-exception check fails on
this layout, whose first stages are still scan flops. Flat timing on the
hand-off views of both levels passes functional FF (setup +191.5, hold
+5.0 ps) and misses functional SS setup (-14.5 ps), shift SS setup
(-90.8 ps), removal and output hold, and shift FF hold (-37.9 ps, 493
endpoints), the same paths as the top's sign-off.

What failed or went unchecked
-----------------------------

* The top's hold cells are 12.2% of its cells, not under 5%.
* The main chains end on the PHY branch, so their tail registers fail the
  port skew of clk_main; a main-level lockup latch after the PHY branch is
  the planned fix.
* tx_ready reaches the tx_data D pins in shift (-90.8 ps of setup at SS)
  and needs a shift exception with its structural check.
* Hold repair on the lane inputs cost setup on five of them (-14.5 ps).
* The top's route, ECO and final stages were run by their scripts on the
  clock tree database of commit e50436b, not by ``make``, and no
  ``make signoff`` from a clean checkout was run.
* Cases W1 to W8 of the second reading of the tree are open.
