Run 20: the repaired partition on a 52% outline
===============================================

Run 19 laid out the three repairs but left two of the partition's figures
worse than at release 1.2. Its routed utilization was 60.69% against the
plan's 52%, because the eight-entry prefetches add 2,580 flops and their
selects on an outline sized for the smaller RTL, and its mutants caught 25
of 30 against the bar of 26. This run mends both and lays both levels out
once more, at 8 threads for each build, in /work/main beside the
specification's locked files. The lock now lets the partition's die area
run to 28,600 um2.

Queue terms that decided nothing
--------------------------------

Three of run 19's five survivors were in the new queue logic, and none of
the benches could make them decisive:

* The pause's condition on the words in the SRAM and write flop. While the
  output drains a spilled queue, the reads keep the prefetch and the read
  stage at seven words or more until the SRAM and write flop are empty, so
  the count falls to six only with the queue back in bypass. Only reads
  that discard words could leave more than two words behind a count of
  six. With ``PAUSE_HIGH`` one above ``PAUSE_LOW`` the hysteresis then held
  nothing else either, so the pause is now the count alone
  (``PAUSE_WORDS`` = 7, the same threshold).
* Two changes of the prefetch fill count, which no bench saw. One of them
  moved the count only at two words or fewer, where the read room is never
  in doubt. The read room
  now comes from the entry that the last word in the read stage would take,
  which is exact because the prefetch fills from entry 0. The fill count's
  adder is gone.

The pipeline model lost the SRAM term and its cover property, and both
models pass (``make model``: 2,492,432 and 10,112 states). Synthesis of the
partition gives 42,293 cells and 5,601 um2 (42,449 and 5,700 in run 19).

Function checks on this RTL (``signoff run --only design,bench,coverage,mutants``):

=====================  =====================  =====================
check                  run 19                 run 20
=====================  =====================  =====================
partition mutants      25 of 30, 18 of 20     28 of 30, 18 of 20
top mutants            28 of 30, 18 of 20     28 of 30, 18 of 20
partition coverage     99.1% / 98.7%          99.1% / 98.8%
top bench              17 of 17               17 of 17, hot 200 Gb/s
=====================  =====================  =====================

The partition's remaining survivors are the merge's unseen term for shard 1
(merge_unit.sv:95) and bit 46 of a channel's sequence number
(channel_stamp.sv:51). At 28 of 30 with the design's own bench alone the
bar holds at a release too.

Outline
-------

At 52%, run 19's 13,897 um2 of cells, taps and SRAMs need 26,725 um2 of
core, 133.6 um of core height at the same width. The width stays at
204.336 um, so that the pair gaps, the spine and the partitions' pin
columns do not move at the top, and the height became 139.86 um (518 rows,
28,578 um2), the most that the goal allows on whole rows. The top's die
grows to 530 x 344.52 um with the spine band unchanged. The bump map was
moved with it (design plan, Bump map), and the partition's views now
report the mean register clock arrival at each corner, which the top's tree
takes as the partition's latency (227.8 ps at SS, 222.2 ps before).

Partition layout
----------------

``make views LEVEL=channel_group THREADS=8`` from synthesis:

================  ====================================  =================
stage             run 20                                run 19
================  ====================================  =================
placement         620 s, 49.15% utilization             60.69% routed
clock tree        239 s, 51.04%, +95.6 ps SS            -
routing           2,762 s, 20.9 GB                      -
ECO and mend      1,721 s and 241 s, 3 new buffers      -
final             51.05%                                60.69%
================  ====================================  =================

Slack at SS and FF as the flow reads it (setup / hold, ps):

================  ===============================  ===============================
stage             run 20                           run 19
================  ===============================  ===============================
global route      +22.2 / +27.6, +508.5 / +10.0    +52.9 / +18.0, +491.9 / +10.0
routed            +40.6 / +3.9, +484.8 / +2.2      +27.3 / +10.5, +474.5 / -1.0
after the ECO     +39.4 / +10.5, +522.9 / +5.9     +27.0 / +11.5, +474.1 / +5.3
================  ===============================  ===============================

Global route had no overflow (M2 28.8%, M3 34.7%, against 37.1% and 39.8%
on the smaller outline), and detailed routing ended with no violations
after five passes (12,035, 1,266, 680, 10 and 0). The worst setup path
runs from the lane tap's watermark into queue 3's credit count (16
levels).

.. image:: 20_channel_group_final.png
   :width: 500
   :alt: The routed partition of run 20, with the five SRAMs along the bottom edge, the queue logic in the channels between them and a taller band under the pin edge

``signoff run signoff/channel_group.toml --record -j 7`` (1.6d, 12:22 UTC,
1,810 s beside the top's build): SIGNOFF PASS, 28 checks passed, not
applicable: frozen, antenna, rebuilt, levels, faults, record.

::

  setup/func/SS    0.039376 ns, u_lane_tap.watermark[36]_reg/QN to g_queue[3].u_queue.owed_q[0]_reg/D
  hold/func/FF     0.005879 ns, g_queue[2].u_queue.above_word[547]_reg/QN to g_queue[2].u_queue.read_word_q[61]_reg/SI
  hold/func/SS     0.011463 ns, scan_in[7] to g_queue[3].u_queue.above_word[808]_reg/SI
  drop/VDD         0.28643 % (at most 0.6)
  drop/VSS         0.27229 % (at most 0.6)
  total            43 mW on the run test=workload, mode func, corner TT
  mutants          all: 93.3% by the design's own bench alone

After the errors run gained its discard case (commit 3c38a5b), the
partition's bench, gatesim, coverage and mutants were run again on the same
layout (``--only``, 14:07 UTC): bench 10 of 10, gatesim 14 of 14, coverage
99.1% and 98.8%, mutants 28 of 30 and 18 of 20, all passing.

Own checks on the routed partition: floorplan 51.05% of 27,110 um2 (pass;
60.69% and a failure in run 19), keep-outs, pins, macro orientation, 8
chains and M2 to M6 pass; Vt mix 16.82% SLVT (pass); scan flush through all
eight chains of 964 and 965 flops (pass).

Top layout
----------

``scripts/ci.tcl signoff`` ran the top's build (``make final
LEVEL=nabarlek_seq THREADS=8``) from 11:52 UTC beside the partition's
sign-off, and later beside a CI run in a clean clone and two function
checks, so its stage times are not comparable with run 19's.

===================  ==========================  ==================
stage                run 20                      run 19
===================  ==========================  ==================
synthesis            96 s, 50,434 cells          80 s, 50,434 cells
floorplan and PDN    39 s                        35 s
placement            1,277 s, 4.6 GB             1,052 s, 4.3 GB
clock tree           661 s                       669 s
routing              7,336 s, 19.4 GB            6,735 s, 20.8 GB
===================  ==========================  ==================

Slack at SS and FF as the flow reads it (setup / hold, ps):

================  ===============================  ===============================
stage             run 20                           run 19
================  ===============================  ===============================
clock tree        +2.3 (SS setup)                  -0.2 (SS setup)
global route      +10.9 / +15.0, +114.7 / +10.1    -14.2 / +13.3, FF hold +10.0
routed            -10.4 / +20.1, +116.2 / +6.4     +23.0 / +25.2, +66.4 / +1.1
================  ===============================  ===============================

The clock tree step's worst paths are lane inputs into ``g_lane[0]``'s port
register (+2.3 ps) and the PHY branch's ``tx_data`` flops into the PHY's
pins. Global route had no overflow (M2 20.4%, M4 21.8%). Detailed routing
ended with no violations after seven passes (24,102, 2,412, 1,408, 53, 8,
8 and 0). The routed read misses setup by 10.4 ps on one endpoint, which
was not traced here; the ECO stage's own first read, on the route stage's
extraction, gives -0.39 ps.

ECO, mend and final
~~~~~~~~~~~~~~~~~~~

The ECO stage's first attempt (14:31 UTC) stopped with the session at
15:40. It ran again from the routed database at 16:03 (4,085 s, 20.3 GB),
the mend stage and final after it, all at 8 threads:

================  ===================================  ===============
stage             setup / hold at SS, then at FF (ps)  time
================  ===================================  ===============
before the ECO    -0.4 / +20.1, +116.2 / +6.4          -
after the ECO     +22.9 / +20.1, +122.8 / -0.0         4,085 s
after the mend    +22.3 / +19.0, +98.3 / +5.4          3,749 s
final             75.7% of the core in cells           203 s
================  ===================================  ===============

The ECO's resizer resized 118 cells and added 47 buffers on slew, and the
stage itself gave 149 weak drivers the next drive strength, put four
buffers at the centres of far loads, five clock drivers a stronger cell and
three groups of far clock sinks a leaf buffer, and took two delay buffers out of the forwarded clock's feed:
``clk_main_out`` went from +30.6 to -17.8 ps of the registers' mean at SS
and from +34.9 to +6.7 ps at FF. 524 nets were routed again, with no
violations left after the router's passes.

The mend stage's first run on that database showed two faults that the
stage could not mend as it stood:

* The shift path from the fabric's ``u_config_cdc.shadow_apply`` register
  into ``u_apply.again_reg/D`` read -111.0 ps of hold at FF and -63.7 ps at
  SS under the shift SDC. While shifting, ``scan_clk`` reaches the fabric
  registers about 240 ps before the main ones (a 16-buffer delay line and
  the fabric clock mux against the main trunk), and the shift SDC lifts
  hold only on the crossings' endpoints that it lists.
  ``u_apply.again_reg``, which the apply repair added, is not among them,
  although it is a scan flop (SDFHx1) whose D pin ``scan_en`` bypasses as
  it does theirs. The stage gave each endpoint one delay cell, and an HB4
  left -69.7 ps.
* The ECO's resizer, which read no wire estimate there (EST-0027, wire
  load models), had hung the SE pins of 68 clock gates (66 in
  ``config_cdc``, one each in the error counters and the apply control) on
  one BUFx16f, spread over 52.5 x 29.4 um and up to 57 um from it. With ``scan_en`` held by the SDC's case analysis, as sign-off
  holds it, the timer read up to 521.7 ps of slew at SS against the
  libraries' 320 ps; the stage's next drive strength (BUFx24) gave 519.7.

The stage now puts up to four delay cells in a row in front of a pin that
the largest one leaves under its margin, and buffers, in groups of up to
12, the far loads of a net that its strongest driver leaves over the slew
limit (commit 8cf9c30). On the same ECO database it gave
``u_apply.again_reg/D`` three HB4 cells (+11.1 ps of hold on the stage's
estimate, 223.4 ps of setup at SS), moved 42 SE loads to four BUFx4
(200.6 ps at SS on the old net, 28.1 ps or less on the new ones), mended
46 endpoints in all (44 lane input D pins and a scan step with one cell
each), took a shift path into the PHY branch's ``tx_data[104]`` flop from
-31.7 to +27.6 ps of setup by making its hold cell smaller (HB4 to HB2),
and moved chain 8's tail latch, clocked 75.2 ps after the main registers'
mean at SS, to a leaf whose registers sit 16.7 ps before it. 230 nets were
routed again with no violations.

That first run ended with a Tcl error after it had written its database,
because the stage's script was edited while the session still read it
from the file; make removed the database, and the stage ran again from the
same ECO database with the committed script (18:51 to 20:05 UTC), with the
same figures. The partition's mend and final ran again with it, since the
script is one of their inputs, and wrote a database equal to the signed-off
one (the same SHA-256); its sign-off was repeated on it (below).

The final layout holds 56,828 cells without fill and taps, 2,750 of them
hold cells (4.84%; ``scripts/hold_cells_by_level.tcl``).

.. image:: 20_nabarlek_seq_final.png
   :width: 600
   :alt: The routed top of run 20, with the spine along the middle, the PHY on the east edge and the four partitions as abstracts above and below it

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/nabarlek_seq.toml --record -j 8`` (1.6d) started at
20:10 UTC on this final layout, beside the hand-off (``make handoff
HANDOFF_UPDATE=0 THREADS=4``, which passed) and the top's own checks.
Its checks:

* lock, size, design, structure, crossings, placement, bench (17 of 17),
  coverage, mutants, LVS, grid, parasitics and corners pass.
* equiv and rtl fail on the same four points: the next states of
  ``egress_data[211]_reg``, ``u_egress.prefetch[467]_reg`` and
  ``u_egress.prefetch[723]_reg`` and the egress SRAM's ``wd_in[211]``
  differ from the synthesised netlist and from the RTL. gatesim fails all
  twelve runs on the final netlist, each on a message whose timestamp has
  bit 3 wrong; 12 of its 24 items pass. Power and IR stop with an error, since
  their workload fails on the final netlist.
* electrical fails on two ``part_data`` inverters at SS, ``_49370_`` at
  361.6 ps and ``_49369_`` at 356.2 ps against 320, in both modes.
* slack fails on shift output hold at FF only: ``ahb_hrdata[28]`` at
  -10.5 ps, five of 43 output endpoints missing by 22.7 ps in all.
* clocks fails on clock pin slew at TT in both modes: 93.47 ps on
  ``part_hit[17]_reg/CLK`` against 60, 17 pins over. That register hangs
  on ``clknet_1_1__leaf_clkbuf_late_2_net``, whose driver and two far sinks
  the ECO changed (a stronger driver, and the sinks moved to a leaf buffer
  of their own). Why the leaf is still that slow was not traced.
* exceptions, constrained, sdc, macros, DRC, routing, levels and goals (3
  of 3, the hot-shard publish goal among them) pass.

The verdict (5,817 s for the routing check, the last) is SIGNOFF FAIL, 21
checks passed; failed: gatesim, equiv, rtl, power, ir, slack, clocks,
electrical. runs/signoff.csv keeps the top's rows of the last signed-off
top, since this run's figures stand for a netlist that fails equiv.

The netlist fault is the flow's. Tracing the SRAM pin back in the
databases of every stage from 3_pdn to 6_final, ``u_egress.u_ram.wdata[211]`` is driven through
the buffer ``wire8722`` from ``wdata[211]_reg`` after placement and from
``wdata[230]_reg`` after the clock tree. The placement's repair had put
that buffer on both the scan step out of ``wdata[211]_reg`` and the
register's functional fan-out. The scan reorder after the tree traces
back from the next flop's SI through buffers to the launching flop's QN
net and moves the pin that it finds there to the run's new last flop; here
that pin was the shared buffer's input, and the functional loads moved
with it. The trace now stops at the first net that also feeds other logic
(commit e2723f9). Replayed on run 20's placement, the new trace picks
another pin at that one step of 16,498 and the same pin at every other.

The two inverters drive ``part_data[1900]`` and ``[1901]`` to
``lane_data[620]`` and ``[621]`` of both eastern partitions. They read
under the mend stage's 305 ps target on the ECO's extraction, which the
mend reads, and 361.6 and 356.2 ps on the mend's own extraction of the
final layout (an OpenROAD session on 6_final.odb and 6_final.spef gives
signoff's figures exactly), so the change came with the mend's routing;
why was not traced. The mend stage checks no slew after its own routing.
The five output pins were read by the mend stage's shift session and left
to the report, since the stage mended register pins only.

Figures of this run's sign-off timing, which stand for a layout that fails
equiv (worst slack, ps):

======  ======================  ======================  =====================
mode    SS                      TT                      FF
======  ======================  ======================  =====================
func    setup +17.1, hold       setup +145.1, hold      setup +98.3, hold
        +19.0                   +11.6                   +5.4
shift   setup +27.3, hold       setup +108.5, hold      setup +98.3, hold
        +19.0                   +11.6                   +4.9, output hold
                                                        -10.5
======  ======================  ======================  =====================

The shift hold into ``u_apply.again_reg/D`` reads +7.7 ps at FF in
signoff with the mend's three HB4 cells. ``ahb_hreadyout`` meets output
setup at SS by 766.5 ps, so it is valid 733.5 ps after the fabric
registers' mean clock arrival (858 in release 1.2). signoff still leaves
the 640 lane skid registers without a clock in shift (no slack row for any
of them at SS, 3,258 in func), so the pending row ``shift_gated_registers``
stays.

Own checks on this layout (``tclsh scripts/ci.tcl signoff`` with the
top's steps, 20:10 to 20:45 UTC): floorplan (six macros, widest channel
11.66 um, 9 chains, M2 to M7), Vt mix (6.66% SLVT), shift exceptions (431
endpoints, 430 bypassed), reset simulation, the scan flush through all
nine chains, and the forwarded clock and PHY arcs at SS and FF
(``clk_main_out`` -16.4 ps from the registers' mean at SS, +8.1 ps at FF;
PHY data setup +41.0 ps at SS, ready hold +25.4 ps at SS) pass. They do
not see the netlist fault. Flat timing did not run on it.

Mend stage changes for the next layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mend stage now mends output ports as well: a port whose hold is under
the margin in the functional read or in the shift session gets its delay
cells in front of the buffer that drives it, and its slack is read at the
port (``flow/mend.tcl``, ``flow/mend_shift.tcl``). Run up to its edits on
this run's ECO database in a scratch folder, it put one HB1 to HB3 cell in
front of each of eight ``ahb_hrdata`` buffers (bit 28 from -10.2 to +7.2 ps
on its estimate, over 1,100 ps of setup at SS); the placement and routing
of those cells have not run. The slew of nets that the mend routes again is not yet read
after its routing.

Top layout again
~~~~~~~~~~~~~~~~

With the reorder mended, ``make final LEVEL=nabarlek_seq THREADS=8``
started the top again at its clock tree at 20:28 UTC (523 s; +2.3 ps of
setup and +16.9 ps of hold at SS, +9.5 ps of hold at FF, as before).
Global route had no overflow, and detailed routing was running when this
record was written. The ECO, the mend with the change above, final, the
sign-off, the hand-off, flat timing and the top's own checks remain.

What failed or went unchecked
-----------------------------

* The top is not signed off on the new outline. Run 20's top failed
  equiv, rtl and gatesim through the scan reorder's fault, electrical on
  two inverters, clocks on 17 clock pins slower than 60 ps at TT and shift
  output hold at FF on five ``ahb_hrdata`` pins;
  power and IR could not run, and flat timing did not run on it (Top
  sign-off, above). The rebuilt top had reached detailed routing when this
  record was written.
* The mend stage's output-port mend has not run on a whole layout, and the
  stage reads no slew after its own routing.
* The slow clock leaf at TT on run 20's top was not traced, and nothing in
  the flow was changed for it.
* The ECO's resizer reads no wire estimate on the routed database
  (EST-0027), so its slew repair works on wire load models; the mend's far
  load buffers caught the one net that it left far over the limit.
* The mend stage's read of run 20's ECO database, with the slew limit set
  to 305 ps, lists 829 partition pins over 320 ps, 745 of them
  ``lane_data`` pins of the eastern pair (up to 825.3 ps on
  ``u_group2/lane_data[524]``). The partitions' views give their pins no
  slew limit, so neither signoff nor the flow repairs them; flat timing
  times the paths behind them with the partition's netlist, and did not
  run on this layout. Whether release 1.2's top had such slews was not
  looked at.
* The claim that only discarded reads can make the removed SRAM term
  decisive rests on the reasoning above. A case added to the bench's errors
  run afterwards (commit 3c38a5b, not in the partition's --record run)
  plants double errors in the first four words that a stalled queue spills
  while its shard keeps offering, in partitions 1 and 2, and passes: no
  loss, 4 discards counted, and 192 transfers in 192 ready cycles after the
  release. The bench cannot see the SRAM's fill, so it does not show that a
  word arrived while words still waited there.
* The partition's worst setup path moved from the prefetch selects (run
  19) to the lane tap's watermark, on longer wires in the taller outline.
  Its slack grew, and the path was not examined further.
