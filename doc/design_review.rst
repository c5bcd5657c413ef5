Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second reading of the plan raised six
more cases (S1 to S6), and the revision of the top's clock structure, scan
order, power split and partition outline after the first full pass was read
the same way (V1 to V5). The revised top clock tree was then read once more
against the requirements and the plan alone (W1 to W8), after it had been
built once. ECO 1, the AHB-Lite ERROR response, was read against the
requirements, the plan and the change alone (its draft RTL patch and the way
the ECO is made on release 1.1's routed top) before the patch was settled
(E1 to E7). The partition's taller outline for the repaired event queues was
read against the plan's clock tree and power sections before the top was
laid out with it (O1 and O2). The table keeps each failing case, its severity, the
fix and the test or run that covers it. The status column says whether that test
has run and passed on the current design. Every status quotes run 16, the
release 1.1 run from a clean checkout at commit 99aee7e, unless it names
another run. Run 23 is the first layout of the present RTL that both levels
sign off on. A measurement made
once on an earlier run's database is quoted from that run and marked as not
repeated. The two ordering models are checked apart from the runs (Ordering
models, Results).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - A spilled queue read first gives its write buffer no SRAM cycles while its lane still holds credits, so words are lost and the lane stops for good
     - serious
     - Writes take the port when the buffer would overflow, and credits count the whole capacity less the worst case
     - pipeline model; bench run skew (hot shard, snapshot burst at share 4)
     - passed in the pipeline model and in the bench run skew (run 16, bench)
   * - R2
     - The egress queue drops a message that already holds a global sequence number after a throttle burst
     - serious
     - An occupied write flop counts as full, and the arbiter grants only while the egress can take a message
     - bench runs workload and skew with throttle bursts
     - passed in the bench runs workload and skew (run 16, bench)
   * - R3
     - Four-entry return buffers are shorter than the 6-cycle credit loop, so one hot partition publishes well under 200 Gb/s
     - serious
     - 8 entries, with the loop stated in cycles in the design plan
     - bench run hot (each shard in turn offering an event in every cycle to one partition, in both pairs, a message in every ready cycle over 180 frames once settled)
     - passed in the bench run hot at 200.001 Gb/s (run 20, bench)
   * - R4
     - Equal timestamps in one shard were dropped, and a release at or past T could send (T, 2) ahead of a later (T, 0)
     - serious
     - Only backward words are dropped, and (T, s) is released when every empty shard r is past T, or at T with r > s
     - message model; bench run errors (equal timestamps of one shard over two partitions)
     - passed in the message model and in the bench run errors (run 16, bench)
   * - R5
     - A fixed reference timestamp after reset drops half of all timestamps as backward
     - serious
     - A seen bit per shard. The first word loads the reference, and an unseen shard holds every release
     - bench run resets (timestamps far from zero)
     - passed in the bench run resets (run 16, bench)
   * - R6
     - A toggle-based apply breaks when one domain resets alone
     - serious
     - A four-phase handshake from a held shadow copy. Each side takes its reference from the other during either reset, and main reloads after its own reset
     - bench run resets (apply cut off by each reset); sign-off crossings
     - passed in the bench run resets (run 16, bench), and the sign-off crossings check on the top passes with 1,547 crossings, none of them unlisted (run 16)
   * - R7
     - Bases changed under traffic misorder an instrument that moves partitions
     - serious
     - Bases switch only with the datapath empty, and lanes hold and send watermarks meanwhile
     - message model; bench run config (apply under traffic)
     - passed in the message model and in the bench run config (run 16, bench)
   * - R8
     - The top needs about 28,000 cells against the requirements' estimate of 15,000
     - serious
     - The planned size is corrected at the first synthesis and no function is cut
     - first synthesis cell counts in the run records
     - passed (run 16): 50,683 cells synthesized and 48,012 in the final layout, buffers and ties aside, against 51,000 planned and 76,500 allowed (signoff size)
   * - R9
     - A 60 um spine breaks a literal reading of the 12 um channel limit, but 12 um holds only 770 tracks for about 1,400 wires
     - serious
     - The limit applies to the gaps within a pair, and the spine is a top-level region
     - floorplan check at the top; top congestion map
     - passed (run 16): the floorplan check on the top's final layout gives a widest pair gap of 11.66 um. The top global route had no overflow in run 08 (not re-read at run 16)
   * - R10
     - PHY ready hold binds at SS, where a 130 ps FF branch is 235 ps
     - minor
     - Ready capture latency at most about 125 ps at SS, or delay on the input
     - sign-off hold slack at SS and FF on the ready path
     - passed (run 16): every setup and hold check on the ready path passes in signoff at SS, TT and FF in both modes, and the one-corner PHY check gives ready hold +40.8 ps at SS and +75.7 ps at FF
   * - R11
     - The local channel index alone cannot tell channel 1 of two partitions apart
     - minor
     - A 10-bit header with a partition index filled in at grant, and a 62-bit channel sequence
     - bench scoreboard (gap check on every channel)
     - passed in the bench scoreboard (run 16, bench)
   * - R12
     - Scan flops behind tx_valid and the ready outputs toggle in shift mode and keep shifted values after it
     - minor
     - Forced low under test_mode and until the next main reset
     - scan flush simulation; four-state reset simulation; bench run resets (test mode excursion)
     - passed (run 16): the four-state reset run passes on both final netlists, the scan flush shifts through all nine chains of the top and the partition's eight, and the bench run resets passes (run 16, bench)
   * - R13
     - A failed shard that sends nothing holds every partition
     - minor
     - A shard mask register
     - bench run config (masked shard)
     - passed in the bench run config (run 16, bench)
   * - R14
     - The PHY draws 6.7 W/mm2 and shares its footprint with the AVDD bumps
     - minor
     - VDD bumps over and beside the PHY get their own pitch
     - sign-off ir at the top
     - passed (run 16): signoff ir at the top gives VDD 1.25%, VSS 0.89% and AVDD 1.73% with the M8 and M9 grid and bump map redesigned in run 10
   * - S1
     - An apply hangs when one shard is ahead of another, because the held shard's watermark never passes the other's queued event
     - serious
     - The latest accepted timestamp is latched at the apply. Lanes send words up to it and hold only later ones
     - message model; bench run config (shard ahead)
     - passed in the message model and in the bench run config (run 16, bench)
   * - S2
     - The lane ports have no clock of known phase to clk_main, which the PHY divides internally
     - serious
     - clk_main_out forwards the main clock from the trunk's west end, and the lanes are timed against it
     - sign-off timing on the lane ports; own check of clk_main_out against the mean arrival
     - passed (run 16): clk_main_out stands -4.4 ps from the registers' mean arrival at SS and +11.5 ps at FF against 30 ps, and the lane ports meet their budgets in signoff. The tree settles it to the mean on placement parasitics and routing moves the mean, so the ECO settles it again on the routed wires (+39.0 ps at SS and +41.0 ps at FF in run 11)
   * - S3
     - A captured tx_ready loses one message and repeats another at every PHY stall
     - serious
     - A transfer is valid and ready at the same edge. The raw ready drives the output register and the captured copy only the stages upstream
     - bench runs workload and skew against a same-edge PHY model
     - passed in the bench runs workload and skew (run 16, bench)
   * - S4
     - A spilled event queue settles at half rate and never recovers
     - serious
     - Each queue pauses its lane by its occupancy (high while it holds seven words or more), so a saturated lane stops before its queue spills
     - pipeline model; bench runs hot (sustained, 200.001 Gb/s) and shares (both kinds saturated at every share), and the skew run's spill cases
     - passed in the pipeline model and in the bench runs hot, shares and skew (run 20, bench)
   * - S5
     - Events accepted right after a main reset use the reset bases
     - serious
     - Ready stays low until the main domain has loaded the registers
     - bench run resets (programmed bases, access in the first ready cycle)
     - passed in the bench run resets (run 16, bench)
   * - S6
     - A shard unmasked after more than 2^47 ticks has its events dropped and its stale watermark releases others early
     - minor
     - Seen bits are held clear while a shard is masked, at ingress and in every partition
     - bench run config (unmask after a long gap)
     - passed in the bench run config (run 16, bench)
   * - V1
     - With the skew step starting at the partitions, the broadcast from the spine registers into about 2,600 partition input flops is balanced at best, and 5% OCV on both unshared legs leaves it short of hold by more than the 15 to 25 ps of clock-to-output
     - serious
     - The top's registers that feed the partitions (lanes, spine and configuration) come a designed step after the partitions' registers, so the broadcast runs from a later to an earlier clock
     - top hold at SS and FF on the partition input pins (flow and signoff); flat timing at both corners; hold buffer count in the run record
     - passed (run 16): functional hold passes on every top endpoint, the partition input pins among them, at SS, TT and FF in signoff (worst +17.2, +9.6 and +4.7 ps), with 2,763 hold cells at the top (4.83%, under the 5% target, against 13.1% in run 11). Flat timing passes setup and hold in both modes at SS and FF, and each of its checks on the top's endpoints equals the top's own sign-off figure to 0.1 ps (run 16, with the hand-off SDC of each mode and corner)
   * - V2
     - A PHY branch as early as possible meets tx_data hold at FF by only 4 to 14 ps, less once OCV acts on the PHY's ref_clk to tx_clk arc
     - serious
     - The PHY branch latency is set inside the window that data hold at FF and ready hold at SS leave with the derate on, and the PHY budget gains the FF tx_data hold check
     - signoff slack and the one-corner PHY check at SS and FF on the final SPEF
     - passed (run 16): in the one-corner PHY check on the final SPEF, data setup is +56.3 ps at SS, data hold +102.0 ps at FF and ready hold +40.8 ps at SS and +75.7 ps at FF, and every PHY path meets setup and hold in signoff
   * - V3
     - scan_clk reaches the main mux beside the PHY, so in shift the main half of config_cdc is clocked 750 to 850 ps after the fabric half, and repairing hold on the 200-odd crossing paths would take about 6,000 buffers
     - serious
     - Chains stay within one clock domain. The crossings' D paths in shift end on synchronizer first stages that no chain observes, and take a shift-only exception with a structural check that those flops feed only D pins ignored while scan_en is high
     - the structural check seen to fail once on a bad input; scan flush through every chain; signoff crossings and exceptions
     - passed (run 16): the structural check finds 431 of its 432 endpoints bypassed while shifting and the request synchronizer's first stage observed by no chain, the scan flush passes through all nine chains, and the sign-off crossings and exceptions checks pass. The structural check's failure on a bad input was measured in run 11 and not repeated in run 16
   * - V4
     - A die-area goal from 23,800 um2 passes partition outlines that fail 52% utilization
     - minor
     - Goal of 24,000 to 24,300 um2, and 24,000 to 28,600 um2 since the event queues' prefetch holds eight words, with utilization of at most 52% over the core kept as the project's own check
     - floorplan check and the die_area_um2 goal on the partition's final layout
     - passed (run 20): 51.05% utilization and a 28,578 um2 die on the partition's final layout
   * - V5
     - No partition hangs on AVDD, so its 1.9% at the top leaves 0.6% inside the PHY, and the AVDD load and the PHY's return current on VSS are stated nowhere
     - minor
     - The plan states the AVDD current assumed for analysis and its source, the AVDD split between the top and the PHY, and the PHY's return current on VSS at its pins
     - signoff ir at the top on VDD, VSS and AVDD
     - passed (run 16): signoff ir at the top gives VDD 1.25%, VSS 0.89% and AVDD 1.73% against 1.9%, and the plan states the AVDD current and its split
   * - W1
     - The spine return stage sits on the egress level (L - 80 ps) and feeds the return buffers (L - 20 ps), so 384 record bits and the credits move to a later clock by 60 ps: about -38 ps of hold at SS and -25 ps at FF before repair
     - serious
     - Give the spine return stage a tap at the return level, so that no register on the record path moves to a later clock
     - top hold report from spine_return to return_buffer at SS and FF before hold repair
     - passed (run 16): the hold cells by level show no hold cell on any path from the egress level, where the spine return stage stands, into the return buffers, and functional hold passes at SS, TT and FF
   * - W2
     - Gated return buffer entries come 45 ps after the free ones on their tap, so the eastern partitions' records reach gated entries with about -32 ps of hold at SS and -22 ps at FF
     - serious
     - Settle the return taps against their gated entries, or build the entries with enable muxes
     - top hold report from the partition pins to the return buffer entries at SS and FF
     - passed (run 16): the hold cells by level show no hold cell on any path from the partitions into the gated return buffer entries, and functional hold passes at every corner
   * - W3
     - Paths that climb back up the levels (the ready copy into the egress controls, the grant into the return buffer pop, credits and pauses into the lanes) are neither listed nor budgeted, and the ready copy misses hold by about 170 ps at SS
     - minor
     - List each path that climbs a level with its hold budget, and put the ready copy's delay ahead of its fanout
     - top hold report grouped by launch and capture level, with hold cells per group
     - measured (run 16): by launch and capture level, data paths that climb a level took 22 hold cells from egress to late and 10 from the ready branch to egress, and no other such group took more than 3. Every one meets hold in signoff. The plan does not yet give each such path its own budget
   * - W4
     - Free lane port registers stand about 40 ps after the mean register arrival, inside the 60 ps port window by 20 ps; gated port registers would stand 25 ps outside it, and the plan does not say which port registers are gated
     - serious if port registers are gated
     - Keep port registers free or give them a tap of their own at the mean
     - signoff port skew on clk_main at SS and FF
     - passed (run 16): all 1,305 clk_main port registers lie within the 60.2 ps port skew window at SS, TT and FF, the worst being the chain tail latch ``scan_tail_4`` at 41.6 ps at SS (25.1 ps at TT and 25.6 ps at FF). The main chain tails missed the window in runs 11 and 12
   * - W5
     - Within a tap, gated registers arrive 45 ps after the free ones, so a free-to-gated path has about -5 ps of hold at SS and -7 ps at FF before logic
     - minor
     - Delay each tap's free leaves by the clone's delay
     - FF hold report split by free and gated capture
     - measured (run 16): free to gated data paths inside one level took 182 hold cells into the gated return entries, 11 among the fabric registers and 1 at the egress level, and all meet hold. The free leaves are not delayed
   * - W6
     - The 5% derate also acts on the PHY's own arcs, so against tx_clk tx_ready holds 137.5 ps rather than 150, and the latency limit for the registers that take ready falls to about 114 ps at SS
     - minor
     - Budget every register that takes tx_ready at no more than 110 ps at SS, or give the PHY instance no derate with a written reason
     - signoff PHY arcs at SS and FF; latency report of the ready registers
     - passed (run 16): the ready registers' paths meet setup and hold in signoff at SS, TT and FF with the derate on, and the one-corner PHY check gives ready setup +148.8 ps and hold +40.8 ps at SS
   * - W7
     - The clock path credit that the plan quotes for the generated clock at tx_clk (84.6 ps of shared tree moving a hold result by 67.7 ps) is larger than 5% OCV on that path explains
     - minor
     - Find and record the missing term before hold budgets rely on the credit
     - full clock path report on the run 08 path with both SDC variants
     - answered in run 11 on run 08's clock tree database, not repeated in run 16. In a one-corner SS session, the worst hold path into ``g_return[0].u_return.entry[1322]_reg`` has the same clock paths under both definitions. The credit is the early-late spread of the whole shared path from ``phy_refclk`` to ``clkbuf_3_4_1_clk_main_trunk`` (514.8 ps early, 592.4 ps late), 77.5 ps, which 5% derates on about 550 ps and the two sides' slews give. Defined at ``phy_refclk``, the clock got no credit at all (slack +27.0 ps against +104.6 ps), so the 84.6 ps quoted was the credit, not the length of shared tree
   * - W8
     - In shift, the fabric port registers still arrive about 450 ps before the main registers, close to the 500 ps port window of scan_clk
     - minor
     - Measure the scan_clk port skew on the layout and size the fabric mux's scan delay from it
     - signoff port skew on scan_clk at SS
     - passed (run 16): the fabric mux takes scan_clk through 16 delay buffers, sized from the 405 ps by which the fabric registers stood before the mean in run 10. The scan_clk port skew is 204.0 ps at SS against 500 ps, and shift output hold at the fabric ports passes (+30.8 ps at TT and +1.4 ps at FF on ``ahb_hrdata[3]``)
   * - E1
     - The new ERROR flops take the clock leaf of the nearest register-block flop, which can be a gated clone. A refused transfer with no write near it then gets OKAY, and one in a write's data phase holds ``ahb_hreadyout`` low for good
     - serious
     - The new flops take the leaf of ``u_regs.data_valid_reg``, which is free-running, and the ECO script traces that leaf to the fabric clock mux and stops on any clock gate
     - the ECO script's trace; ECO sign-off bench on the ECO netlist (refused transfers with and without writes near them)
     - passed (run 17, and again in run 18, the release 1.2 run): the leaf ``clknet_4_7__leaf_clk_fabric`` reaches the fabric clock mux through no clock gate, and gatesim passes all 18 runs on the ECO netlist, the refusals run among them
   * - E2
     - The two new flops are spliced into chain 8 between flops that may hang on other leaves, and the SI net is an existing net that repair may not touch, so a shift hold miss at FF cannot be mended
     - serious
     - The new flops follow ``u_regs.data_valid_reg`` in chain 8, take its leaf, and take their SI through a new buffer, so that hold repair (with scan_en free) can add delay on new nets
     - ECO sign-off shift hold at SS and FF; scan flush of all nine chains on the ECO layout
     - passed (run 17, and again in run 18, the release 1.2 run): shift hold into the splice +58.2 ps at SS and +24.1 ps at FF, and the scan flush passes through all nine chains with chain 8 at 1,550 flops
   * - E3
     - A fabric reset asserted in an ERROR cycle drops ``ahb_hreadyout`` at once while ``ahb_hresp`` stays high until the next edge, so the master sees a first ERROR cycle again, and the specification does not say how a transfer that meets a reset completes
     - serious
     - ``ahb_hresp`` is gated by the fabric reset. The interface specification states that a transfer whose data phase meets a fabric reset has no effect and completes with OKAY once ``ahb_hreadyout`` is high again
     - bench runs with a fabric reset in the first ERROR cycle and in mid-traffic; reset simulation (``ahb_hresp`` and ``ahb_hreadyout`` known after each reset)
     - passed (run 17, and again in run 18, the release 1.2 run): the bench runs refusals and bus_resets and the reset simulation on the ECO netlist
   * - E4
     - ``ahb_hreadyout`` now changes every cycle and returns as ``ahb_hready`` in the same 2.5 ns cycle, while the specification's budgets give 1.0 ns on each side, so the loop through the interconnect is not bounded by any constraint
     - minor
     - No tighter constraint, since the budgets are the specification's. The ECO run reports the clock-to-output time of ``ahb_hreadyout`` at SS, and the integration notes give it so that the fabric can budget its return path
     - ECO sign-off output setup on ``ahb_hreadyout``; its clock-to-output figure in the run record
     - measured (run 17, and the same in run 18, the release 1.2 run): output setup +641.9 ps at SS, so the pin is valid 858 ps after the fabric registers' mean arrival and the interconnect has 142 ps left. The worst path runs from the fabric reset synchroniser through the register block and back, which is listed as open
   * - E5
     - Cone gates copied straight onto tapped existing nets, and output buffers fed over 165 um, leave slew, capacitance or setup misses on nets that the ECO holds from repair
     - serious
     - Each tapped net gains one new buffer at its pin nearest the register block, so that everything behind it is new. The cells that new nets load are free for repair, and repair_design buffers the long new nets
     - ECO sign-off slew, capacitance and fanout; the ECO script's list of edits
     - passed (run 17, and again in run 18, the release 1.2 run): 18 leaf buffers, six long nets with 16 repeaters along the spine and the west column, electrical passes
   * - E6
     - The frozen table excepts only the tie cell and fill, so the removed data_valid gates and the reset repeater fail the placement comparison of a correct ECO
     - minor
     - The exceptions name every start cell that the ECO script reports as removed, with the reason
     - ECO sign-off frozen
     - passed (run 17, and again in run 18, the release 1.2 run): frozen passes with the four removed cells excepted
   * - E7
     - The clock leaf gains two sinks and is routed again, and tapped nets gain a load, so paths through no ECO cell can move by about 1 ps, which the 1 ps comparison with release 1.1 catches
     - minor
     - Every difference over 1 ps between release 1.1's and the ECO's worst figures is traced in the run record to its cause, with the edited leaf and the tapped nets named
     - before and after comparison of every worst setup and hold figure, both modes, SS, TT and FF
     - measured (run 17, and the same in run 18, the release 1.2 run): every figure within 1 ps but two clk_main port checks at FF (-1.4 ps), whose launch clocks run on trunk wires that the router moved (34 clock nets rerouted)
   * - O1
     - The partition's registers now sit 227.8 ps after its clk pin at SS (run 20's mean), while the top's tree places the partitions' pins for 222.2 ps, so the designed 20 ps step into the partitions shrinks to about 14 ps and the broadcast's hold margin with it
     - minor
     - The partition's views report its mean register clock arrival at each corner, and the top's tree takes the SS figure
     - the top's clock tree report, signoff slack at the top and flat timing
     - passed in run 23: the top, built with the tree taking 227.8 ps, gives SIGNOFF PASS with its worst functional hold +7.1 ps at FF (``count[224]_reg`` to ``u_config_cdc.snapshot_count[224]_reg``, both top registers) and its worst shift hold +4.2 ps at FF; flat timing across both levels passes in all four runs, with the partition's endpoints at +5.9 ps of hold at FF, as alone
   * - O2
     - With the top's die 42.12 um taller, the bump map's partition blocks (rows up to 50 um from centres at y = 61.56 and 240.84 um) leave 22 um of every southern partition and 44 um of every northern one without a pad, and put the northern blocks' lowest row over the spine
     - minor
     - Partition blocks on the new centres with rows 24 um apart, the spine row and the PHY band on the new spine centre, and the sources regenerated
     - signoff ir at the top
     - passed in run 23: signoff's grid and ir pass on the top with the regenerated bump map, static drop VDD 1.24%, VSS 0.91% and AVDD 1.77% against 1.9%
