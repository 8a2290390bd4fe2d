.. ---------------------------------------------------------------------------
.. 014_eco.rst : release 1.3 made in metal from spare cells, run 014
.. ---------------------------------------------------------------------------

Run 014: residual saturation flag in metal
==========================================

Release 1.3 adds a sticky, write-1-to-clear flag per branch, ``BR_STATUS``
bit 6 (specification, Section 8.5), so that a host that polls sees every
residual that clipped. It is made as a block is changed after its base
masks: from spare cells that release 1.2 placed, on the unchanged base
layout, with the patched netlist proved equal to the changed RTL. Closure
run 014 (a fresh clone of commit 28579b5 in the project's folder,
``THREADS=8 make signoff SIGNOFF_ARGS=--record``, 102 minutes) rebuilt the
base, signed it off as before (SIGNOFF PASS, 28 passed), applied the patch
and signed off the change (SIGNOFF PASS, 29 passed). The run stopped after
that second verdict, at the views timing report, which looked up the wrong
DEF among the sign-off's inputs (Section 8). It was fixed in commit
0b394ee, and the steps that followed were run by hand on run 014's
layout and passed.

1 The change
------------

The RTL change is the only one of the release: one register per branch in
the monitor, set when a residual of that branch is formed saturated
(``res_valid`` and ``res_sat`` of the branch's sum), cleared when the
register block decodes a write of ``BR_STATUS`` of that branch with bit 6 at
1 in its access cycle, and cleared by a core reset. A saturation in the
clearing cycle wins. The flag is read in bit 6 of the status word, beside
the refused flag. The RTL of release 1.2 stays in ``rtl/``, and the change
stands in ``eco/rtl.patch``; the model and the bench stand in
``eco/model.patch`` and ``eco/bench.patch``, and ``make eco-src`` applies
all three to a copy under ``build/eco/src``.

2 The base
----------

No digest of release 1.2's final DEF had been committed. The release commit
91e8113 was rebuilt from a clean clone at eight threads (``make signoff
SIGNOFF_ARGS=--release``, then ``make views``), and the rebuild was
accepted because all of the following agree:

* The final DEF's SHA-256 is 1af6549ab85ab16c211ed1f7f3c4a17e9ae97c0f598ea963e2eebf9526cfb317,
  the same as that of run 013's final DEF, which was still on the machine.
* The rebuild's sign-off gave SIGNOFF PASS, 29 passed, and every one of
  the 17 figures of ``runs/signoff.csv`` equal to run 013's, to the last
  digit of the report (only the run time of the RTL simulation differed).
* The twelve views have the sizes that run 013's record lists, to the byte.
* The tool versions are those that the tools README lists.

The digest is committed in ``eco/base.sha256``. ``make patch`` checks it
before it touches the database and stops on any difference.
``base-digest-fails``, run by ``make signoff``, moves one coordinate of the
die area in a copy of the DEF and must see the check fail; in run 014 it
reported ``FAILED``, as it must. The base was rebuilt three more times at
later commits (the project's own build twice, run 014 once) and gave the
same digest each time. Release records keep the final DEF's digest from
now on.

3 The patch
-----------

The patch table ``eco/patch.tsv`` uses 20 spares of six clusters and moves
three pins of design cells. The table below gives each cell, its part of
the change and the nets on its pins. Nets named ``eco_*`` are new; the
others are nets of release 1.2.

==========================  ========================================  ==================================================
Cell                        Part                                      Pins
==========================  ========================================  ==================================================
``spare_c036_nand2_0``      RX0 residual formed saturated, low        A ``_024150_`` (res_sat), B ``net1712``
                                                                      (res_valid), Y ``eco_saturation_event_n_0``
``spare_c023_buf_0``        RX1 saturation carried to the monitors    A ``_039345_``, Y ``eco_residual_saturated_1``
``spare_c072_nand2_0``      RX1 residual formed saturated, low        A ``eco_residual_saturated_1``, B ``_027946_``,
                                                                      Y ``eco_saturation_event_n_1``
``spare_c083_nand2_0``      ``BR_STATUS`` written, low                A ``_074631_``, B ``_080939_``,
                                                                      Y ``eco_status_write_n``
``spare_c083_nor2_0``       written with bit 6 at 1                   A ``eco_status_write_n``, B ``_042343_``,
                                                                      Y ``eco_clear_write``
``spare_c083_inv_0``        the same, low                             A ``eco_clear_write``, Y ``eco_clear_write_n``
``spare_c083_nor2_1``       RX0 flag clear                            A ``eco_clear_write_n``, B ``_042546_``,
                                                                      Y ``eco_saturated_clear_0``
``spare_c083_nand2_1``      RX1 flag clear, low                       A ``eco_clear_write``, B ``_042546_``,
                                                                      Y ``eco_saturated_clear_n_1``
``spare_c083_inv_1``        RX1 flag clear                            A ``eco_saturated_clear_n_1``,
                                                                      Y ``eco_saturated_clear_1``
``spare_c072_oai22_0``      RX0 flag set or kept                      A1 ``eco_saturated_n_0``, A2
                                                                      ``eco_saturated_clear_0``, B1 and B2
                                                                      ``eco_saturation_event_n_0``,
                                                                      Y ``eco_saturated_kept_0``
``spare_c072_inv_0``        the same, low                             Y ``eco_saturated_kept_n_0``
``spare_c072_nor2_0``       RX0 next state with core reset            A ``_013961_`` (reset), B
                                                                      ``eco_saturated_kept_n_0``,
                                                                      Y ``eco_saturated_next_0``
``spare_c072_flop_0``       RX0 flag register                         D ``eco_saturated_next_0``, CLK
                                                                      ``clknet_leaf_278_clk``, SE ``net6856``, SI
                                                                      ``net39173``, QN ``eco_saturated_n_0``
``spare_c073_oai22_0``,     RX1 flag, as for RX0                      reset from ``net7094``, CLK
``_inv_0``, ``_nor2_0``,                                              ``clknet_leaf_271_clk``, SE ``net6799``, SI
``_flop_0``                                                           ``net39831``, QN ``eco_saturated_n_1``
``spare_c078_oai22_0``      flag of the addressed branch              A1 ``_088586_``, A2 ``eco_saturated_n_0``, B1
                                                                      ``_088594_``, B2 ``eco_saturated_n_1``,
                                                                      Y ``eco_status_saturated``
``spare_c072_nand2_1``      bit 6 of the status read, low             A ``_080940_`` (offset 4), B
                                                                      ``eco_status_saturated``,
                                                                      Y ``eco_status_saturated_n``
``spare_c078_nand2_0``      read data bit 6, next state               A ``_093899_``, B ``eco_status_saturated_n``,
                                                                      Y ``eco_read_data_next_6``
``trip_count[4]`` (RX0),    scan input after the new flip-flop        SI ``eco_saturated_n_0``, ``eco_saturated_n_1``
``last_complete[1]`` (RX1)
``host_read_data[6]``       read data takes the flag                  D ``eco_read_data_next_6``
==========================  ========================================  ==================================================

The read path joins the status read where the refused flag does: the flag
of the addressed branch, gated by the offset-4 decode, is ORed into the
next state of ``host_read_data[6]`` by the NAND pair in place of the old
inverter, which is left driving nothing. Each flip-flop holds its register
in the RTL's polarity (``QN`` is the inverted flag), takes its clock from
the leaf of the nearest design flip-flop, and is stitched into chain 4 in
front of a flip-flop on the same leaf whose scan input came through a hold
buffer, so the net that loses that scan input is only that buffer's output.
Gates were placed in the clusters nearest the nets that they read, after a
first trial placed the clear decode and the RX1 event gate 30 to 49 um from
their sources and the router took those branches up to M7.

``eco/registers.tsv`` names the two flip-flops for the own equivalence
check, which points the synthesis ladder's two new registers at them. With
the ladder unchanged the search found no relation between the registers
(INCONCLUSIVE, with the patched RTL's synthesis stages and with release
1.2's). With the move the patched netlist was proved EQUIVALENT to the
patched RTL in under a minute, and a netlist with the RX0 gate's set and
clear inputs swapped did not pass (INCONCLUSIVE after 787 s of its 900 s
budget).

4 Routing and masks
-------------------

The patch stage cleared dont_touch on the 20 spares and the tie nets they
left, and on nothing else, routed the 20 new nets and the 11 nets that lost
a pin (the tie nets, the two scan hops and the inverter's output) on M2 to
M4, and kept the wires of the 18 nets that only gained a pin, adding a
branch. All 106,809 other nets were held during the route. The detailed
route ended with 0 violations and the antenna check with none. The table
below is ``scripts/wire_changes.py`` on the base and patched DEFs.

=====  ============================  ==========================================
Layer  Nets whose wiring changed     Note
=====  ============================  ==========================================
M1     48                            via enclosures at cell pins
M2     51                            every touched net
M3     44
M4     30
M5     7                             branches of existing nets
M6     2                             ``_042546_``, ``_080939_``
M7     2                             ``_042546_``, ``_080939_``
V1     48
V2     44
V3     30
V4     7
V5     2
V6     2
=====  ============================  ==========================================

The masks M1 to M7 and V1 to V6 change. M8, M9, V7, V8, V9 and Pad, the
grid and every cell, tap and filler stay as released. M1 and V1 change with
every spare that is used, because a spare's pins lie on M1 and the via to
them carries an M1 enclosure, so the specification (Section 13.4) and the
integration notes (Section 7.2), which said that M1 stays, were corrected.
Three ways of keeping M5 to M7 were tried and none is used: holding the
existing nets to M2 to M4 made the router route them anew and remove their
upper wires; blockages on M5 to M7 over the die made it reroute 27,830 held
nets; moving the gates nearer their sources cut the nets with new M5 to M7
wire from 12 to 7, and from 6 to 2 on M6 and M7.

The sign-off's frozen check against the base's final DEF passed 14 of 14
items: ``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` kept, the last with the two new flip-flops
under ``except``, and the layers M8, M9, V7, V8, V9 and Pad untouched.

=================  =====
Frozen figure      Value
=================  =====
cells_added        0
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      51
=================  =====

5 Against release 1.2
---------------------

The figures of run 014's two sign-off runs, the base (release 1.2, equal to
run 013) and the change, and of the own reports:

=====================================  ==============  ==============
Figure                                 Base (1.2)      Change (1.3)
=====================================  ==============  ==============
Setup slack at SS, functional (ps)     +10.3           +10.3
Setup slack at SS, shift (ps)          +7,478.2        +7,478.2
Hold slack at FF (ps)                  +18.0           +18.0
Hold slack at SS (ps)                  +47.1           +47.1
Clock slew at TT, skew (ps)            22.7, 25.8      22.7, 25.8
Power, workload at TT (mW)             71.817          71.821
Static IR drop                         1.45%           1.45%
Standard-cell leakage at SS (uW)       307.3           307.3
Vt mix: SLVT, RVT                      1.0%, 85.2%     1.0%, 85.2%
Placed cells, cell area (um2)          103,074, 14,616.8   the same
Registers                              12,774          12,776
Wire length (um), vias                 720,096, 1,123,502  720,665, 1,123,829
Timed endpoints                        65,158          65,168
Synthesized cells (files.synth)        89,956          90,659
Scan chain 4                           1,813           1,815
``clk`` sinks                          12,697          12,699
=====================================  ==============  ==============

The change cost 569 um of wire, 327 vias and 4 uW of workload power, the
two flags' flip-flops and their new nets. Timing, leakage, the Vt mix and
the IR drop did not move. The synthesized netlist of the patched RTL, which
``equiv`` compares and ``size`` counts, has 703 more cells than release
1.2's. The layout does not use that netlist, and where synthesis spent the
cells was not examined.

6 Paths
-------

Every path through the new nets, setup at SS and hold at FF, from the patch
stage's timing on the open extractor's parasitics (flow
``build/flow/patch/patch_paths.tsv``; its worst figures matched the
sign-off's to 0.3 ps):

===============================  =========  ========  ============================================
Net                              Setup SS   Hold FF   Worst setup end
===============================  =========  ========  ============================================
``eco_read_data_next_6``         +52.6      +83.6     ``host_read_data[6]``
``eco_status_saturated(_n)``     +140.6     +83.6     ``host_read_data[6]``
``eco_clear_write``, clears      +182.4     +125.1    RX1 flag
``eco_saturated_kept`` and next  +182.4     +63.3     RX1 flag (hold at the RX0 flag)
``eco_saturation_event_n_0``     +317.0     +120.6    RX0 flag
``eco_saturation_event_n_1``     +328.5     +84.7     RX1 flag
``eco_saturated_n_0``            +515.8     +40.0     hold at ``trip_count[4]``, scan input
``eco_saturated_n_1``            +484.4     +50.3     hold at ``last_complete[1]``, scan input
===============================  =========  ========  ============================================

No spare buffer or gate was needed for hold or setup. The five worst setup
paths of the functional mode at SS and the five worst hold paths at FF of
the change's sign-off are those of release 1.2, with the same slacks:

=====================================================  ================================================  ========
Start                                                  End                                               Slack ps
=====================================================  ================================================  ========
``gen_branch[1].gen_lane[2].u_lane.operand_factor[7]``  ``..._lane[2].u_lane.product_sum[17]``            +10.3
``gen_branch[1].gen_lane[3].u_lane.delta_q[4]``         ``..._lane[3].u_lane.lane_coef[36]``              +10.4
``gen_branch[1].u_selector.lane_cand[9]``               ``gen_branch[1].u_selector.rank_before[23]``      +10.4
``u_reg_cdc.host_write_data[18]``                       SRAM CK1 of RX1                                   +10.4
``u_delay.read_address[0]``                             ``u_basis_gen.product_high[77]``                  +10.5
``gen_branch[1].gen_lane[0].u_lane.operand_basis[3]``   ``..._lane[0].u_lane.operand_basis[11]`` (hold)   +18.0
``gen_branch[1].gen_lane[3].u_lane.product_carry[0]``   ``..._lane[3].u_lane.product[7]`` (hold)          +18.0
``u_basis_gen.a4[28]``                                  ``u_basis_gen.a4[15]`` (hold)                     +18.7
``gen_branch[0].u_spectrum.square_parts_i[38]``         ``..._spectrum.square_parts_i[41]`` (hold)        +19.2
``u_slot.output_entry[49]``                             ``u_slot.ring_data[103]`` (hold)                  +19.3
=====================================================  ================================================  ========

7 Own checks
------------

Every own check of ``make signoff`` passed on both layouts in run 014. On
the change: the floorplan check with the patch table (chain 4 of 1,815
flip-flops with the 2 used spares, 198 spares unused and tied), the clock
report (12,699 ``clk`` sinks, 38.2 ps of skew at SS, within 60), the
insertion report (``clk`` mean 385.8 ps at SS, 2 used spares counted as
sinks), the Vt-mix and leakage reports (unchanged), the abstract and GDS
notch checks, the equivalence of the patched netlist (EQUIVALENT, 813
compare points, 2 used spare flip-flops counted as registers), the scan
shift through all chains (lengths read from the patched netlist, 1,815 for
chain 4) and the four-state checks on the patched RTL and netlist. The
views timing agrees with the sign-off within 3.6 ps, as in release 1.2.

8 Recorded figures and what failed
----------------------------------

``--record`` left the base's 17 figures of ``runs/signoff.csv`` unchanged
and added 17 for the change (``pimc_patch``). Of those, five differ from
the base's: excepted_endpoints 38,778 (38,772) and timed_endpoints 65,168
(65,158) for the two new registers and their read and scan paths,
power_mw 71.8207 (71.8169), synth_cells 90,659 (89,956) and
wire_length_um 720,665 (720,096), for the reasons of Section 5.

The run stopped after the change's SIGNOFF PASS: ``views-timing`` looked
for ``build/flow/final/pimc.def`` among the sign-off's inputs, which the
patch configuration reads as the frozen start, found the base's digest and
reported another layout. The Makefile now names the judged layout's DEF.
``make views-timing`` and the insertion reports were then run on run 014's
layout and passed. The run's bench was that of commit 28579b5; the held
result added to ``+case=swap`` for seed-1 mutant 113 (commit eaaba6a) came
after it, and the release run carries it.

9 DRC draws
-----------

The sign-off's drc check draws 106 of the die's 529 windows. On the patched
layout it was run again with the seeds of release 1.2 (2 to 23 and 31), two
at a time in the main checkout, whose patched DEF is byte for byte run
014's (its merged GDS differs in header dates), while the closure and
release runs went on (22:29 to 02:04). Seeds 21 and 22 stopped on a full
disk and were run again. ``make drc-windows`` gave the union with run 014's
own draw, and ``DRC_PRUNE=1`` deleted the clips afterwards.

=====================================  =====  =======  ====  =====
Runs                                   drc    Windows  New   Union
=====================================  =====  =======  ====  =====
run 014, the change's own draw         pass   106      106   106
seeds 2 to 9                           pass   104-106  200   306
seeds 10 to 23 and 31                  pass   104-106  24    330
=====================================  =====  =======  ====  =====

Every draw passed. The 24 draws cover 330 of the 529 windows, as on release
1.2: 121 undrawn windows lie in the empty notch, 39 hold an SRAM and fill
or taps at most, 6 fill and taps only, and 33 hold logic cells. Of the 59
windows through which the touched nets run, 56 were drawn. The three left,
(5,7) to (5,9), hold touched wiring beside the middle SRAMs and stay
unchecked by the deck.

10 Picture
----------

``014_patch.png`` shows the patched layout: cells grey, SRAMs green, unused
spare clusters dark red, the 20 used spares yellow and the whole wiring of
the 49 touched nets cyan, drawn larger than it is.

.. image:: 014_patch.png

11 Not checked
--------------

* No mutant of the three draws lands in the new logic; its lines and
  branches are covered in full, and mutants planted by hand there (priority,
  reset, decode, bit position, timing) were each caught by the bench.
* The exact-cycle sweep of the bench avoids ``reg_clk`` edges that coincide
  with ``clk`` edges, so the specification's clause on such an edge is not
  exercised.
* The M5 to M7 changes of seven nets (Section 4) stand; a change that must
  keep those masks would need its gates within a few microns of its
  sources.
