Top route, ECO, GDS and sign-off
================================

Both levels were rebuilt from an empty build folder on the committed scripts
at 8 threads: the partition by ``make views LEVEL=channel_group`` and the top
by ``make final LEVEL=nabarlek_seq PARTITION_UPDATE=0``. Two changes went in
before this run and two during it; each is below with its figures.

Partition
---------

The partition came out as in run 06: setup +3.25 ps at SS, hold +4.69 ps at
FF, and ``signoff run signoff/channel_group.toml --record`` gave
``SIGNOFF PASS channel_group: 27 passed`` with the same figures, so
runs/signoff.csv did not change. Its stages took 31 s (synthesis), 156 s
(placement), 98 s (clock tree), 1,116 s (routing), 569 s (ECO) and 26 to 35 s
for each corner's view. Its own checks on the final layout::

   FAIL utilization: 53.00% of the core, limit 52.0%
   PASS vt_mix: SLVT 14.28% of cells, limit 28.0%
   PASS scan_flush: chain 0 to 7 shift through 654 flops each (inverted 0)

The utilization miss is listed in signoff/pending, and doc/plan.rst gives the
outline that 52% needs.

Fast views at the FF corner
---------------------------

``read_corner_views`` mapped only the cell libraries' ``_SS_`` to ``_FF_``,
so the flow's FF corner at the top read the slow views of the PHY and of the
partition (``_ss.lib``). It now maps both names. At the top's clock tree stage
the FF hold figure moved from -283.8 to -283.7 ps, since the FF hold misses
that bind lie between top registers.

Clock path credit below the PHY
-------------------------------

With ``clk_main`` defined at ``phy_refclk``, the timer took no clock
reconvergence credit on the main tree at the top, although launch and capture
share the PHY's arc, the root mux and most of the trunk. The SDC now defines
``clk_ref`` at ``phy_refclk`` and generates ``clk_main`` from it at
``u_phy/tx_clk``, which is where the plan starts the main clock. The two
definitions were timed on the same clock-tree database (run 07's scripts,
placement parasitics, ``openroad`` with both corners):

.. list-table::
   :header-rows: 1

   * - path (SS hold)
     - clk_main at phy_refclk
     - clk_main at u_phy/tx_clk
   * - ``g_return[0].u_return.in_valid_reg`` to ``entry[1322]_reg``
     - -92.33 ps, credit 0
     - -24.58 ps, credit 84.61 ps
   * - ``tx_data[60]_reg`` to ``u_phy_if.skid_data[54]_reg/SI``
     - -429.28 ps, credit 0
     - -408.70 ps, credit 37.45 ps
   * - a ``count_copy`` path of ``clk_fabric`` (control)
     - -121.86 ps, credit 30.80 ps
     - -121.86 ps, credit 30.80 ps
   * - worst hold, SS / FF
     - -430.1 / -283.7 ps
     - -409.5 / -268.8 ps
   * - ``clk_main`` minimum period
     - 1,206.52 ps
     - 1,161.24 ps

The PHY's own paths keep their arcs. With both corners loaded, a generated
clock's latency up to its pin mixes the corners, so the flow sees them up to
19 ps worse than a one-corner session does (SS ready setup 130.84 to
113.97 ps, FF data setup 202.73 to 184.09 ps, FF ready hold 39.41 to
20.76 ps). The SS ready hold was -22.34 ps under both definitions. A small
netlist of the PHY's view, three clock buffers and two flops, timed by ``sta``
under both definitions, gave the same credit (7.92 ps), so the loss of credit
needs the top's structure; its cause inside the timer was not found.

Clock tree
----------

``make cts`` took 437 s. The new definition moved the registers' mean
arrival at SS that the taps aim at from 659.3 to 650.9 ps, and the taps of
``u_group0`` and ``u_group1`` came out 19 to 20 ps later than their target of
437.2 ps (from ``5_cts_taps.txt``)::

   u_group0   kept      reached   456.5 ps  from wire9062
   u_group1   kept      reached   457.4 ps  from wire9062
   u_group2   round 1  target   437.2  reached   433.5 ps  from clkbuf_trunk (360.0 ps) over 133.1 um, 1 repeaters
   u_group3   round 1  target   437.2  reached   445.4 ps  from clkbuf_trunk (359.3 ps) over 126.4 um, 1 repeaters
   forwarded  round 1  target   650.9  reached   657.0 ps  from clkbuf_1_1_0_clk_main_trunk (442.1 ps) over 355.1 um, 4 repeaters

Hold repair inserted 12,573 buffers (5,776 under the old definition) and left
TNS at -61.8 ns (-365.0 ns before). After the repair, 261 endpoints missed hold
at SS and 446 at FF, almost all scan inputs (count by endpoint group, this
database)::

   SS: 96 u_phy_if.skid_data/SI, 33 lane head_word/SI, 32 egress_data/SI,
       22 count_copy/SI, 21 u_egress.prefetch/SI, 11 return entry/SI, ...
   FF: 106 lane head_word/SI, 96 u_phy_if.skid_data/SI, 42 return entry/SI,
       32 egress_data/SI, 30 count_copy/SI, 23 u_egress.prefetch/SI, ...

The 96 ``skid_data`` scan inputs take the chain from the PHY branch's
``tx_data`` flops, whose clock arrives about 490 ps before the skid
register's; at -409 ps each needs some 15 delay cells, which the repair does
not reach. A lockup latch on the PHY branch's clock at each such step of the
chain would give them half a period; it is not built.

Routing
-------

From ``6_route_figures.txt``; global route had no overflow (15.28% of the
capacity used), and detailed route ended with 0 violations::

   global route ss  setup     14.0 ps  tns        0.0 ps  hold   -426.8 ps
   global route ff  setup    177.1 ps  tns        0.0 ps  hold   -286.6 ps
   routed       ss  setup     25.8 ps  tns        0.0 ps  hold   -372.8 ps
   routed       ff  setup    195.3 ps  tns        0.0 ps  hold   -250.7 ps

Under the old definition the same stage had read SS setup -1.9 ps and hold
-419.0 ps (previous build, not kept).

ECO
---

The first ECO stopped on ``invalid command name "NULL"``: its slew fix looked
up each far load's instance by the timer's name, which for a register of a
flattened array (``u_phy_if.skid_data[0]_reg``) lacks the escapes of the
database's name (``u_phy_if.skid_data\[0\]_reg``). It now converts
the timer's instance. The stage then buffered 11 nets' far loads and
rerouted 355 nets.
The second try held every placed cell still while the 30 new and 107
resized cells were legalized, and rerouted 261 nets; the router stopped
again with ``DRT-1231`` on ``g_lane[2].u_lane.syndrome[5]_reg/D`` in its
second optimization pass, after 25 minutes. The top's ECO is therefore left
out in this pass (``flow/eco.tcl`` takes the routed database as it is at the
top), and its 167 slew misses stand. The partition's ECO keeps its old
behaviour; its stage was not rerun after these edits, which leave its
path unchanged.

Final layout
------------

``make final`` wrote the GDS in 137 s: 73,260 instances without fill, 74.0%
utilization, 66,161 cells (``check_vt_mix.tcl``: LVT 22,472, RVT 39,349, SLVT
4,340, 6.56%). The picture is runs/nabarlek_seq_final.png.

Sign-off
--------

``signoff run signoff/nabarlek_seq.toml --record -j 8`` on the final layout,
with ``patience = 3``::

   OPEN  size         1 of 2 items passed
         fail cells: 48012 cells (at most 45000), buffers and ties aside
   FAIL  structure    4 of 6 items passed
   PASS  design, bench, equiv, coverage, gatesim, rtl, grid, placement,
         mutants, lvs, macros, parasitics, corners, power, exceptions,
         constrained, sdc
   FAIL  crossings    4 of 7 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 167 pins over; worst u_main_clock_mux.u_mux/B2 1.82 ns (at most 0.32)
   FAIL  slack        33 of 45 items passed
         fail hold/func/SS: -0.37278 ns, tx_data[153]_reg/QN to egress_data[166]_reg/SI; 265 of 35757 endpoints miss
         fail hold/func/FF: -0.2507 ns, tx_data[151]_reg/QN to egress_data[159]_reg/SI; 547 of 35757 endpoints miss
         fail hold/shift/SS: -0.54333 ns, u_config_cdc.request_reg/QN to u_config_cdc.u_request_sync.u_first/D; 1087 of 35069 endpoints miss
         fail removal/shift/SS: -0.14563 ns, rst_n to u_main_reset.u_first/RESETN; 2 of 4 endpoints miss
         fail output_hold/shift/SS: -0.2568 ns, ahb_hrdata[10]_reg/QN to ahb_hrdata[10]; 33 of 36 endpoints miss
   ERROR ir           0 of 3 items passed
         error drop/VDD: power.sources: ['M9', 20.0, 14.0] lies on no wire of VDD
   FAIL  clocks       9 of 13 items passed
         fail port_skew/func/SS/clk_fabric: 0.14995 ns (at most 0.125)
         fail slew/func/TT: 92.559 ps (at most 60), u_fabric_reset.u_first/CLK; 1193 of 16514 pins over
         fail port_skew/shift/SS/scan_clk: 0.55329 ns (at most 0.5)
   FAIL  routing      5 of 6 items passed
         fail rules/Corner_Spacing/M3: 1, net7796 and net8915 at 399.879 132.708 um

Setup passes at SS, TT and FF in both modes. Three of the failures were in
the configuration and were mended after this run:

* structure: 29 AHB-Lite inputs that the register block does not read
  (``HADDR[1:0]``, ``HTRANS[0]``, ``HSIZE``, ``HBURST``, ``HPROT``,
  ``HWDATA[31:16]``) and ``HRESP``, tied to OKAY, are listed under
  ``[[allow]]`` with their reason.
* crossings: synthesis names a register after the top-level net that it
  drives, so ``config_cdc``'s ``main_loaded`` and shadow words stand at the
  top as ``main_loaded_reg`` and ``new_*_base[*]_reg``; the crossing entries
  now name them. The pending row for the shift mode's crossings is removed,
  since the tool found nothing under it.
* ir: the nominal bump sites (signoff/bump_sites.toml) lie on a 40 um grid
  while the M9 straps have a 21.6 um pitch, so most source points lay on no
  wire. ``scripts/bump_sources.py`` moves each point onto the nearest M9
  strap of its rail (by up to 10.64 um) and writes the sources of
  signoff/nabarlek_seq.toml; on a DEF without special nets it fails.

``signoff run ... --only structure,crossings --out build/signoff/top_fix``
then passed both (7 of 7, 6 of 6), and ``--only ir --out
build/signoff/top_ir`` ran and failed::

   fail drop/VDD: 3.293 % (at most 1.5), 23.1 mV at u_group1 (121.392, 240.483)
   fail drop/VSS: 3.9413 % (at most 1.5), 27.6 mV at u_group2 (331.776, 61.533)
   fail drop/AVDD: 1.5671 % (at most 1.5), 11 mV at u_phy (497.796, 153.224)

The recorded full run predates these three changes, so its verdict and
runs/signoff.csv show them as they were. A second full run on the same
layout with the mended configuration and the pending rows, ``signoff run
signoff/nabarlek_seq.toml -j 8 --out build/signoff/top_open`` (not recorded),
ended ``SIGNOFF OPEN nabarlek_seq (not signed off): 24 passed; open: size,
routing, ir, slack, clocks, electrical``: structure, crossings and DRC pass,
and every failure is a listed miss.

The full run took 51 minutes (DRC 3,062 s on 329 of 1,643 windows, with
150,790 markers in 18 rules that stock blocks also break, not judged) and
ended ``SIGNOFF FAIL nabarlek_seq (not signed off): 21 passed; failed:
structure, crossings, routing, ir, slack, clocks, electrical; open: size``.
Its figures are in runs/signoff.csv (cell area 10,812.9 um2, power
231.1 mW, setup slack +25.8 ps, hold slack -543.3 ps). The pending rows for
slack, electrical, clocks, routing and ir were written while it ran, so it
shows them as failed, not open.

Own checks on the final layouts
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check_floorplan.tcl``, top
     - PASS: 74.04% of 156,682 um2, widest pair gap 11.66 um, 9 chains, M2 to M7
   * - ``check_floorplan.tcl``, partition
     - FAIL: utilization 53.00% (limit 52%); the other items pass
   * - ``check_vt_mix.tcl``
     - PASS: SLVT 6.56% top, 14.28% partition (limit 28%)
   * - ``check_clock_balance.tcl``
     - PASS: clk_main_out 591.6 ps against the mean 611.3 ps at SS (-19.7 ps),
       396.0 against 398.3 ps at FF (-2.2 ps), tolerance 30 ps
   * - ``reset_sim.tcl`` on both final netlists
     - PASS: control outputs known after reset and closed under test_mode
   * - ``scan_flush.tcl``, partition
     - PASS: 8 chains of 654 flops
   * - ``scan_flush.tcl``, top
     - FAIL: chains 0 to 7 return after 4,411, 4,481, 4,480, 4,479, 4,484,
       4,478, 4,476 and 4,445 edges for 4,481 or 4,486 flops; chain 8 passes
       (1,550)
   * - PHY ready path (``openroad``, one corner a session, final SPEF)
     - hold -16.8 ps at SS, +42.7 ps at FF; setup +134.8 and +222.6 ps

The top's scan flush runs zero-delay cell models, so a step where the
capture flop's clock passes more tree cells than the launch flop's can carry
a value through two flops in one edge. The timing shows hold misses at such
steps (scan inputs down to -409 ps in the flow). The failing steps were not
traced flop by flop.

Flat timing
-----------

``tclsh scripts/run_flat_timing.tcl build/flat_timing`` (both final
netlists, each partition's SPEF read for its instance, the PHY in place; the
comparison with the top's own report was not asked for)::

   func  ss setup   3.3 ps  tns 0.0 ps  hold -372.8 ps  tns -56851.2 ps  (177 s, 4.2 GB)
   func  ff setup 207.2 ps  tns 0.0 ps  hold -250.7 ps  tns -40343.1 ps  (191 s, 4.5 GB)
   shift ss setup  51.1 ps  tns 0.0 ps  hold -543.3 ps  tns  -7560.0 ps  (208 s, 4.8 GB)
   shift ff setup 162.2 ps  tns 0.0 ps  hold -369.9 ps  tns  -6601.5 ps  (195 s, 5.4 GB)
   FAIL flat_timing: 4 of 4 runs miss zero slack

Setup across the hierarchy binds inside the partitions at +3.3 ps, the
partition's own figure, and the worst hold equals the top's own run in each
mode and corner. The shift mode's total hold miss reads -7.6 ns here and
-251.4 ns in ``signoff``; the two counts were not reconciled.

What is open
------------

* Hold at the top in both modes (listed): the scan-input steps from the PHY
  branch and between gated and free branches, the shift-mode paths that the
  first pass leaves out of hold repair, and the PHY ready hold at SS.
* The top's ECO (DRT-1231) and with it the slew of the test-mode selects.
* Clock port skew and slew of the fabric and scan clocks, one M3 spacing
  marker, the top's static drop and the bump map.
* The top's scan flush, the top's size and the partition's utilization.
* ``make signoff`` as one target from a clean checkout was not run in this
  pass; its stages were run one by one as above.
