Run 13: hold mend in both modes, and both levels to sign-off
============================================================

``make signoff THREADS=8`` ran at commit 9f5371a in the checkout whose build
folder held run 12. Make redid every stage whose inputs' content had
changed since run 12 (a6e98b9): the ECO at both levels, since its net
procedures had moved to ``flow/eco_nets.tcl`` (b4b3100), the new mend stage,
fill and GDS, and the partition's views. The partition's views came out
byte for byte as in run 12, so the top's synthesis, floorplan, placement,
clock tree and routing were kept from run 12. Both ECOs gave run 12's
figures again. Then the run wrote the hand-off views, ran ``signoff run
--record`` at each level and the own checks.

This is not the clean-checkout run that the closure asks for: the top's
stages up to routing come from run 12's build.

Mend stage
----------

The mend stage after the ECO (``flow/mend.tcl``) had been tried once on run
12's ECO database and built by no full run. Before this run it was extended
for three of run 12's misses, each at its cause:

* Shift hold at the lane inputs. The flow repairs hold with the functional
  SDC and ``scan_en`` free, which never reads the shift SDC's port budgets.
  ``flow/mend_shift.tcl`` now reads the ECO's database under the shift SDC,
  in a session of its own, and lists the endpoints under the 5 ps mend
  margin at SS or FF and the shift setup endpoints under 10 ps. A first
  read found none of the lane inputs: the cell libraries give an ICG's
  clock edge at GCLK only when ``(ENA) + (!ENA * SE)`` holds, and with
  ``scan_en`` held at 1 OpenSTA passes no edge through the gate, so every
  gated register was unclocked. The session reads run-time copies of the
  sequential libraries without that condition, and then found 64 hold
  endpoints, among them ``g_lane[4].u_lane.port_word[110]_reg/D`` at -7.8 ps
  at FF (sign-off read -9.1 ps on run 12's own extraction). The mend stage
  sizes each delay cell so that the shift slack, moved by what the cell adds
  on the functional read, reaches the margin.
* Shift setup on the ``tx_ready`` paths. The hold cell ``hold10656`` on the
  transmit register's select steps down the HB ladder while the functional
  hold through it stays at 10 ps or more: HB4xp67 to HB2xp67, functional
  hold through it +55.3 ps, shift setup -44.5 to +14.7 ps on the stage's
  read.
* The tail latch's port skew. A chain's tail latch more than 45 ps from the
  main registers' mean at SS moves to the nearest leaf not behind a clock
  gate whose registers stand within 20 ps of it. The arrival is read as the
  SDC's port budgets read it. Only ``scan_tail_8`` was over (+68.9 ps); it
  moved to ``clknet_leaf_3_clkbuf_return_1_net``, whose registers stand at
  601.5 ps against the 610.3 ps mean, 121.1 um away.
* Slew. Each driver whose net reads within 15 ps of the 320 ps limit at SS
  on the extracted wires takes the next drive strength until it reads under
  that: 49 drivers, 48 of them INVx3 to INVx4, ``_44554_`` from 335.8 to
  256.1 ps on the stage's read. Ports and the partitions' pins, which have
  no Liberty limit, are left out; the first try counted them and took 300
  drivers to INVx13, and was stopped.

Setup at a pin is now read with ``scan_en`` free, as hold is: in the first
version every candidate set and cleared the case analysis twice, and each
change retimed the whole design. The stage's own read, from
``build/nabarlek_seq/reports/7_mend_figures.txt``::

   hold mend: 64 endpoints under 5.0 ps at SS or FF, with scan_en free or in shift (64 in shift)
   g_return[1].u_return.credit_reg/SI    hold   -5.5 ->    8.6 ps  HB1xp67
   g_lane[4].u_lane.port_word[110]_reg/D hold   -7.8 ->   11.3 ps  HB2xp67
   ...                                   61 HB1xp67 and 3 HB2xp67 in all
   after ss  setup     21.4 ps  hold     17.2 ps
   after ff  setup    104.3 ps  hold      4.7 ps

It routed 232 nets again with 0 violations. At the partition it found
nothing, in both modes, and wrote the ECO's database on.

============  =============  ==========================
stage         channel_group  nabarlek_seq
============  =============  ==========================
ECO           1,239 s        2,883 s, 21.9 GB
mend          98 s           2,810 s, 26.4 GB
fill and GDS  48 s           147 s
============  =============  ==========================

Most of the top's mend time is its detailed route over the whole die.

Sign-off
--------

``channel_group``: SIGNOFF PASS, 28 checks, setup +111.6 ps at SS, hold
+6.76 ps at FF, 24,275 um2, as in run 12.

``nabarlek_seq``: the run's ``signoff run --record`` ended SIGNOFF FAIL on
three items of one kind: slack, clocks and electrical passed every item,
and each failed only its pending row, for which nothing failed any more::

   FAIL  slack        39 of 40 items passed
         fail pending/*: nothing fails under the pending row nabarlek_seq:slack: remove the row
   FAIL  clocks       13 of 14 items passed
         fail pending/*: nothing fails under the pending row nabarlek_seq:clocks: remove the row
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row nabarlek_seq:electrical: remove the row

The three rows were removed, and ``signoff run signoff/nabarlek_seq.toml
--record`` ran again on the same layout in a folder of its own:

SIGNOFF PASS, 29 checks passed::

   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS nabarlek_seq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both ``signoff`` runs read the same layout, and every item but the pending
rows read the same. ``make signoff`` itself ended with exit status 2 (15
steps passed, the top's sign-off step failed on the three stale rows). The
runs/signoff.csv rows are the second run's.

=================================  ==========================  ==========================
figure (top, signoff)              run 12                      run 13
=================================  ==========================  ==========================
functional setup, SS / TT / FF     +18.3 / +151.8 / +117.2 ps  +17.6 / +131.9 / +104.3 ps
functional hold, SS / TT / FF      +10.5 / -0.3 / -5.5 ps      +17.2 / +9.6 / +4.7 ps
shift setup, SS                    -44.5 ps                    +14.8 ps
shift hold, SS / TT / FF           +10.5 / -0.3 / -9.1 ps      +17.2 / +9.6 / +3.9 ps
shift output hold, FF              \-                          +1.4 ps
clk_main port skew, SS / TT / FF   68.9 / 43.6 / 26.3 ps       41.6 / 25.1 / 25.6 ps
clock slew, TT                     58.0 ps                     58.0 ps
max slew, SS                       335.8 ps, 1 pin over        304.4 ps, none over
IR drop VDD / VSS / AVDD           1.25 / 0.89 / 1.73%         1.25 / 0.89 / 1.73%
power, TT                          232.4 mW                    232.4 mW
cells, buffers and ties aside      \-                          48,012 (76,500 allowed)
=================================  ==========================  ==========================

The worst shift setup is still a ``tx_ready`` path, now at +14.8 ps under
the 1.2 ns bound. The worst shift hold at FF is a lane input,
``eng_data[5]`` to ``g_lane[0].u_lane.port_word[5]_reg/D``, at +3.9 ps, and
the worst shift output hold ``ahb_hrdata[3]`` at +1.4 ps. The tail latch
with the largest port skew is now ``scan_tail_4`` (41.6 ps at SS).

Own checks
----------

==========================  ===============================================================
check                       result
==========================  ===============================================================
floorplan, partition        pass: 5 macros as planned, 8 chains, signals M2 to M6
floorplan, top              pass: widest pair gap 11.66 um, 9 chains, signals M2 to M7
Vt mix                      pass: SLVT 14.31% partition, 7.65% top (at most 28%)
scan flush                  pass: partition 8 chains; top chains 0 to 7 through 4,485 to
                            4,486 flops, chain 8 through 1,548
shift exceptions            pass: 432 endpoints, 431 bypassed while shifting, 1 synchronizer
                            first stage observed by no chain
four-state reset run        pass on both final netlists
forwarded clock, SS / FF    pass: -4.4 / +11.5 ps from the mean (at most 30)
PHY arcs, SS                pass: data setup +56.3, valid setup +31.0, ready setup +148.8,
                            ready hold +40.8 ps
PHY arcs, FF                pass: data hold +102.0, valid hold +98.9, ready hold +75.7 ps
flat timing                 pass in all four runs::

                               func ss:  setup 17.6 ps, hold 17.2 ps
                               func ff:  setup 104.3 ps, hold 4.7 ps
                               shift ss: setup 14.8 ps, hold 17.2 ps
                               shift ff: setup 104.3 ps, hold 1.0 ps
==========================  ===============================================================

Flat timing reads the top's own worst paths to within 0.1 ps in setup and
hold except in shift hold at FF, where it reads +1.0 ps against the top's
+3.9 ps on the lane inputs (-12.7 against -9.1 ps in run 12): the hand-off
SDC that it reads names another reference register. Output setup and hold
differ by 14 to 20 ps in three of the runs, all with over 50 ps to spare at
the top. Those offsets were not traced further.

Hold cells by level
-------------------

``scripts/hold_cells_by_level.tcl`` on the final layout, now counting the
mend stage's ``mend_hold_*`` cells with the repair's ``hold*`` cells (it
read 2,699 without them)::

   launch                 capture                pins   endpoints hold cells
   port                   late gated             data        1280       3646
   serdes_phy             phy_ready              data         259        259
   return gated           return gated           scan         256        256
   return                 return gated           data         179        182
   late gated             late gated             data          84         84
   late gated             late gated             scan          76         76
   ...
   hold cells: 2763 of 57150 cells, fill and taps aside

The hold cells are 4.83% of the top's cells (4.7% in run 12, target under
5%). The lane inputs' 3,646 counts a cell once for each endpoint behind it.

Not checked
-----------

The mend stage's shift read is taken from the functional read's change at
each pin, not timed again under the shift SDC after the edit; sign-off and
flat timing read the result. DRC ran as ``signoff`` draws its windows. No
stage before the ECO was rebuilt in this run.
