Partition sign-off pass
=======================

The partition rebuilt by ``make final LEVEL=channel_group`` on the committed
scripts was run through ``signoff run signoff/channel_group.toml --record``,
with the bench planting SRAM errors through its model of the kit SRAM and the
structure items listed with their reasons.

::

   PASS  structure    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS channel_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run (04)
     - this run
   * - verdict
     - FAIL (mutants, structure, record)
     - PASS
   * - mutants, all / control
     - 20 of 30 / 13 of 20
     - 26 of 30 / 19 of 20
   * - setup slack at SS
     - +3.25 ps
     - +3.25 ps
   * - hold slack at FF / SS
     - +4.69 / +15.8 ps
     - +4.69 / +15.8 ps
   * - clock skew, latency, slew at TT
     - 49 ps, 214 ps, 19.9 ps
     - 49 ps, 214 ps, 19.9 ps
   * - power, IR drop
     - 37.8 mW, 0.34%
     - 37.8 mW, 0.34%
   * - logic cells (synthesis)
     - 26,310
     - 26,310

The figures went into runs/signoff.csv. The power and IR figures rest on the
SRAMs' typical view and are estimates. The setup margin of 3.25 ps is thin,
and antenna rules do not apply on ASAP7. The partition is signed off at its
own level; the top, which holds it four times, is not.
