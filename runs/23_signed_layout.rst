Run 23: both levels of the repaired RTL laid out again from an empty build folder and signed off
================================================================================================

Run 21's top reached GDS, but its ``signoff --record`` run was cut off
before it gave a verdict, and its build folder was lost. This run builds
both levels again from the files of commit 3ed4c3a, which holds the RTL
of commit 50e826f (the three repairs) and the flow of commit b78598f, from
an empty build folder, in /work/main beside the specification's locked files. The
constraints, views, limits and flow are those of run 21. Nothing was
changed to get a pass.

Partition
---------

``make views LEVEL=channel_group THREADS=8`` from synthesis (23:44 to
00:48 UTC):

================  ==================================================
stage             run 23
================  ==================================================
synthesis         47 s
placement         275 s
clock tree        139 s, +95.6 / +28.4 ps at SS, +497.2 / +8.0 ps at FF
routing           1,833 s, 20.6 GB
ECO               1,039 s, 21.1 GB
mend              113 s; clock read 23 s; slew check 57 s, nothing over
final             52 s, 51.0%
views             three sessions, one corner each, 46 to 50 s each
================  ==================================================

(slack as setup / hold.) The final database is the same file as that of
runs 20 and 21 (SHA-256 44af1238...), so every figure of the partition is
theirs.

``signoff run signoff/channel_group.toml --record -j 3`` (1.6d, 01:15 to
01:52 UTC, beside the top's build): SIGNOFF PASS, 28 checks passed, not
applicable: frozen, antenna, rebuilt, levels, faults, record. Setup +39.4 ps
at SS, hold +5.88 ps at FF, 43.0 mW, drop 0.29% (VDD) and 0.27% (VSS),
DRC and LVS pass, gatesim 14 of 14, coverage 99.1% of lines and 98.8% of
branches by the design's own bench, mutants 28 of 30 and 19 of 20 (one
more control mutant proved equivalent; the same figures by the design's own
bench alone). runs/signoff.csv's
partition rows came out unchanged.

The partition's own checks on its final layout (``tclsh scripts/ci.tcl
signoff check_floorplan_channel_group vt_mix_channel_group
scan_flush_channel_group``): 3 passed, 0 failed. SLVT 16.82% of cells,
every pin on its edge, 8 chains, each shifting through 964 or 965 flops.

Top layout
----------

``make final LEVEL=nabarlek_seq THREADS=12 PARTITION_UPDATE=0`` from
synthesis (synthesis from 23:45 beside the partition's build, the rest
01:15 to 04:20 UTC):

================  ==================================================
stage             run 23
================  ==================================================
synthesis         45 s, 50,434 cells
floorplan, PDN    25 s
placement         741 s, 4.6 GB
clock tree        392 s, 3.6 GB; +2.3 / +16.9, +107.9 / +9.5 ps
routing           2,975 s, 20.7 GB; -3.8 / +22.6, +112.2 / +7.3 ps
ECO               1,753 s, 21.6 GB; +23.3 / +22.2, +123.3 / +1.4 ps
mend              32 s clock read, 2,427 s shift read and mend, 24.7 GB
slew check        2,353 s round 1, 123 s round 2
final             209 s, 64,618 instances without fill, 75.7% of the core
================  ==================================================

(slack as setup / hold at SS, then at FF.) The clock tree's figures equal
run 21's, but global route read +10.5 / +14.3 and +114.7 / +10.1 ps
against run 21's +11.6 / +14.6 and +114.5 / +10.1, and the routed layout
differs from run 21's from there on, with the same committed files and the
same thread count. Why the global route differs was not traced. Detailed
routing ended with no violations. The routed read had one endpoint group
at -3.8 ps (TNS -4.9 ps) at SS, which the ECO repaired (53 slew, 9 setup
and 18 hold endpoints found by its resizer, 540 nets routed again); the ECO
took the forwarded clock from +29.2 / +33.8 ps of the main registers' mean
at SS / FF to +6.9 / +21.2 ps (one delay buffer out).

The mend stage:

* The clock read found two leaves over 57 ps at TT on the ECO's
  extraction, the same two as in run 21: ``clknet_4_12__leaf_clk_fabric``
  at 97.2 ps and ``clknet_1_1__leaf_clkbuf_late_2_net`` at 95.6 ps. The
  mend split them into 2 and 4 groups under BUFx4 buffers.
* The shift read found the hold endpoints that the mend then took; the
  worst was ``u_apply.again_reg/D`` at -105.4 ps in shift, which got
  HB4 + HB4 + HB3 (+8.3 ps on the stage's estimate).
* The mend stepped one shift path's hold cell down (``tx_data[251]_reg/D``,
  -29.5 to +31.0 ps of shift setup on its estimate), moved ``scan_tail_8``
  from +66.2 ps of the main registers' mean at SS to
  ``clknet_leaf_27_clkbuf_return_1_net`` (registers at 598.9 ps, 106.0 um
  away), gave 57 drivers the next drive strength, buffered the far loads
  of ``net12004`` in four groups (209.1 ps at SS after), and put delay
  cells at 71 hold endpoints (70 of them in shift), 11 ``ahb_hrdata``
  outputs among them. No resized or new cell moved more than 1.51 um in
  its legalization. 278 nets were routed again.
* The mend's own extraction read setup / hold +24.4 / +22.2 ps at SS and
  +114.2 / +6.9 ps at FF, hold with ``scan_en`` free the same.
* The slew check's first round found one pin over its limit at SS,
  ``_49370_/Y`` at 324.6 ps (one of the two ``part_data`` inverters that
  failed electrical on run 20's top), and one register clock pin over 60 ps
  at TT, ``scan_tail_8/CLK`` at 73.2 ps. It gave the inverter the next
  drive strength (247.5 ps on its estimate), stepped the tail latch's new
  leaf driver up from BUFx8 to BUFx24 (67.0 ps), gave the latch a buffer of
  its own and routed 16 nets again. Its second round found nothing over
  either limit.

.. image:: 23_nabarlek_seq_final.png
   :width: 500
   :alt: The routed top of run 23, with the spine along the middle, the PHY on the east edge and the four partitions as blank abstracts

Sign-off of the top
-------------------

``signoff run signoff/nabarlek_seq.toml --record -j 12`` (1.6d, 04:20 to
05:46 UTC, with the hand-off and the own checks beside it for its first
half hour): SIGNOFF PASS, 29 checks passed, not applicable: frozen,
antenna, rebuilt, faults, record. The routing check was the last to end
(5,133 s). Among them:

* equiv 6 of 6, rtl 7 of 7 and gatesim 24 of 24 (all twelve bench runs on
  the synthesised and the final netlist, the config run's grant-rotation
  check included), so the scan reorder fault of run 20 does not recur;
* bench 17 of 17, coverage 99.73% of lines and 99.66% of branches, mutants
  28 of 30 and 18 of 20 (the same four survivors as in run 20), goals 3 of 3
  (publish 200.001 Gb/s, hot-shard publish 200.001 Gb/s, release latency
  13 cycles);
* slack 39 of 39 (worst, ps):

  ======  =============================  =============================  =============================
  mode    SS                             TT                             FF
  ======  =============================  =============================  =============================
  func    setup +21.2, hold +22.4        setup +144.4, hold +14.4       setup +121.6, hold +7.1
  shift   setup +30.7, hold +22.4        setup +112.3, hold +14.4       setup +121.6, hold +4.2
  ======  =============================  =============================  =============================

  The functional setup at SS is a lane input (``eng_data[71]``), the shift
  setup at SS a ``tx_ready`` path under the 1.2 ns bound, and the shift hold
  at FF ``u_apply.again_reg/D`` behind the mend stage's three delay cells.
  Output hold in shift at FF is +4.3 ps (``ahb_hrdata[27]``). The worst
  setup at FF ends at ``scan_tail_8/D``, the tail latch that the mend moved,
  at +121.6 ps;
* clocks 13 of 13: port skew at SS 35.0 ps for ``clk_main`` (60.2 allowed),
  47.8 ps for ``clk_fabric`` (125) and 227.0 ps for ``scan_clk`` (500);
  clock pin slew at TT 55.6 ps on ``u_regs.error_second_reg/CLK``, none of
  16,533 pins over 60;
* electrical 13 of 13: worst slew at SS 306.7 ps (``_49421_/Y``), no pin
  over 320;
* power 253.3 mW at TT, 100% of 216,417 pins annotated; ir: VDD 1.24%,
  VSS 0.91%, AVDD 1.77% against 1.9%, on the 1,410, 1,401 and 33 source
  points of the bump map;
* DRC (258 rules on 371 of 1,855 windows, no judged marker), LVS 7 of 7,
  routing 6 of 6, grid 9 of 9, macros 15 of 15, levels (the partition's
  report says PASS).

runs/signoff.csv took the run's 17 figures for the top in place of release
1.1's (among them setup +0.021217 ns, hold +0.004185 ns, 253.309 mW,
50,434 cells at synthesis, and ``bench_hot_publish_gbps`` for the first
time).

With signoff 1.6d the signoff/pending row ``shift_gated_registers`` was
read again on this run: in timing/shift/SS, TT and FF the 640
``g_lane[*].u_lane.skid_word`` registers have no clock sink row and no
slack row, while timing/func/SS has 3,258 slack rows for them. The row
stays, and flat timing stands in.

Own checks, hand-off and flat timing
------------------------------------

``tclsh scripts/ci.tcl signoff check_floorplan_nabarlek_seq
vt_mix_nabarlek_seq scan_flush_nabarlek_seq shift_exceptions reset_sim
clock_balance_ss clock_balance_ff``: 7 passed, 0 failed.

* floorplan: widest gap between partitions 11.66 um, 9 chains, signals on
  M2 to M7, 6 macros as planned;
* Vt mix: SLVT 6.64% of 56,854 cells;
* scan flush: all nine chains shift, chains 0 to 7 through 5,725 to 5,730
  flops each (four partitions and the top), chain 8 through 1,550 top flops;
* shift exceptions: 431 endpoints, 430 bypassed while shifting;
* four-state reset run on the final netlists: control outputs known after
  reset and closed under ``test_mode``;
* clock balance: ``clk_main_out`` +8.4 ps from the main registers' mean at
  SS and +22.7 ps at FF (30 ps allowed); PHY arcs, one corner a session:
  data setup +40.1 / hold +204.7 ps at SS and +203.1 / +98.3 ps at FF, ready
  setup +204.7 / hold +26.3 ps at SS and +258.9 / +66.4 ps at FF.

``scripts/hold_cells_by_level.tcl`` on the final top, run by hand: 2,779
hold cells of 56,860 cells, fill and taps aside (4.89%, under 5%); 73 of
them are the mend stage's.

``make handoff HANDOFF_UPDATE=0 THREADS=12`` wrote every hand-off view of
both levels from these layouts (GDS, flat GDS, LEF, Liberty, netlists, SPEF
and the twelve SDC files of each level).

``tclsh scripts/ci.tcl signoff flat_timing`` (05:46 to 06:01 UTC, 892
s): PASS, all four runs meet zero slack. Worst figures over every endpoint
of both levels (build/signoff/flat_timing/summary.txt), in ps:

=====  ======  ===========  ==========  ================================
run    corner  setup        hold        partition endpoints, setup / hold
=====  ======  ===========  ==========  ================================
func   SS      +21.2        +22.4       +39.4 / +25.5
func   FF      +121.6       +5.9        +346.8 / +5.9
shift  SS      +30.7        +22.4       +5,438.4 / +25.5
shift  FF      +121.6       +4.2        +5,602.6 / +5.9
=====  ======  ===========  ==========  ================================

Every check on the top's endpoints reads the top's own sign-off figure to
within 0.1 ps in all four runs. The partition's endpoints read their hold
at FF as the partition's own sign-off does (+5.9 ps), so flat timing finds
no hold inside the partition worse than alone.

The 640 lane skid registers, which ``signoff`` leaves without a clock in
shift, are timed there through run-time library copies: their SI pins meet
setup and hold (hold +30.7 ps at SS, +10.0 ps at FF). Their D pins are
listed and not judged, since the kit states a scan flop's D checks only
while SE is 0; read without that condition, D hold at FF is -29.1 ps on
``g_lane[4].u_lane.skid_word[123]_reg/D`` from ``snap_data[123]``.

Open
----

* The routed layout differs from run 21's, with the same committed files,
  the same thread count and the same clock tree figures: global route read
  +10.5 ps of setup at SS against run 21's +11.6. Why was not traced, so a
  rebuild of the top is not known to repeat this layout exactly.
* The mend stage again moved ``scan_tail_8`` to a leaf over 100 um away
  (106.0 um), and the slew check again had to step up that leaf's driver
  and buffer the latch; neither change is timed inside the flow, and
  sign-off's clocks and slack read them and pass.
* The partition input pins' slew at the top (829 over 320 ps on run 20's
  top) was not measured on this layout.
