Integration notes
=================

Nabarlek-SEQ is delivered as the top level ``nabarlek_seq`` with four copies
of the hardened ``channel_group`` partition and the SerDes team's
``serdes_phy`` black box inside. These notes cover what chip integration needs
beyond the ports and registers of the interface specification.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - view
     - source
     - state
   * - RTL
     - rtl/, file list in design.json
     - complete
   * - PHY LEF, Liberty (SS, TT, FF), model
     - views/serdes_phy/
     - written from the SerDes figures
   * - partition LEF and Liberty (SS, TT, FF)
     - ``make views LEVEL=channel_group`` (routed database, one corner a session)
     - complete
   * - synthesized netlists
     - ``make synth LEVEL=...``
     - complete
   * - GDS, SPEF and final netlist of each level
     - ``make final LEVEL=...``
     - first pass, see the run records

Clocks
------

* ``phy_refclk`` (830.08 MHz) feeds only the PHY. The main clock comes back
  from the PHY's ``tx_clk`` and is the clock of every lane port.
* ``clk_main_out`` forwards the main clock on the west edge. The engines and
  the book builder must launch and capture the lane ports on it. The top's
  clock tree must balance its pin arrival to the main registers' mean clock
  arrival, so that the lane budgets of the specification (600 ps and 540 ps)
  apply against it. ``scripts/check_clock_balance.tcl`` measures that balance
  on the top's layout.
* ``fabric_clk`` (400 MHz) clocks the AHB-Lite port only, and is asynchronous
  to the main clock.
* ``scan_clk`` (100 MHz) replaces both under ``test_mode``.

Resets and test
---------------

* ``rst_n`` and ``fabric_rst_n`` may be asserted at any time, alone or
  together. The specification's Resets section gives what each does.
* ``test_mode`` must be held for a whole test session. After it falls, the
  lanes and the PHY stay closed until the next main reset ends, so a main
  reset must follow every test session.
* There are nine scan chains. Chains 0 to 7 run through all four partitions
  and then the top's main-domain flops, and chain 8 holds the fabric domain.
  Each partition chain has 653 or 654 flops. Scan flops are SDFH cells with an
  inverting output, so a chain returns its input inverted when its length is
  odd. The ``tx_valid`` flop runs on the PHY's own clock and is in no chain.

PHY and power
-------------

* The PHY sits on the east edge, centred on the spine, with a 5 um halo. Its
  signal pins face west. Its supply pins are VDD, VSS and AVDD, on M8.
* AVDD has its own straps and bumps over the PHY and must never be joined to
  the core VDD.
* The top's grid runs to M9, where the bumps land: a 40 um pitch on each rail,
  and 20 um for VDD over and beside the PHY. The partitions take their supply
  from the top's M7 straps at their M6 pins.
* The static drop budget is 1.5% at the top and 1.0% in the partition, so
  that the two levels together stay within the specification's 2.5% per rail.

Limits
------

The design is not signed off. signoff/pending lists what is open, and the
README gives the status of each target.
