The project's own checks on good and bad inputs
===============================================

The project's scripts cover what the sign-off command does not measure. Each
was run on the design and once on an input made to fail, to show that it can
fail. CI runs each of them (``make ci``).

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - script
     - on the design
     - on a bad input
   * - scripts/check_floorplan.tcl
     - partition placed: utilization 51.32%, keep-outs, pin edge, SRAM
       orientation, 8 chains and layers pass
     - one SRAM turned to R180 (tests/cases/floorplan_faults.tcl,
       FAULT=sram_turned): ``FAIL orientation: g_queue\[1\].u_queue.u_sram.u_ram
       is R180``, exit 1
   * - scripts/scan_flush.tcl
     - all 8 partition chains return their input after 653 or 654 edges
     - a chain report with chain 3 at 650 flops
       (tests/cases/scan_chains_wrong_length.txt): ``FAIL scan_flush: chain 3
       returns its input after 654 edges, not its 650 flops``, exit 1
   * - scripts/reset_sim.tcl
     - synthesized netlists of both levels: every control output known after
       reset and closed under test_mode
     - a top whose engine ready comes from an unreset flop
       (tests/cases/reset_sim_unknown_ready.v): ``FAIL in reset: eng_ready
       xxxx``, exit 1
   * - scripts/check_vt_mix.tcl
     - 22.0% SLVT in the partition, 12.1% at the top (synthesis)
     - two SLVT cells of three (tests/cases/vt_mix_slvt_heavy.v): ``FAIL
       vt_mix: SLVT 66.67% of cells, limit 28.0%``, exit 1

The floorplan check was also seen to fail on a pin moved to the west edge, a
cell placed over an SRAM, a crowded core, a cut scan chain, M7 in the
partition's layer settings, a top partition in the wrong orientation, a cell
in the PHY halo, and an unreadable database.

Not run: the scan flush at the top (its chains pass through the partitions'
netlists, and no routed top exists yet), and the Vt mix on a routed netlist.
