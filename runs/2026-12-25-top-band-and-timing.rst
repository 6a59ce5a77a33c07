.. ===========================================================================
.. 2026-12-25-top-band-and-timing.rst : ktr_top band height and placed timing
.. ===========================================================================

=====================================
ktr_top Band Height and Placed Timing
=====================================

1. Run
======

The top was placed with the partition's abstract and slow-corner model from
``2026-12-25-bank-placement`` (48 slots), at SS with the functional
constraints and ideal clocks. ``scan_en`` is free; ``scan_mode`` stays held,
because it also switches the AXI4-Lite domain to ``clk``, and freed it
timed every ``aclk`` input against ``clk`` (a 1.0 ns input budget into a
1.0 ns capture).

The partitions are 204.07 x 103.14 um. Their origins step by 213.888 um,
a multiple of 0.192 um on which the M5 and M7 tracks meet, so the vertical
channels are 9.82 um and the channel between the rows 10.00 um. The band
height is set by the top's cell area over a density, and this run chose
that density.

2. Band height
==============

The band was first sized at 25 % density. The trial global route after
detailed placement overflowed on the horizontal layers, where the crossbar
buses and the partitions' key streams run along the band::

   M2   1427029   863076   60.48%   13 / 0 / 205909
   M4   1272283   880293   69.19%   13 / 0 / 218789
   M6    844197   657004   77.83%   31 / 0 / 219798

The table below gives the three heights tried. At 9 % the band routes with
no overflow, and the die is 847.96 x 280.80 um, or 281.88 um with the
north strip of section 5.

========== ============ =========== =========== ========= ===========
Density    Band height  Die height  Overflow    WNS (ns)  TNS (ns)
========== ============ =========== =========== ========= ===========
25 %       22.41 um     241.1 um    655,707     -0.280    -202.7
12 %       46.71 um     265.4 um    4,352       -0.273    -186.4
9 %        62.10 um     280.8 um    0           -0.230    -23.8
========== ============ =========== =========== ========= ===========

3. Timing
=========

At 62.10 um the worst paths were the scan links between partitions, timed
at the core clock with ``scan_en`` free (``u_bank3/scan_out`` to
``u_bank4/scan_in``, -230 ps, across the die), then the north-row
partitions' outputs into the crossbar. The changes below closed them.

=================================================== ========= ==========
Change                                              WNS (ns)  TNS (ns)
=================================================== ========= ==========
Band at 62.10 um                                    -0.230    -23.8
Shift paths bounded by the shift period             -0.071    -17.7
Partition output buffers kept at BUFx6f             +0.002    0
Top chains stitched, chain-end flops with D tied    0.000     0
North strip rows kept at full length                -0.014    -0.7
=================================================== ========= ==========

The chain-end flops first took D from the last partition's scan output as
well as SI, which made a functional half-cycle path across the die
(-81.5 ps into ``scan_tail_5``); their D is now tied low. The taps' halo
then cut the north strip down to the 5.8 um over the channel, and two of
the sixteen chain-end flops were legalized into the band; without the halo
the strip holds all of them. That last run is the one reported, with a
global-route overflow of 2.

The paths within 30 ps of the clock in the reported run, by start and end,
are listed below. The worst is the RTL path from a north-row partition's
``rpl_valid`` through the crossbar's replay grant into its lookup
registers, which takes 250 ps in the partition, about 370 ps of buffered
route to the middle of the band, and 15 gates of grant logic in the same
cycle. It is within the target but holds no margin for the tree and the
routing, and a register on ``rpl_valid`` at the top would relieve it.

=============================================== ======= ==============
Path                                            Ends    Slack (ps)
=============================================== ======= ==============
``u_bank4`` to ``u_xbar.lkp_nsid``              195     -14.2
``u_bank4`` to ``u_xbar.lkp_cmd``               84      -14.0
``u_bank4`` to ``u_xbar.lkp_slot``              34      -10.6
``u_keyexp.window`` to ``u_bank7/upd_data``     2       -6.4
``u_bank4`` to ``u_req_port*.req_full_q``       4       -4.2
``u_bank7`` to ``u_keyexp.window``              10      5.5
``u_bank4`` to ``u_xbar.channel_busy_q``        7       12.6
``u_bank6/sts_data`` to ``u_axi_regs``          1       20.3
``u_unwrap.u_aes_dec.state`` round loop         5       26.8
=============================================== ======= ==============

4. West end of the band
=======================

Left to the placer, the injection, unwrap, key-expansion and AXI4-Lite
units settle at 264 to 296 um from the west edge of the 846 um band, the
TAP and BIST controller at 381 um and the crossbar at 462 um. Holding the
first group to the west quarter by an inclusive region cost 292 ps, since
repair buffers join no region and the north-row outputs and the
injection inputs lost their short ways (WNS -0.290 ns, TNS -431 ns). The
region was taken out again.

5. Scan chains
==============

The top's flops, all but the TAP's and the reset synchronizers', are
swapped for scan flops and stitched after global placement. Each block
chain is listed below by its parts; the sixteen are equal within one flop.

=============== =============== ========================= ============
Chains          Top segment     Partitions                Block chain
=============== =============== ========================= ============
0 to 14         401 flops       8 x 305 flops             2,842
15              408 flops       8 x 304 flops             2,841
=============== =============== ========================= ============

Each count includes the chain-end flop. The 404 flops of the AXI4-Lite
tree lead the order, so chain 1 alone crosses from that tree to the core
tree and has a second lockup latch. The chain-end flops stand in a strip of
four rows above the north row of partitions, 60 um wide around the middle
channel, which placement keeps out of until they are in.

6. Not checked
==============

Nothing was routed, the tree was not built, and hold was read at SS with
ideal clocks only. The chains were traced through the layout, but not
simulated.
