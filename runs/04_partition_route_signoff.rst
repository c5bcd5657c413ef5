Partition through routing and its first full sign-off run
=========================================================

The partition was taken from its placed database through clock tree, global
and detailed routing, an ECO stage, fill, GDS and one timing view per corner
(``flow/cts.tcl`` to ``flow/views.tcl``), then run through
``signoff run signoff/channel_group.toml`` in full.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - other
   * - clock tree (estimated wires)
     - +117.4 / 0
     - +23.1
     - +10.2
     -
   * - global route
     - +59.0 / 0
     - +20.8
     - +7.0
     - overflow 0 on M2 to M6, 190 hold buffers
   * - detailed route (extracted)
     - +35.3 / 0
     - +8.1
     - +0.7
     - 0 router violations, 1,672 s, 16 GB
   * - ECO
     - +3.3 / 0
     - +11.1
     - +4.7
     - 0 slew and 0 router violations, 697 s

Each SRAM's clock pin is taken off the net before the tree and hung on its own
BUFx12 three levels above its nearest leaf afterwards, so the SRAMs are clocked
about 70 ps (FF) to 100 ps (SS) ahead of the flops. That cut the tree's hold
buffers from 4,583 to 3,297 in a trial. Setup is repaired with ``scan_en`` held
at 0 and hold with it free, so shift paths get hold repair too.

``extract_parasitics`` does not annotate the timer by itself, so the first
views read 411 ps of setup with no wire delay. Every stage now writes a SPEF
and reads it back.

The ECO buffered 32 far loads of one net (a BUFx24 with 88 loads) whose slew
reached 349 ps against the 320 ps limit after routing. The estimate that
``repair_design`` uses had passed them. The ECO cost 32 ps of setup, which
leaves 3.3 ps at SS.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  structure    4 of 6 items passed
   FAIL  mutants      0 of 2 items passed
   SIGNOFF FAIL channel_group (not signed off): 25 passed; failed: mutants, structure, record

* Setup +3.25 ps at SS, hold +4.69 ps at FF and +15.8 ps at SS, in both modes.
* Clock slew 19.9 ps at TT (limit 60), port registers within 25.2 ps of the
  mean arrival (limit 30), skew 49 ps, latency 214 ps.
* IR drop 0.34% (limit 1.0%) and 37.8 mW. Both are estimates, since the SRAMs
  have a typical view only.
* DRC: no violation of a class that a stock block does not also show.
* Structure: the record format's zero bits and channel 0's unused base are
  now listed under ``[[allow]]`` with their reasons.
* Mutants: 20 of 30 and 13 of 20 caught at this level. Most survivors sit in
  the SRAM read-path correction, which the bench cannot reach while every word
  is corrected at ingress.
* Record: runs/signoff.csv had no row yet.

Open
----

* The placement was re-run with changed scripts while this route ran, so
  ``make final LEVEL=channel_group`` rebuilds from the clock tree on the next
  run (about 45 minutes), and the sign-off run must follow it.
* The setup margin of 3.3 ps is thin. A stronger ECO buffer was tried and
  stopped detailed routing with DRT-1231 on a pin the ECO did not touch.
* Setup fell from +59 ps at global route to +35 ps after detailed route. The
  cause has not been analysed.
