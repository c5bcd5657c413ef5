Run 15: hand-off timing per mode and corner, on run 14's build
===============================================================

Run 15 changes no layout. It makes the hand-off SDCs again with the writer
of commit 99aee7e (``make handoff``) on run 14's build, the layout of both
levels from one clean ``make signoff`` at commit d496771, and runs flat
timing (``tclsh scripts/run_flat_timing.tcl``) on that build with the new
SDCs in all four runs: func and shift at SS and FF. No ``signoff`` run is
part of it; the top's own figures beside which flat timing sets its checks
are run 14's (build/signoff/nabarlek_seq/report.json of that build).

Hand-off SDC per corner
-----------------------

``flow/handoff_sdc.tcl`` now writes each level's SDC one mode and one corner
a session (``nabarlek_seq_func_ss.sdc`` to ``nabarlek_seq_shift_ff.sdc``,
and the same six for the partition), with only that corner's cell,
partition and PHY views and the extraction loaded, and in shift from
run-time copies of the sequential libraries without the clock gates'
``when (ENA) + (!ENA * SE)`` condition. Each session's log names its
reference registers, and at every mode and corner the top's are those that
``signoff`` picked in its own run:

=====  ======  ==========  ==============================================  =================================
mode   corner  clock       reference register, hand-off SDC                before (one SS session)
=====  ======  ==========  ==============================================  =================================
func   SS      clk_main    ``g_lane[4].u_lane.skid_word[27]_reg``          the same
func   TT      clk_main    ``u_apply.probe_ts[25]_reg``                    ``g_lane[4].u_lane.skid_word[27]``
func   FF      clk_main    ``count[109]_reg``                              ``g_lane[4].u_lane.skid_word[27]``
func   SS      clk_fabric  ``count_copy[555]_reg``                         the same
func   TT      clk_fabric  ``count_copy[454]_reg``                         ``count_copy[555]``
func   FF      clk_fabric  ``count_copy[626]_reg``                         ``count_copy[555]``
shift  SS      scan_clk    ``g_return[1].u_return.in_record[69]_reg``      ``g_lane[2].u_lane.count_corrected``
shift  TT      scan_clk    ``g_return[2].u_return.entry[130]_reg``         as SS
shift  FF      scan_clk    ``g_return[3].u_return.entry[1518]_reg``        as SS
=====  ======  ==========  ==============================================  =================================

The partition's budget check passed in all six sessions (916 ports at
481.88 ps in func and 4,000 ps in shift, 0 at least). Given
tests/cases/channel_group_budget_wide.sdc, which puts one output at 45% of
the period, the writer failed as it should::

   budget func ff: 1 ports differ: rec_data[0] (min 0.000 max 542.115)
   Error: handoff_sdc.tcl, 137 1 port budgets differ from 40% of the period

Flat timing before and after
----------------------------

Flat timing now reads the top's SDC of its mode and corner, and takes latch
checks into setup and hold as ``signoff``'s items do. The differences are
flat minus the top alone on the top's endpoints, in ps; "before" is run 14
(one SS hand-off SDC for every corner, stock libraries in shift, latch
setup reported apart):

=====  ======  ============  =======  =====
mode   corner  check (top)   before   after
=====  ======  ============  =======  =====
func   FF      setup +104.3  +104.2   0.0
func   FF      output setup  +18.6    0.0
func   FF      output hold   -14.4    0.0
shift  SS      output setup  -20.0    0.0
shift  SS      output hold   +20.1    0.0
shift  FF      setup +104.3  +34.3    0.0
shift  FF      hold +3.9     -2.9     0.0
shift  FF      output setup  -1.4     0.0
shift  FF      output hold   +2.9     0.0
=====  ======  ============  =======  =====

Every other check was within 0.1 ps before and is after. The flat runs'
worst figures, over every endpoint of both levels:

=====  ======  ===========  ==========
run    corner  setup (ps)   hold (ps)
=====  ======  ===========  ==========
func   SS      +17.6        +17.2
func   FF      +104.3       +4.7
shift  SS      +14.8        +17.2
shift  FF      +104.3       +1.4
=====  ======  ===========  ==========

Every figure passes, and every check on the top's endpoints is within 0.1 ps
of the top's own sign-off; no difference over 1 ps is left to trace.

Lane skid registers in shift
----------------------------

``signoff``'s shift runs leave the 640 ``g_lane[*].u_lane.skid_word``
registers without a clock. In timing/shift/SS/sta.tsv of its output folder
(likewise TT and FF) they are the only rows of the register table with no
clock (15,896 of 16,536 clocked), and none of them has a slack row. In func
every register is clocked and these have 3,263 slack rows. Their gate
``u_skid_gate`` holds ENA at 0 (``port_block`` takes ``test_mode``, so
``accept`` is 0) and SE at 1 (``scan_en``), so the cell passes the clock,
and ``signoff``'s notes say that it times registers behind a gate whose ENA
or SE is held at 1. The row ``shift_gated_registers`` in signoff/pending
lists it as a fault of the command, and flat timing stands in.

The fault was tried again with ``signoff`` 1.6d, by ``signoff run
signoff/nabarlek_seq.toml --early`` on the top's placed database
(4_place.odb, scan chains stitched) from a clean build at commit 99aee7e,
into a folder of its own. Its shift run at SS again lists the 640
``skid_word`` registers as the only unclocked rows of its register table
(15,896 of 16,536 clocked), and its func run at SS clocks all 16,536. The
copies of the sequential libraries that it reads have the clock gates'
``when`` condition taken out, as flat timing's have, so that condition is
not the cause.

Flat timing finds the registers behind every gate whose enable is held at 0
and test pin at 1, through any clock buffers below it, and reports their D
and SI pins. A data pin that ends no timed path fails the run; with
tests/cases/flat_timing_gated_si_false.sdc, which cuts one SI pin, it failed
as it should::

   FAIL flat_timing shift/ff: 2 data pins of gated registers end no timed path (first: g_lane[0].u_lane.skid_word[0]_reg/SI (max), ...)

The 640 registers' pins in the two shift runs (ps; D is timed but not
judged, as below):

=====  ======  ==========  =========  =========
run    corner  SI setup    SI hold    D hold
=====  ======  ==========  =========  =========
shift  SS      +9,703.2    +26.9      +39.3
shift  FF      +9,838.4    +9.0       -23.2
=====  ======  ==========  =========  =========

The D pins are timed and listed but not judged. The kit states a scan
flop's D setup and hold only while SE is 0 (``when "!SE"``), and SE is held
at 1 on them, so these checks do not apply while shifting. Read without
that condition, as the timer reads every other register's D pin, D hold at
FF is -23.2 ps from ``snap_data[125]`` and the lane data inputs, on 101 of
the 640 pins (``endpoints.txt`` of the flat run lists them). A tool that
timed these registers without the condition would report that miss.

Not run
-------

``signoff`` was not run in run 15; the top's own figures above are run
14's. The mend stage's shift read is taken from the functional read's
change at each pin, not timed again under the shift SDC after the edit;
sign-off and flat timing read the result. A release run from a clean
checkout at commit 99aee7e, beside the specification's locked files, is not
part of this record.
