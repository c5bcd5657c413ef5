Integration notes
=================

Nabarlek-SEQ is handed over as the top level ``nabarlek_seq``, which holds
four copies of the hardened partition ``channel_group`` and the SerDes team's
``serdes_phy`` black box. The ports, registers and the behaviour behind them
are in the Nabarlek-SEQ interface specification, and the budgets are derived
in the design plan. These notes say how the pieces are placed and hooked up,
and what the hand-off views contain.

The design holds three repairs and the AHB-Lite ERROR response in its
RTL. Both levels are laid out from it, the partition on a taller outline,
and both give SIGNOFF PASS on one layout (run 23), from which the hand-off
views are written. Release 1.1 (commit 99aee7e, run 16) was the hand-off
before the repairs, and release 1.2 (commit 51ec0d9, run 18) added the
ERROR response to it as an ECO. The README gives the status of every
target.

Hand-off views
--------------

``make handoff`` brings both levels up to date through their own targets,
which rebuild nothing that is current, and then writes every view into
build/handoff/. With ``HANDOFF_UPDATE=0`` they are taken as they stand.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - level
     - files
     - written from
   * - channel_group
     - ``channel_group.lef``, ``channel_group_{ss,tt,ff}.lib``
     - the routed database, one corner a session (``flow/views.tcl``)
   * - channel_group
     - ``channel_group.v``, ``channel_group_{ss,tt,ff}.spef``, ``channel_group.gds``
     - the final netlist, extraction and GDS of the partition
   * - channel_group
     - ``channel_group_{func,shift}_{ss,tt,ff}.sdc``
     - the partition's SDC of each mode, read on the final layout one mode
       and one corner a session
   * - serdes_phy
     - ``serdes_phy.lef``, ``serdes_phy_{ss,tt,ff}.lib``, ``serdes_phy.sv``
       with the bench package ``serdes_phy_tb_pkg.sv`` that it reads
     - views/serdes_phy, written from the SerDes team's figures
   * - nabarlek_seq
     - ``nabarlek_seq.v``, ``nabarlek_seq_{ss,tt,ff}.spef``
     - the top's final netlist and extraction
   * - nabarlek_seq
     - ``nabarlek_seq_{func,shift}_{ss,tt,ff}.sdc``
     - the top's SDC of each mode, read on the final layout one mode
       and one corner a session
   * - nabarlek_seq
     - ``nabarlek_seq.gds``, ``nabarlek_seq_flat.gds``
     - the top's GDS, and the same with the partition's GDS merged in

Each SDC is read in an OpenROAD session on the final layout with its
parasitics and written back by ``write_sdc``. The port budgets that the
committed SDCs count from the registers' mean clock arrival therefore stand
as numbers against a reference register near that mean, and the hand-off SDCs
need no project script. That register and its arrival are the corner's own,
so each session loads one corner's cell, partition and PHY views only and
writes the SDC of that mode and corner (``flow/handoff_sdc.tcl``). In
``shift`` the session reads run-time copies of the sequential libraries
without the clock gates' ``when (ENA) + (!ENA * SE)`` condition on GCLK, so
that the registers behind a gate count in the mean arrival while
``scan_en`` is held at 1; with the stock libraries 13,207 gated registers
dropped out of the ``scan_clk`` mean at SS (run record 14, "Flat timing
beside the top"). The reference registers are those that ``signoff`` picks
at each mode and corner, and each session's log names them.

For the partition, the writer also checks that every port but ``clk`` has a
maximum delay outside the partition of exactly 40% of the period (481.88 ps
in ``func``, 4,000 ps in ``shift``) and a minimum of 0, against the
reference arrival of its corner, and fails otherwise (seen to fail on
tests/cases/channel_group_budget_wide.sdc, run record 15).

Which file integration loads:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - analysis
     - SDC
   * - functional setup at the slow corner
     - ``*_func_ss.sdc`` with the SS views (``*_ss.lib``, ``*_ss.spef``)
   * - functional timing at the typical corner (power, clock slew)
     - ``*_func_tt.sdc`` with the TT views
   * - functional hold at the fast corner
     - ``*_func_ff.sdc`` with the FF views
   * - scan shift at SS, TT and FF
     - ``*_shift_{ss,tt,ff}.sdc`` with the views of the same corner
   * - flat timing of the whole die
     - the top's file of the mode and corner, with the partition's netlist
       and SPEF under each copy (``scripts/run_flat_timing.tcl``)

A file of one corner read with another corner's views times the ports
against a reference register that was picked at the wrong corner; the
budgets are then off by the difference between the two registers' arrivals.

The ASAP7 extraction rules hold one corner, so each corner's SPEF is that one
extraction under the corner's name, and the corners differ only in their
cell views.

In ``nabarlek_seq.gds`` the partition is an empty cell, as are the SRAMs and
the PHY, which ship no layout. ``nabarlek_seq_flat.gds`` has the partition's
own layout in that cell. ``scripts/handoff_gds.py`` checks the flat GDS
against both parts: the cells are the union of the top's and the partition's,
the partition is placed four times, and every layer holds the top's shapes
plus four times the partition's.

Note that the flow's own top GDS draws every standard cell that the
partition also uses with each shape twice, because the partition's GDS is
merged over the kit's. Both hand-off GDS files take the partition's copies of
those cells, which are the kit's.

``scripts/run_flat_timing.tcl`` times both levels flat from these views, the
PHY's included, in both modes at SS and FF, each run with the top's SDC of
its mode and corner, and sets each check beside the top's own sign-off
report. On run 23's signed-off layout every check on the top's
endpoints equals the top's own figure to within 0.1 ps in all four runs. In shift it also times the 640 lane skid
registers, which ``signoff`` leaves without a clock, and reports their D and
SI pins apart. D is listed but not judged there, since the kit states a scan
flop's D checks only while SE is 0.

Partition
---------

The four copies sit in mirrored pairs north and south of the spine.

========  ==========  ===========  ================
instance  position    orientation  pin edge
========  ==========  ===========  ================
u_group0  south-west  R0           north
u_group1  north-west  MX           south
u_group2  south-east  R0           north
u_group3  north-east  MX           south
========  ==========  ===========  ================

The gap between the east and west copies of a pair is at most 12 um. All
919 pins are on M5 along the spine-facing edge. The partition routes M1 to
M6, and its supply pins are its M6 straps, which the top reaches through its
M7 straps. The partition's outline is 204.336 x 139.86 um, at 51.05%
utilization in runs 20 and 23 (one database), and the top's die is 530 x 344.52 um.

Every port is registered inside the partition within a few microns of its
pin, and every top signal that meets it is a flop on the spine, so the
boundary is flop to flop. The partition's ``rst_n`` is the synchronized main
reset, registered at the top. ``cfg_chan_base`` changes only at an apply, while
``part_idle`` is high. Each copy leaves the partition index of its records at
zero, and the top fills it in at grant, so the four copies share one abstract.

The partition's ``clk`` pin is fed early by the partition's own insertion
delay (227.8 ps at SS, the mean register arrival in runs 20 and 23), so that its
registers arrive with the top's.
The abstract's arcs include that delay, so a new partition layout needs the
top's tree rebuilt.

PHY
---

The PHY (60 x 150 um) sits on the east edge, centred on the spine, with a
5 um halo that holds no cells and that only PHY nets cross. It blocks M1 to
M7. Its signal pins face west: ``tx_data`` alternates between M4 and M6 from
y = 23.8 to 126.4 um, and ``tx_valid``, ``ref_clk``, ``tx_clk`` and
``tx_ready`` lie near the middle (y = 73.0 to 76.8 um). Its lane pins land on
bumps inside its own footprint and are not part of the netlist.

The SerDes figures give no delay from ``ref_clk`` to ``tx_clk``, so the
Liberty carries a fixed 50 ps arc at every corner and writes the data and
ready arcs against ``ref_clk`` with that arc folded in.

================  ==================  ==================
arc               against tx_clk      in the Liberty
================  ==================  ==================
tx_data setup     780 ps              730 ps
tx_data hold      20 ps               70 ps
tx_valid          780 / 20 ps         730 / 70 ps
tx_ready settles  780 ps after         830 ps after
tx_ready holds    150 ps after        200 ps after
================  ==================  ==================

The arc cancels on every path inside the design, because both ends of a PHY
path see it. ``scripts/check_clock_balance.tcl`` reports the margin of the
data, valid and ready arcs for setup and hold at SS and FF on the final SPEF,
and fails on any negative one.

Clocks
------

==============  ==========  ==============================================
clock           frequency   source
==============  ==========  ==============================================
clk_main        830.08 MHz  PHY ``tx_clk``, through the root clock mux
clk_fabric      400 MHz     ``fabric_clk``, through its own clock mux
scan_clk        100 MHz     ``scan_clk``, selected by both muxes under test
clk_main_out    830.08 MHz  end of the main trunk, on the west edge
==============  ==========  ==============================================

``phy_refclk`` feeds only the PHY. The main clock comes back from ``tx_clk``
and reaches every main register through ``u_main_clock_mux``. The top's tree
is built by ``flow/cts_root.tcl`` and ``flow/cts_hang.tcl``, and is being
redesigned. Its figures are in the run records.

The engines and the book builder must launch and capture the lane ports on
``clk_main_out``. The top's tree balances its pin arrival to the main
registers' mean arrival within 30 ps, which the lane budgets already carry.
``scripts/check_clock_balance.tcl`` measures it on the final layout. In
release 1.0 it arrives 39.0 ps after that mean at SS and 41.0 ps after at
FF, 9 and 11 ps outside the tolerance, so the lanes see that much less of
their input setup and output hold budgets until the tree is settled again.

``clk_fabric`` clocks ``ahb_regs`` and the fabric half of ``config_cdc`` only,
near the west edge, and is asynchronous to the main clock. Every crossing
passes a ``sync_bit`` or is held still by the four-phase handshake.

Under ``test_mode`` both muxes select ``scan_clk``, and the PHY keeps running
on ``phy_refclk``.

Resets
------

``rst_n`` (main) and ``fabric_rst_n`` (fabric) are asserted asynchronously
and released through a ``reset_sync`` in each domain, so each release needs
its clock running. Either may be asserted at any time, alone or together,
and the interface specification says what each does. A ``fabric_rst_n``
pulse must last at least one ``fabric_clk`` period with the clock running
(interface specification, Resets).

``eng_ready`` and ``snap_ready`` fall as soon as ``rst_n`` is asserted, with
no clock edge (interface specification, Resets). An engine or the book
builder that stays out of reset while ``rst_n`` asserts must therefore either get ``rst_n`` asserted synchronously
to ``clk_main_out`` or treat its ready as asynchronous in that cycle.
``ahb_hreadyout`` and ``ahb_hresp`` likewise change at once with
``fabric_rst_n``, which the fabric's bus reset or an assertion synchronous to
``fabric_clk`` covers.

At power-up we recommend this order:

#. Hold both resets until ``phy_refclk`` and ``fabric_clk`` run.
#. Release ``fabric_rst_n`` and program the registers.
#. Release ``rst_n``. The main domain loads every register when its reset
   ends, the bases included, so no APPLY is needed.

The lanes and the PHY stay closed (``eng_ready``, ``snap_ready`` and
``tx_valid`` low) while the main domain is in reset.

Test mode
---------

``test_mode`` must be held for a whole test session. Under it, ``scan_en``
shifts every flop on ``scan_clk``. There are nine chains. Chains 0 to 7 run
through all four partitions (654 flops each) and then the top's main-domain
flops, and chain 8 holds the fabric domain. Scan flops are SDFH cells with an
inverting output, so a chain returns its input inverted when its length is
odd. The ``tx_valid`` flop runs on the PHY's clock and is in no chain.

Both resets (``rst_n``, ``fabric_rst_n``) must be held high while shifting.
The shift constraints hold them there, so their release is timed in the
functional mode only.

``tx_valid``, ``eng_ready`` and ``snap_ready`` stay low while ``test_mode`` is
high and until the end of the first main reset after it, so a main reset must
follow every test session.

Power and bumps
---------------

The top's grid runs to M9. M8 and M9 carry VDD and VSS pairs every 5.4 um,
and a band of VDD, AVDD and VSS straps over the PHY. The bumps are 16 um
pads, each centred on an M9 strap of its own rail, at the sites in
signoff/bump_sites.toml, which ``scripts/bump_sources.py`` turns into the
power sources of the sign-off configuration. The package must take its bump
map from that file.

``AVDD`` feeds the PHY only. It has its own M8 straps and bumps over the PHY
and must never be joined to the core VDD. The PHY draws 60 mW from VDD over
its footprint, which also holds the AVDD bumps, so the VDD bumps over and
beside it are closer together.

The specification's 2.5% static drop per rail is shared as 1.9% at the top
and 0.6% in the partition, since the drops of the two levels add.

Budgets at the boundaries
-------------------------

Every port budget counts from the registers' mean clock arrival, and the
PHY's from its ``tx_clk`` pin.

==================  ==============================  =====================  ==============
boundary            ports                           clock                  outside delay
==================  ==============================  =====================  ==============
engine lanes        ``eng_*``                       clk_main_out           600 ps in and out
snapshot lane       ``snap_*``                      clk_main_out           540 ps in and out
AHB-Lite            ``ahb_*``                       fabric_clk             1,000 ps in and out
scan                ``scan_in``, ``scan_out``       clk_main, clk_fabric   40% of the period
shift, every port   all but clocks, test, resets    scan_clk               4,000 ps
partition           every port but ``clk``          clk                    40% of the period
PHY                 ``tx_data``, ``tx_valid``       tx_clk                 780 ps setup, 20 ps hold
PHY                 ``tx_ready``                    tx_clk                 780 ps settle, 150 ps hold
==================  ==============================  =====================  ==============

The minimum delay outside is 0 on every port, so each side holds its own
ports. The partition's budgets have been held since the first abstract.

``ahb_hreadyout`` and ``ahb_hresp`` change with every refused transfer, and
the fabric returns ``ahb_hreadyout`` as ``ahb_hready`` in the same cycle. In
release 1.2 (runs 17 and 18) ``ahb_hreadyout`` was valid 858 ps after the
fabric registers' mean clock arrival at SS, so the fabric's return path to
``ahb_hready`` had to take no more than 142 ps to meet the 1,000 ps input
budget. On run 23's signed-off top ``ahb_hreadyout`` meets its output
budget at SS by 815.7 ps, so it is valid 684.3 ps after that mean and
leaves the return path 315.7 ps.

What the hand-off does not cover
--------------------------------

* SRAM and PHY layouts. The fakeram macros and the PHY are empty cells in
  both GDS files, to be filled from their owners' layouts.
* Timing of SRAM paths at SS and FF. The SRAMs have a typical view only,
  derated by 10%, so every figure that involves them is an estimate.
* A second extraction corner, which the ASAP7 rules do not hold.
* DRC and LVS of the flat GDS. ``signoff`` judges the top's own GDS.
* Power intent. There is no UPF, and ``AVDD`` is taken as on.
* The package, and the lanes' pins inside the PHY's footprint.
