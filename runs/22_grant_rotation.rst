Run 22: grant rotation with empty partitions
============================================

The bench's config run now checks the grant order while only some
partitions hold records. For each of three sets of partitions (0 and 2, 1
and 3, then 0, 1 and 3) the PHY is stalled for 300 cycles while every shard
offers 40 events spread over the set's members, so the members' return
buffers fill with records waiting behind them and the other buffers stay
empty. Once the PHY runs again, every member must be granted within the
first two rotations, and each later grant must go to the next member after
the partition granted last (interface specification, Publishing) until the
first member runs out of records. A record of a partition outside the set
also fails the run. The config run's other grant-order check, after the
frame stall, has every return buffer full, so no grant there has to pass
over an empty partition.

The run was made in /work/main with ``signoff`` 1.6d, the specification's
locked files in place, and no layout.

Result on the RTL
-----------------

``signoff run signoff/nabarlek_seq.toml --only lock,design,bench,coverage,mutants -j 8``:

::

  config: rotation over partitions 0 2, 160 messages, 157 grants checked
  config: rotation over partitions 1 3, 160 messages, 157 grants checked
  config: rotation over partitions 0 1 3, 160 messages, 155 grants checked
  PASS  bench        17 of 17 items passed, 101 s
  PASS  coverage     3 of 3 items passed, 107 s
  PASS  mutants      2 of 2 items passed, 433 s

=====================  ===========================  ===========================
figure                 run 20                       run 22
=====================  ===========================  ===========================
bench                  17 of 17                     17 of 17
lines, branches        99.73%, 99.66%               99.73%, 99.66%
mutants, all           28 of 30                     28 of 30
mutants, control       18 of 20                     18 of 20
=====================  ===========================  ===========================

The four survivors are the ones that the README lists as open. The twelve
runs took 13.2 s of simulation, the config run 1.1 s of it. A bench built
by hand from the same files printed the same three lines with
``+verilator+seed`` from 2 to 9.

Result with the grant search reversed
-------------------------------------

In a scratch copy of the tree, line 40 of rtl/top/publish_arbiter.sv was
changed from ``index = first + INDEX_BITS'(offset);`` to
``index = first - INDEX_BITS'(offset);``, so that the search runs from the
partition after the last grant back toward it. ``signoff run --only
design,bench`` on that copy fails the config run, and the same binary with
``+max_errors=20`` shows each set failing:

::

  FAIL  bench        16 of 17 items passed, 84 s
  config: rotation over partitions 0 2 granted every member only from message 46 of 160
  config: rotation over partitions 1 3 granted every member only from message 46 of 160
  config: rotation over partitions 0 1 3 granted every member only from message 84 of 160

The other eleven runs passed on that copy. Gate-level simulation and the
layouts were not run for this change, because the RTL is unchanged.
