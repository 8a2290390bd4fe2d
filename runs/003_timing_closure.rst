.. ---------------------------------------------------------------------------
.. 003_timing_closure.rst : frozen RTL from synthesis to GDS, timing closure
.. ---------------------------------------------------------------------------

Run 003: frozen RTL to GDS and timing closure
=============================================

The RTL of commit b30c8b9 (the reworked lane multiplier and basis
generator, the spectrum clock gate enabled from registers only and every
output registered) was taken from synthesis to GDS twice. The first build used the flow of run
002 unchanged and missed setup at SS by 120 ps on 556 endpoints. The second
build, with the changes of Section 2, meets every path between registers
with at least 10 ps at SS in the flow's own timing (an SRAM write data pin
with 0.8 ps) and leaves only the FFT return port into the spectrum squarer,
which the layout cannot mend.

1 Cause
-------

Synthesis rated the lane coefficient loop (``u_lane.delta_i`` to
``u_lane.lane_coef``) 154 ps short of the clock by its layout estimate. A
clock missed by over 15% makes synthesis aim every path at the period that
the worst one reaches, so the lanes, the basis generator, the monitors and
the selectors were all built for about 1,060 ps. After placement the
coefficient loop itself met, but the final layout still had 65 groups of
failing register paths, 59 of them with 650 to 780 ps of logic, which repair
at SS could not bring under the 904 ps clock. Synthesis now builds for the
least period at high effort, which reaches 880 ps by the estimate for 4%
more cell area. The figures of the two netlists are given below.

======================  ===========  ===========
Figure                  Balanced     Speed
======================  ===========  ===========
Cells                   86,306       90,964
Cell area (um2)         11,961       12,491
Estimated period (ps)   1,058        880
RVT / LVT (%)           81.5 / 18.5  63.0 / 37.0
======================  ===========  ===========

The outline follows from the second netlist at 53% over the L (box side
221.40 um, core of the L 36,050 um2).

2 Flow changes
--------------

The changes below were made for the second build.

- Setup repair goes on with the ends within reach when a few miss the clock
  by far (the layout tool's repair settings in ``tools/layout_hooks.tcl``),
  so that the FFT port paths do not hold back the repair of the others.
- Repairs from the clock tree on aim at 10 ps of setup slack, and SLVT is
  free in the repairs on global routes, on extracted parasitics and in the
  ECO round. SLVT ends at 2.0% of the cells.
- The sink slew aim of the tree is 40 ps at SS instead of 50.
- Each SRAM clock pin (25 fF) now has a BUFx8 of its own beside the driver
  of the register leaf that it joins, fed from the net above that driver.
  Hung directly on a leaf 33 to 40 um away, the pin slowed the clock edges
  of every register on that leaf to 89 ps at SS. With the buffer fed from
  the leaf itself, the SRAM was clocked 45 ps after its leaf and the skew
  reached 84 ps, so the buffer takes the leaf driver's place instead.

3 Results
---------

The flow's own figures of the second build at each stage are given below
(SS for setup, the worse of SS and FF for hold, extracted parasitics from
routing on). Area is the standard cell area from the LEF views, without
taps, fill and macros. The synthesis slack is the layout estimate.

==============  ========  =========  =========  ========  =====  ========  =======
Stage           WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area      Cells
==============  ========  =========  =========  ========  =====  ========  =======
Synthesis       24                                               12,491    90,964
Placement       -28.6     -295       13.3                        13,823    96,045
Clock tree      -73.8     -1,501     15.0                        14,286    99,863
Global route    -68.6     -1,333     15.0       0                14,411    101,300
Detailed route  -64.5     -1,173     17.7       0         0      14,632    104,068
ECO round       -64.6     -1,182     17.7       0         0      14,658    104,388
Final           -64.6     -1,182     17.7       0         0      14,658    104,388
==============  ========  =========  =========  ========  =====  ========  =======

The table below sets the final figures against those of the first build and
of run 002.

===============================  ==========  ============  ============
Figure                           Run 002     First build   Second build
===============================  ==========  ============  ============
WNS at SS, all paths (ps)        -33.9       -119.9        -64.6
WNS at SS, register paths (ps)               -88.8         +10.8
WNS at SS, SRAM inputs (ps)                                +0.8
TNS at SS (ps)                   -355        -16,580       -1,182
Failing endpoints at SS                      556           36
Hold, worse of SS and FF (ps)    14.1        2.5           17.7
SLVT (%)                         3.5         5.5           2.0
Clock slew at SS, max (ps)       90.4        77.8          63.9
Clock skew at SS (ps)            43.9        35.7          38.6
Cell area (um2)                  17,043      14,190        14,658
===============================  ==========  ============  ============

Global route left no gcell edge over its physical tracks, and 35 edges over
the capacity after the 25% adjustment (139 in the first build). The routed
layout is in ``003_route.png`` and the estimated congestion map in
``003_congestion.png``. The hottest places are the notch corner, where the
transmit pins meet the basis generator, and the channel between the
delay-line SRAMs.

The clock figures of the final layout, from ``make clock-report``, are given
below (late rising arrival at the sinks, in ps). The shift mode gives the
same figures.

======  ========  ======  =============  ====  ========
Corner  Clock     Sinks   Latency        Skew  Slew max
======  ========  ======  =============  ====  ========
SS      clk       12,633  412.4 - 451.1  38.6  63.9
SS      reg_clk   83      115.8 - 119.2  3.4   18.0
FF      clk       12,633  221.2 - 245.3  24.1  41.2
FF      reg_clk   83      60.2 - 62.9    2.7   9.3
======  ========  ======  =============  ====  ========

4 The FFT return port
---------------------

Every failing path starts at the I half of an FFT word and ends in the
spectrum squarer: ``s_fft_tdata[15:0]`` into
``gen_branch[0].u_spectrum.square_parts_q`` and ``s_fft_tdata[47:32]`` into
``gen_branch[1].u_spectrum.square_parts_q`` (36 ends in the flow's timing,
33 at sign-off). In the accept cycle
of a beat the squarer takes ``fft_data[15:0]`` straight from the port,
selected against ``beat_q`` by ``start_beat`` and the operation step, and
forms the three byte products of ``square_parts`` into the enabled register.
The worst path of the final layout is quoted below.

.. code-block:: text

   0.6  423.7 ^ gen_branch[1].u_spectrum.excess[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
 450.0  873.7 v input external delay
  11.9  885.7 v s_fft_tdata[42] (in)
  27.7  913.3 v input86/Y (BUFx6f_ASAP7_75t_SL)
         ...    17 SLVT gates: select, AND-OR, full adders, OAI21
  12.0 1270.6 ^ remap9433/Y (OAI21x1_ASAP7_75t_SL)
   1.0 1265.9 ^ gen_branch[1].u_spectrum.square_parts_q[29]$_SDFFE_PP0P_/CLK (SDFHx3_ASAP7_75t_R)
 -27.0 1238.9   clock uncertainty
 -32.9 1206.0   library setup time
        -64.6   slack (VIOLATED)

The input delay of 450 ps counts from the mean clock arrival at the
registers, while the squarer's registers are timed on the early clock edge,
53 to 62 ps before it (the 5% derates on a tree of about 420 ps). That
leaves some 340 ps for the port buffer, the select and an 8x8 product, which
take 385 to 403 ps with every cell in SLVT. With ideal clocks at placement
these paths already missed by 28 ps, and neither the repair settings nor
evening out the tree closed them. The miss can only be mended in the RTL,
for example by registering ``fft_data[15:0]`` in the accept cycle, as
``beat_q`` holds the Q half, and squaring both halves from registers. The
RTL now does so (commit 719fb78): the beat is registered as it arrives and
both parts are squared in the next cycle.

5 Sign-off
----------

The whole sign-off ran on the final GDS and DEF with four cores in 42
minutes, with ``--record``, and ended SIGNOFF FAIL with 23 checks passed and
slack open. The layout, logic and bench checks all passed: placement,
macros, grid, routing (0 router markers), drc (0 markers), lvs, parasitics,
electrical, clocks, sdc, constrained, exceptions, crossings, equiv, rtl,
bench, coverage, mutants and goals. Its figures are given below.

==========================  ==============
Figure                      Value
==========================  ==============
setup_slack_ns (func, SS)   -0.0625
setup_slack_ns (func, TT)   0.0730
hold_slack_ns (func, FF)    0.0176
hold_slack_ns (func, SS)    0.0370
clock_latency_ns (SS)       0.402
clock_skew_ns               0.022
port_skew_ns                0.012
clock_slew_ps (TT)          22.4
cell_area_um2               14,658
placed_cells                104,388
utilisation_pct             42.5
wire_length_um              692,125
power_mw                    72.4
ir_drop_pct                 1.46
drc_violations              0
bench_latency_cycles        16
==========================  ==============

The checks that did not pass are listed below with their cause.

===========  ===============================================================
Check        Cause
===========  ===============================================================
slack        setup/func/SS: -62.5 ps, 33 of 38,678 ends, -1,053 ps in all;
             the FFT return port into the squarer (Section 4), listed as
             pending for this run
gatesim,     nothing failed under their rows of the pending list, which
power, ir,   were written before the testbench was in the tree and before
record       the first recorded run; the rows are removed
===========  ===============================================================

Apart from the squarer paths, sign-off reads the register paths at +16.8 ps
and more, ``s_fft_tvalid`` into ``u_spectrum.total_high`` at +3.6 ps and the
write data of the checkpoint SRAM of RX1 at +8.5 ps, which the flow read at
+0.8 ps. The flow's worst slack (-64.6 ps) is 2.1 ps below sign-off's. The
clock slew at the typical corner fell from 59.8 ps in run 002 to 22.4 ps.
The project's own checks of the final
layout passed in ``make signoff``: the Vt mix (SLVT 2.0%, RVT 70.9%, every
flip-flop, clock gate and clock buffer RVT), the floorplan check, the clock
report, the abstract check, the scan shift of all eight chains and the
four-state reset check on the final netlist.

6 Hand-off
----------

The abstract written by ``make views`` keeps its obstructions to the L:
each blockage over the whole box is cut into a rectangle over the southern
half and one over the northwest quadrant, and ``make check-abstract`` fails
on any obstruction or pin shape in the notch (it fails on
``tests/cases/abstract_bad.lef``). Signal pins are on M4 on the west edge
and the notch's vertical edge and on M5 on the north and south edges and
the notch's horizontal edge. The integration notes now give these layers,
and the check holds the pins to M4 and M5.

7 Not checked
-------------

The pending list of this run, reduced to the slack row, was not judged by
another whole run. ``make ci`` was not run as a whole after these changes, and its
equivalence step was not rerun on the new placement, though the sign-off's
own equivalence check passed on the routed netlist. The ECO round routed
842 nets again but gained nothing, as only the squarer paths were left to
it. Hold at the FF
corner is 17.6 ps inside the block; the chip's own hold margin at the macro
is left to the integration.
