Run 17: ECO 1, the AHB-Lite ERROR response, on release 1.1's routed top
=======================================================================

ECO 1 gives the register block the two-cycle AHB-Lite ERROR response for a
transfer to an undefined word and for a write to a read-only register
(interface specification, Registers). Release 1.1 answered every transfer
with OKAY. The frozen design's RTL, bench, constraints and flow are as
release 1.1 left them, so ``make final LEVEL=nabarlek_seq`` still builds
release 1.1's top, and the ECO is a script on that routed database.

This run was made on a development build: the release 1.1 build of run 16
(commit 99aee7e), copied, on which ``make final LEVEL=nabarlek_seq`` found
every stage current by its input hashes. It is not the release run of
release 1.2.

The change
----------

* eco/rtl.patch changes ``ahb_regs`` only. A transfer whose address phase
  names a word outside the map, or writes an RO register, is refused: it
  sets ``error_first``, which holds ``ahb_hreadyout`` low for one cycle,
  then ``error_second``, and ``ahb_hresp`` is high in both. ``data_valid``
  is not set for it, so a refused write changes nothing, and a refused read
  returns the 0 that the read mux gives every undefined word.
* After the change's design review (rows E1 to E7 of the design review),
  ``ahb_hresp`` is also gated by the fabric reset (E3).
* eco/bench.patch adds the ERROR response to the bench's AHB driver and
  reference model, with the cases listed below.
* ``make eco-src`` copies rtl/ and tb/ to build/nabarlek_seq_eco1/src and
  applies both patches there with ``patch -F0``; eco/nabarlek_seq_eco1.json
  names that copy.

How the ECO is made
-------------------

eco/cone.py reads the patched copy's synthesis (the top's own
flow/synth.tcl) and lists the fan-in cones of the two new registers, of
``u_regs.data_valid_reg`` and of the two changed outputs, back to register
outputs and input ports. eco/eco1.tcl then edits release 1.1's
build/nabarlek_seq/6_final.odb:

* The cone's 91 gates (its 13 buffers left out) are added beside
  ``u_regs.data_valid_reg`` at (167.9, 141.5) um. Each leaf is taken from the
  net of its existing buffer tree nearest that register, through one new
  buffer, so that every existing net gains one load at most.
* The two new registers are SDFHx1 scan flops on the free-running leaf of
  ``u_regs.data_valid_reg`` (the script traces it to the fabric clock mux
  and stops on a clock gate), and follow that register in chain 8, before
  ``ahb_hrdata[8]_reg``. build/nabarlek_seq_eco1/reports/eco1_scan_chains.txt
  is the chain list with them (chain 8: 1,550 flops).
* Four start cells that drive nothing afterwards are removed: the tie cell
  on ``ahb_hresp``, two gates of the old ``data_valid`` next state and the
  repeater that carried the fabric reset to the ``ahb_hreadyout`` buffer.
* Six new nets run between the register block and the west column (the two
  output buffers, and the taps of ``ahb_hsel``, ``ahb_htrans[1]``,
  ``fabric_rst_n`` and the fabric reset synchroniser). They take a BUFx4
  every 60 um along the spine and the column. An earlier attempt left them
  to repair_design, which put repeaters over a partition, and the
  legaliser could not place three of them (DPL-0036).
* Every start cell is locked while the new cells are legalised. Fill near
  each new cell is taken for its room and put back, under its own name and
  in its own place, wherever no new cell covers it.
* Every start cell and net is held (dont_touch) during repair, except the
  cells that new nets load.
* The wires of every net whose pins changed are destroyed, and the router
  routes them with ``global_route -end_incremental`` and ``detailed_route``.

What the ECO did
----------------

From build/nabarlek_seq_eco1/reports/eco1_edits.txt::

    cells from the cone: 91, leaf buffers: 18, registers: 2
    removed _75837_ OA21x2_ASAP7_75t_R
    removed _77598__1 TIELOx1_ASAP7_75t_L
    removed wire110 BUFx16f_ASAP7_75t_R
    removed _75836_ NOR2x1_ASAP7_75t_R
    long net eco1_netahb_hreadyout: 235 um, 3 repeaters
    fill taken for room: 1728, put back: 1293
    cells added: 128
    nets to route: 150

Repair found nothing to do on the new nets once the long nets had their
repeaters (repair_design: 0 nets repaired; hold and setup repair changed no
new cell). The router took four passes over the whole die
(990, 182, 146 and 0 violations).

=======================  ===============  ============  =================================
stage                    wall time        peak memory   note
=======================  ===============  ============  =================================
synthesis of the copy    83 s             0.3 GB        50,609 cells (release 1.1: 50,683)
edit (eco/eco1.tcl)      531 s            7.3 GB        placement, repair, incremental global route
route (eco1_route.tcl)   4,552 s          19.7 GB       detailed route of the whole die, 8 threads
final (flow/finish.tcl)  196 s            3.4 GB        extraction, GDS, picture
=======================  ===============  ============  =================================

The detailed route took 4,552 s and 19.7 GB for 150 nets, against the hold
mend's 4,604 s and 26.0 GB for 232 nets on the same machine in run 16. The
router has no way to route a list of nets alone: it starts from the routed
die and works over all of it, so its time follows the die rather than the
change.

ECO figures
-----------

``signoff``'s frozen check (keep ports, pins, pin_order, outline and
placement) passed, and so did every goal:

=================  =======  ===========  ==========================================
figure             run 17   bound        note
=================  =======  ===========  ==========================================
cells_added        128      at most 200  no fill among them
cells_removed      4        at most 4    the four cells under [frozen] except
cells_resized      0        at most 50
cells_moved        0        0
nets_rerouted      222      at most 600  the new nets and about 90 existing ones
=================  =======  ===========  ==========================================

``signoff`` counts no fill cell in these figures. The ECO took 1,728 fill
cells for room, put 1,293 of them back under their own names, and
``filler_placement`` added 55 new ones (ECO1_FILL_*) in the gaps left beside
the new cells.

A comparison of the start and final DEF of the frozen check lists 90
existing nets with new wires. 34 of them are clock nets, among them the
trunks ``clkbuf_main_3_net`` to ``clkbuf_main_5_net``, ``clkbuf_late_*``,
``clkbuf_egress_*`` and ``clkbuf_return_*``, which the router moved while
it cleared the violations that the long new nets made where they cross the
spine's trunks, and the free fabric leaf that the new registers joined.

Timing before and after
-----------------------

``python3 scripts/compare_eco_timing.py`` on release 1.1's top report (run
16) and this run's, worst slack in ps:

=====================  ===========  ======  ======  ================================================
check                  release 1.1  ECO 1   change  worst path after the ECO
=====================  ===========  ======  ======  ================================================
setup func SS          17.6         17.4    -0.2    ``eng_data[36]`` to a lane port register
setup shift SS         14.8         14.8    0.0     ``u_phy/tx_ready`` to ``tx_data[14]_reg``
hold func FF           4.7          4.7     0.0     ``count[872]_reg`` to its snapshot
hold shift FF          3.9          4.2     +0.3    ``eng_data[5]`` to a lane port register
output hold func FF    70.0         68.7    -1.4    ``g_lane[3].u_lane.ready_q_reg`` to ``eng_ready[3]``
output setup func FF   261.9        260.5   -1.4    ``scan_tail_7`` to ``scan_out[6]``
output hold shift FF   1.4          1.8     +0.5    ``ahb_hrdata[3]_reg`` to ``ahb_hrdata[3]``
=====================  ===========  ======  ======  ================================================

Every other worst figure (setup, hold, recovery and output checks in both
modes at SS, TT and FF) is within 1.0 ps of release 1.1's. The two over
1 ps are clk_main port paths at FF that run through no ECO cell. Both
launch from registers on the clk_main trunks that the router moved
(``g_lane[3].u_lane.ready_q_reg`` hangs on the ``clkbuf_late_6_net`` tree),
so their clock arrival moved with those wires. The script lists them and
exits with FAIL, as written. It was seen to fail once on a bad input before
(a copy of release 1.1's report with ``hold/func/FF`` moved by 6 ps).

The ECO's own endpoints, worst slack in ps from ``signoff``'s endpoint
tables:

==========================================  ========  ========  ========  ==========
endpoint                                    setup SS  hold SS   hold FF   note
==========================================  ========  ========  ========  ==========
ERROR flops and ``data_valid`` D            +569.8    above 58  above 24
SI of the splice (``ahb_hrdata[8]``)        above     +58.2     +24.1     shift step
``ahb_hreadyout``                           +641.9    +366.8    +177.0    func
``ahb_hresp``                               +612.5    +404.5    +201.8    func
``ahb_hreadyout`` in shift                  +5,707    +222.6    +59.3
==========================================  ========  ========  ========  ==========

``ahb_hreadyout``'s worst setup path starts at the fabric reset
synchroniser (``u_fabric_reset.u_second``) on the west edge. Its copy of the
reset mux stands with the rest of the new logic in the register block, so
the path runs to the register block and back, and the pin is valid 858 ps
after the fabric registers' mean clock arrival at SS (2,500 - 1,000 - 641.9).
The fabric interconnect then has 142 ps to return it as ``ahb_hready``
within its 1,000 ps input budget. Placing that mux by the synchroniser
would shorten the path; this run does not.

Sign-off
--------

``signoff run signoff/nabarlek_seq_eco1.toml --record`` (started 06:40 UTC,
4,287 s to the last check) gave SIGNOFF FAIL with 25 checks passed, among
them lock, frozen, goals, rtl, structure, crossings, placement, routing,
DRC, LVS, IR, slack, clocks, electrical, sdc and exceptions.

* bench, coverage, mutants and gatesim failed on ``+test=errors``: the
  bench patch of that moment had changed the AHB driver's cycle timing, so
  the errors run's planted SRAM faults no longer all reached an SRAM (123 of
  128 left). Release 1.1's bench on the patched RTL passes that run. The
  bench patch was then corrected (eco/bench.patch as committed) and the
  four checks were run again; see Function below.
* equiv failed with 32 registers undecided (the corrected flag and syndrome
  bits of the lane SEC-DED checkers). With ``patience = 10`` the command
  ran the same ABC proof at the same conflict limit and the same 32 stayed
  undecided. The item stands in signoff/pending as a ``tool:`` row, with
  eco/check_cones.py as its stand-in, which passes: all 32 cones (5,134
  gates) are release 1.1's, cell for cell. It fails on
  tests/cases/cones_and_to_or.sed (one gate in a syndrome cone made an OR).

Own checks on the ECO layout
----------------------------

Run with scripts/ci.tcl's commands and pass patterns:

* floorplan: pass. Vt mix: pass.
* scan flush through all nine chains on the ECO layout, chain 8 with 1,550
  flops from build/nabarlek_seq_eco1/reports/eco1_scan_chains.txt: pass
  (1,217 s).
* shift exceptions: pass. Four-state reset run on the ECO netlist
  (``ahb_hresp`` and ``ahb_hreadyout`` among the control outputs known after
  each reset): pass.
* forwarded clock and PHY arcs at SS and FF: pass.
* ``make handoff HANDOFF_UPDATE=0`` wrote the top's views from the ECO's
  database (855 s), and flat timing across both levels read them with the
  ECO's top report: pass in all four runs, every check on the top's
  endpoints equal to the ECO top's own figure (difference 0.0 ps).

======================  ===================  ===================
flat timing, worst      setup (ps)           hold (ps)
======================  ===================  ===================
func SS                 +17.4                +17.2
func FF                 +104.3               +4.7
shift SS                +14.8                +17.2
shift FF                +104.3               +1.8
======================  ===================  ===================

The 640 lane skid registers that ``signoff`` leaves unclocked in shift
(signoff/pending, ``shift_gated_registers``) are timed by flat timing as
before: SI hold +9.0 ps at FF, and D hold -22.9 ps at FF read without the
kit's ``when "!SE"`` condition, listed and not judged.

Function
--------

After the bench patch was corrected, ``signoff run
signoff/nabarlek_seq_eco1.toml --record --only bench,coverage,mutants,gatesim``
passed all four checks on the same layout:

* bench: 14 of 14 runs, among them ``+test=refusals`` and
  ``+test=bus_resets``, which hold the new cases (every gap of the map, RO
  writes with a read at once after, back-to-back refusals, refusal then
  OKAY and OKAY then refusal, the next transfer cancelled to IDLE in the
  first ERROR cycle, a fabric reset in the first ERROR cycle and in
  mid-traffic, the first cycle after a fabric reset, a main reset alone
  during AHB traffic, and another slave's wait states around refusals).
* coverage: 99.7% of lines and 99.65% of branches of the patched copy.
* mutants on the patched RTL: 28 of 30 caught, 18 of 20 control. The four
  survivors lie in units that the ECO does not touch:
  ``u_arbiter.global_plus[51]`` stuck at 0 (the 64-bit global sequence
  number never reaches bit 51 in a bench run), the main reset synchroniser's
  test-mode bypass inverted, ``event_queue.sv:114`` ``!forward`` stuck at 1,
  and a constant bit of the arbiter's slice increment. No test was added for
  them in this run. The two global sequence survivors need 2^48 or more
  messages, and no register preloads the count. The ``write_forced`` one is
  thought equivalent (with ``forward`` high the SRAM is empty), which the
  prover did not finish. The test-mode bypass shows only through state that
  the specification does not define after test mode. Two survivors of an
  earlier draw were killed by cases added for them: the every-bit-position
  case of the errors run, and counter reads right after short fabric
  resets.
* gatesim: 18 of 18 on the patched synthesis and on the ECO netlist.

CI (.ci/run in a clean clone of 4f121c6 with an empty HOME) ran the ECO
configuration's lock, design, bench, coverage and mutants on the patched
copy and release 1.1's lock and design: "13 passed, 0 failed", exit 0, in
1,396 s, and again at 9ce99ea in 1,530 s with the same result.

What failed or went unchecked
-----------------------------

* No single ``signoff`` run of nabarlek_seq_eco1 covers every check. The
  full run failed the four function checks on the bench patch of that
  moment, and they passed when run again alone. With equiv undecided on 32
  registers, the best verdict this configuration can give is SIGNOFF OPEN.
* The ECO was made on a copy of release 1.1's build, not in a release run.
  channel_group and nabarlek_seq were not signed off again in this run;
  their layouts are release 1.1's, unchanged.
* The new logic takes the cone of the patched synthesis whole, so it
  carries its own copy of the fabric reset mux and of address decode that
  the read mux already has. A smaller ECO would tap those nets.
* After this run, the ECO's synthesis hash was changed to follow the RTL
  and its patch only (a bench change would have rerun synthesis and the ECO), so
  in this build ``make eco-final`` would redo the ECO once.
