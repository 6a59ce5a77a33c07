.. ===========================================================================
.. constraints.rst : timing constraints and budgets by mode and interface
.. ===========================================================================

======================================
Lericia-KTR Constraints and Budgets
======================================

1. Design
=========

The block is timed at two levels. The key-bank partition (``ktr_bank``) is
closed on its own and enters the top (``ktr_top``) as an abstract with a
Liberty view per corner. Each level has one SDC per mode in
``constraints/``, and each mode file sets its periods and static pins and
then sources the files that the level's modes share. Times are in ps and
capacitances in fF, the units of the ASAP7 Liberty files.

The constraint files are listed below.

============================== ===============================================
File                           Contents
============================== ===============================================
``ktr_top_<mode>.sdc``         Top: periods and case analysis of one mode
``ktr_top_clocks.tcl``         Top: ``clk``, ``aclk``, ``tck``, uncertainty
``ktr_top_common.tcl``         Top: derates, drivers, loads, port budgets,
                               TAP crossings, asynchronous resets
``ktr_bank_<mode>.sdc``        Partition: period and case analysis of one mode
``ktr_bank_<mode>_view.sdc``   The same mode without drivers, for the
                               partition's timing views
``ktr_bank_clock.tcl``         Partition: ``clk`` and uncertainty
``ktr_bank_ports.tcl``         Partition: derates, drivers, loads, port budgets
============================== ===============================================

Port delays are set against the mean clock arrival at the registers, through
``at_mean_arrival`` of the sign-off helper, so they hold before and after the
clock tree is built. Every ``-min`` delay is 0.

2. Clocks
=========

``clk`` and ``aclk`` come from outside and are defined on their ports with
aligned waveforms, so every second rising edge of ``clk`` is a rising edge of
``aclk``. Paths between them are timed as synchronous paths, with no
exception. ``tck`` is asynchronous to both.

The clocks of each mode are listed below.

=========== ========== ======================== ========= ===================
Mode        ``clk``    ``aclk``                 ``tck``   Uncertainty
=========== ========== ======================== ========= ===================
``func``    1000       2000, waveform 0 to 1000 40000     setup 30, hold 8
``shift``   10000      not defined              40000     setup 30, hold 8
``capture`` 1000       not defined              40000     setup 30, hold 8
``mbist``   1000       2000, waveform 0 to 1000 40000     setup 30, hold 8
=========== ========== ======================== ========= ===================

In ``shift`` and ``capture`` the test mux (``u_aclk_mux``) feeds the
``aclk`` domain from ``clk``, so that domain closes at the mode's ``clk``
period and the AXI4-Lite ports count from ``clk``. The ``aclk`` port then
reaches only the deselected mux input.

3. Modes
========

The test inputs have no boundary register at the partition, so case
analysis on the partition's ports reaches the scan flops, clock gates and
SRAM collars. At the top, ``bist_mode`` is an inner net, and its case sits on
the output pin ``u_bist_mode_buf/Y`` of the dont-touch buffer that drives
it, a leaf pin that the flat layout keeps.

The case analysis of each mode is listed below.

=========== ============= =========== ========================================
Mode        ``scan_mode`` ``scan_en`` ``bist_mode`` (top buffer, bank port)
=========== ============= =========== ========================================
``func``    0             0           none, timed
``shift``   1             1           0
``capture`` 1             0           0
``mbist``   0             0           1
=========== ============= =========== ========================================

``bist_mode`` rises at every accepted MBIST start and falls at the end of
the run, on ``clk`` in functional operation. ``func`` therefore times it as
an ordinary path, from the BIST controller's register over the top's route
to the eight partitions, and inside each partition to the collar muxes, the
BIST engine and ``lkp_ready``, with the partition's MBIST input budget
(section 5). ``mbist`` holds it at 1 for the run itself. The BIST controller
forces ``bist_mode`` to 0 while ``scan_mode`` is high, ahead of the buffer,
because the flop behind it is scanned. The 0 that ``shift`` and ``capture``
set is therefore the value that the logic sees, and a capture pattern never
switches the collars. The floorplan and placement stages of both levels stop
(FLW 127) when no timed path leaves the partition's ``bist_mode`` port or
passes ``u_bist_mode_buf/Y`` in ``func``.

4. Top port budgets
===================

Each budget is the specification's share of the period of the clock that
the ports belong to. Drivers are ``BUFx2_ASAP7_75t_R`` on every input,
clocks included, and every output drives 10 fF.

The top's budgets are listed below, in ps for ``func`` and ``shift``.

=============================== ========== ========== ============ ===========
Interface                       Clock      Share      ``func``     ``shift``
=============================== ========== ========== ============ ===========
Requester, response, completion ``clk``    40%        400          4000
Injection stream                ``clk``    55%        550          5500
AXI4-Lite with ``axi_aresetn``  ``aclk``   50%        1000         5000
TAP                             ``tck``    50%        20000        20000
Scan                            ``clk``    50%        500          5000
=============================== ========== ========== ============ ===========

The TAP budget covers ``tms``, ``tdi``, ``tdo`` and ``tdo_en``, and the scan
budget every ``scan_*`` port. In ``shift`` and ``capture`` the AXI4-Lite
ports count from ``clk``, since ``aclk`` is not defined there. ``capture`` and ``mbist`` take the ``func`` values, except that in
``capture`` the AXI4-Lite ports take 500. ``axi_aresetn`` is
asserted asynchronously but released on an ``aclk`` edge by the master, so
it carries the AXI4-Lite budget. Its removal check at the reset synchronizer
stays timed. ``clk``, ``aclk`` and ``tck`` are clocks, and ``rst_n`` and
``trst_n`` are asynchronous (section 6).

5. Partition budgets
====================

5.1 Derivation
--------------

Every partition input other than the clock and the test inputs
(``scan_mode``, ``scan_en``, ``bist_mode``) is captured by a register, and every output leaves one. No register stands
between a bank and the band, so each boundary path is one cycle from a top
register, over at most 450 um of buffered route (about 150 ps on M6 or M7),
to a bank register, or back to the top's response mux and its register. The
split of the 1000 ps cycle below uses figures of the first synthesis at SS
and is an estimate until the partition is routed. The routed top's routes
are longer than the 450 um taken here: section 5.4 gives them.

The path from the top into a bank is divided as follows.

===================================== ========= ==============================
Part                                  ps        Side
===================================== ========= ==============================
Top register, clock to output         80        top
One gate ahead of the route           30        top
Route, up to 450 um buffered          150       top
Derate (5%) on the above              13        top
Skew between top and bank registers   30        top
Margin                                97        top
**Input delay at the bank port**      **400**   40% of the period
Port buffer and route to register     80        bank
Setup and uncertainty                 60        bank
Margin                                460       bank
===================================== ========= ==============================

The path from a bank to the top is divided as follows.

===================================== ========= ==============================
Part                                  ps        Side
===================================== ========= ==============================
Bank register, clock to output        80        bank
Route to the port, up to 90 um        40        bank
Uncertainty                           30        bank
Margin                                300       bank
Route, up to 450 um buffered          150       top
Response mux, select and data levels  220       top
Setup, derate and skew                80        top
Margin                                100       top
**Output delay at the bank port**     **550**   55% of the period
===================================== ========= ==============================

The response mux sets the output split, since its select fans out over the
128 key bits of every requester. The update and status ports are driven from
the key expansion and the register file at the west end of the band, and
their last top register must lie within the same 450 um of route of every
bank, or these budgets do not hold.

5.2 Scan links
--------------

Every ``scan_in`` of a partition is driven by a lockup latch that opens on
the falling edge, the top segment's for ``u_bank0`` and the previous
partition's for the others, so its input delay counts from the falling edge.
At 1.0 GHz a link has 470 ps from that edge, after uncertainty. The latch
(120 ps), its route to the port (40 ps) and the top's route (150 ps) take
310 ps of the 350 ps input budget. The 300 ps output budget holds the top's
route and the next partition's route to its first scan flop with setup
(120 ps), 270 ps in all. The ``-min`` delay of 0 from the falling edge gives
every link half a period of hold margin.

5.3 Budgets
-----------

The partition's budgets, as its sign-off configuration holds them, are
listed below.

=============================== ===================== ==========================
Ports                           Input delay           Output delay
=============================== ===================== ==========================
Lookup, replay, key stream      40%, rising edge      55%, rising edge
Release, status, update, MBIST  40%, rising edge      55%, rising edge
``rst_n``                       40%, rising edge      none
``scan_in``, ``scan_out``       35%, falling edge     30%, rising edge
=============================== ===================== ==========================

``scan_mode`` and ``scan_en`` carry the input budget too, but are constant
in every mode. ``bist_mode`` carries the MBIST budget and is timed in
``func`` to the collar muxes, the BIST engine and ``lkp_ready``. ``rst_n`` is synchronous at the partition, since
the top's reset synchronizer drives it from a register.

5.4 Routed boundary paths
-------------------------

``make boundary-top`` reports, for each partition of the routed top, the
worst setup path at SS out of it and into it (static test inputs left
out), with the routed length of the nets along it, the time at the
partition pin and the slack. The table gives run N3 on the parasitics of
its sign-off timing run; times count from the clock edge at the ``clk``
port.

========= ==== ======== ========= ======== =======================================
Partition Side Route um Pin ps    Slack ps Path
========= ==== ======== ========= ======== =======================================
u_bank0   out  609      1019.6    10.4     ``lkp_ready`` to ``u_req_port3``
u_bank0   in   484      1322.0    66.2     ``u_xbar`` to ``rel_slot[0]``
u_bank1   out  301      1029.6    84.0     ``rel_ready`` to ``u_xbar``
u_bank1   in   405      1209.2    145.2    ``u_xbar`` to ``rpl_grant``
u_bank2   out  160      1035.0    104.7    ``rel_ready`` to ``u_xbar``
u_bank2   in   586      1431.3    198.9    ``u_keyexp`` to ``upd_data[11]``
u_bank3   out  372      1038.3    48.8     ``rel_ready`` to ``u_xbar``
u_bank3   in   641      1591.5    45.9     ``u_keyexp`` to ``upd_data[110]``
u_bank4   out  903      1131.6    -45.2    ``key_data[19]`` to ``u_xbar.beat_key``
u_bank4   in   575      1524.8    63.9     ``u_keyexp`` to ``upd_data[31]``
u_bank5   out  474      1062.2    22.8     ``rel_ready`` to ``u_req_port0``
u_bank5   in   394      1454.9    89.1     ``u_xbar`` to ``lkp_cmd[2]``
u_bank6   out  469      1082.4    50.0     ``key_valid`` to ``u_xbar``
u_bank6   in   611      1475.9    51.5     ``u_core_reset_sync`` to ``rst_n``
u_bank7   out  729      1069.8    -7.1     ``upd_ready`` to ``u_keyexp``
u_bank7   in   775      1583.5    72.9     ``u_keyexp`` to ``upd_data[110]``
========= ==== ======== ========= ======== =======================================

The worst routes run 160 to 903 um, against the 450 um of section 5.1, and
the longest belong to the north row, whose pins face the band across the
south row. The partition's side of each budget holds (its own sign-off
passes at 40% and 55%); the longer route falls on the top's side. On N3
the top's side of the two longest paths out of the north row missed, while
the paths into the same partitions kept 64 to 73 ps. The budgets therefore
stay as section 5.3 gives them, and the top's ECO moves each partition's
clock pin by the slack on its two sides (useful skew), which brings a far
partition's outputs earlier at the cost of its inputs' margin. The route
length in the table counts every branch of each net along the path.

6. Exceptions
=============

Neither level has a multicycle path, a clock group or a disabled arc. The
only false paths inside one clock are the scan paths' setup checks outside
shift mode. They rest on a proof: in those modes ``scan_en`` is held at 0,
and sign-off's ``rtl`` check proves each level's netlist equal to the RTL
with ``scan_en`` at 0, in which no scan input reaches a register. The
exceptions are listed below.

==================== ======================================= =====================================
Exception            Commands                                Reason
==================== ======================================= =====================================
Mode pins            ``set_case_analysis`` on                Static test pins of each mode
                     ``scan_mode`` and ``scan_en`` in every  (section 3). ``bist_mode`` switches
                     mode, and on ``bist_mode`` in           only in ``func``, which times it
                     ``shift``, ``capture`` and ``mbist``
TAP crossings        ``set_max_delay 1000                    ``tck`` is asynchronous. The start
                     -ignore_clock_latency`` and             request and the status levels cross
                     ``set_false_path -hold`` between        through two-stage synchronizers, and
                     ``tck`` and ``clk`` or ``aclk``, both   MBIST results are captured only with
                     ways, in every mode                     the synchronized done flag, so each
                                                             path needs only a bound on its skew,
                                                             one core cycle, and no hold check
Scan paths outside   ``set_false_path -setup`` from          No scan flop takes its SI pin while
shift                ``scan_in`` and the top's ``scan_in``   ``scan_en`` is 0, so the scan ports
                     ports, to ``scan_out``, from ``clk``    and the links between partitions
                     into the partitions' ``scan_in`` pins   carry nothing at 1 GHz. Their setup
                     and through their ``scan_out`` pins,    is timed in shift mode, and their
                     in the func, capture and mbist modes    hold in every mode. Links launched
                                                             on ``aclk`` keep their crossing bound
Asynchronous resets  ``set_max_delay 1000                    Both are asserted with no clock at
                     -ignore_clock_latency`` and             the pin, ``rst_n`` into the core
                     ``set_false_path -hold`` from           reset synchronizer and ``trst_n``
                     ``rst_n`` and ``trst_n``, in every      into the TAP flops, as IEEE 1149.1
                     mode                                    requires
==================== ======================================= =====================================

7. Derates
==========

Cells and nets take 5% early and late derates at both levels. The SRAM
(``fakeram_256x128``) has a typical Liberty view only, so in the partition
its delays and its setup and hold checks take 10%, and every timing that
rests on it is an estimate.

8. Partition timing views
=========================

The partition's Liberty views are written from ``ktr_bank_func_view.sdc``,
one corner in each session. The view files leave out
``set_driving_cell``, because the abstract would otherwise add the driver's
delay to every arc. The model is written from ``func``, which leaves ``bist_mode`` free, so
the views carry its arcs. That is sufficient because every other boundary
path is a register path and ``scan_mode`` and ``scan_en`` are held at the
top in every mode.

9. Floorplan check
==================

``scripts/check_floorplan.tcl`` holds a placed layout and the flow's routing
layer setting to the floorplan and scan targets. It reads the DEF with the
kit's and the macros' LEF files, and fails on any fault.

The targets that it holds are listed below.

=================== =============================== ============================
Target              ``ktr_bank``                    ``ktr_top``
=================== =============================== ============================
Utilization         56% +- 3 points, cells, taps    reported only
                    and SRAMs over the core
Core aspect         2:1 within 2%                   none
Macros              SRAMs MY, R0, MY, R0 from west  partitions R0 in two rows,
                    to east, outer ones flush with  ``u_bank0`` to ``u_bank3``
                    the core edge, inner pair back  south, channels at most
                    to back, pins facing a logic    10 um
                    column
Keep-outs           no row or cell within one site  no cell over a partition
                    and one row of an SRAM
Ports               all on the south edge, on M5    requester, response,
                                                    completion, ``clk``,
                                                    ``rst_n`` south; injection,
                                                    ``aclk``, AXI4-Lite west;
                                                    TAP and scan north
Layers              signals to M6, supply to M6     signals to M7, supply to M9
Scan                every flop a scan flop, 16      as the partition, except
                    chains within one flop, each    the TAP and the reset
                    ending on a lockup latch        synchronizers; each chain
                                                    through ``u_bank0`` to
                                                    ``u_bank7`` after a lockup
                                                    latch, ending on one
                                                    rising-edge flop
Clock gates         at least one                    at least one
=================== =============================== ============================

At the top, the block chains are balanced with the partition's chain
lengths, which the partition check writes out. ``make test-check-floorplan``
runs the check on a partition layout with an SRAM turned R0, a port on the
north edge and a flop without scan, and passes only if the check rejects it
for these faults.
