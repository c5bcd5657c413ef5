Top clock tree
==============

The top was placed again on the routed partition's views (``make place
LEVEL=nabarlek_seq``, 665 s, setup +18.3 ps with ideal clocks) and taken
through ``flow/cts.tcl`` with ``flow/cts_root.tcl`` and ``flow/cts_hang.tcl``
(``make cts``, 472 s, 3.4 GB).

What the stock tree did
-----------------------

The stock command was first run on the placed top in a scratch folder. These
trial runs used earlier versions of the two top scripts, which are not kept,
so their figures are for comparison only.

* The tree builder found no main clock at all. ``clk_main`` is defined at
  ``phy_refclk`` and reaches the mux through the PHY's ``ref_clk`` to
  ``tx_clk`` arc, which it does not trace (``CTS-0041 Net "phy_refclk" has 1
  sinks``). Only the fabric clock got a tree.
* With the clock nets named to it (``-clk_nets``), it moved the driver of the
  root net, the clock mux, from the PHY's ``tx_clk`` pin to the middle of the
  registers (228.7 um from the east edge), and buffered the wire from the PHY
  to the mux. The trunk buffer now takes that move, and the mux stays beside
  the PHY.
* It put the 98 clock gates on a macro tree balanced against the free
  registers, and built each gate's own tree below that. The gated registers
  came about 190 ps after the free ones (860 against 670 ps at SS). Hold
  repair then stopped at ``RSZ-0060 Max buffer count reached`` after 24,699
  buffers.
* Moving each gate's clock pin up the tree by hand loaded the upper nodes and
  made the spread worse (414 to 949 ps).

What was built
--------------

* The 258 registers on the PHY pins hang on their own branch from the root
  net.
* Each gate of the main clock is cloned, one ``ICGx4`` for each cluster of
  about 24 registers (555 clones), and the tree is built with
  ``-no_insertion_delay``, so clones and free registers sit in one tree.
* Each partition's ``clk`` pin and the port buffer of ``clk_main_out`` are fed
  from the tree node that lets them arrive at their targets, with repeaters
  every 80 um.

From ``build/nabarlek_seq/reports/5_cts_taps.txt``::

  mean register arrival at SS    659.3 ps
  14703 registers on the trunk, arrival at SS from 649.3 to 755.8 ps, mean 712.8 ps
  u_group0   kept      reached   435.2 ps  from clkbuf_trunk
  u_group1   round 1  target   445.6  reached   448.5 ps  from clkbuf_trunk (354.8 ps) over 138.2 um, 1 repeaters
  u_group2   round 1  target   445.6  reached   444.6 ps  from clkbuf_trunk (363.8 ps) over 133.1 um, 1 repeaters
  u_group3   round 1  target   445.6  reached   457.1 ps  from clkbuf_trunk (363.4 ps) over 126.4 um, 1 repeaters
  forwarded  round 1  target   659.3  reached   664.0 ps  from clkbuf_3_2_0_clk_main_trunk (561.8 ps) over 168.1 um, 2 repeaters

The partition pins land within 11.5 ps of their target, and the forwarded
clock within 5 ps. The mean moves after repair, so the balance is measured
again on the final layout by ``scripts/check_clock_balance.tcl``.

Timing after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - clock tree, before repair (scratch trial with the same steps)
     - -203.3
     - -461.0
     - -299.6
   * - clock tree, after repair
     - -1.8 / -1.8
     - -430.1
     - -283.8

Hold is repaired with ``scan_en`` held at 0 (``repair_shift_hold 0`` in the
top's settings), and with ``-max_buffer_percent 40``. The repair found 28,723
endpoints, inserted 5,833 hold buffers and stopped with ``RSZ-0064``. What is
left is almost all scan-in pins, whose hold checks count in both modes. After
the repair, 9,579 endpoints miss hold at SS and 12,664 at FF; the largest
groups are the return buffers' entries (5,660 at SS, -71 ps) and the jump
from the PHY branch's ``tx_data`` flops into the skid register's scan inputs
(96, -430 ps). The functional data pins are nearly clean (FF -15 ps on 370
lane endpoints).

Two causes were found after this run and are open:

* ``clk_main`` is defined at ``phy_refclk``, and the timer seemed to take no
  clock path credit below the PHY. A trial that defined the clock at
  ``u_phy/tx_clk`` found 57.7 ps of credit on one partition path, which moved
  its hold from -8.0 to +84.4 ps. The trial's script was not kept. A small
  netlist with the PHY's view, a clock buffer tree and two flops, timed by
  ``sta`` under both definitions, gave the same credit (7.92 ps) and the same
  slack under each, so the credit is taken through the PHY's arc and the
  trial's difference is not explained. It is compared again on the routed top
  in run 08.
* ``read_corner_views`` mapped ``_SS_`` to ``_FF_`` only, so the flow's FF
  corner at the top read the slow views of the PHY and the partition. The
  FF figures above come from that mapping. ``flow/common.tcl`` now maps the
  views' ``_ss.lib`` to ``_ff.lib`` as well, and run 08 rebuilt both levels
  with it.

Hold repair at global route was tried and stopped after 28 minutes on 14,033
endpoints, because every hold buffer reroutes incrementally. The top's first
pass therefore skips hold repair at global route and in the ECO stage.
