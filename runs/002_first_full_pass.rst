.. ---------------------------------------------------------------------------
.. 002_first_full_pass.rst : first pass from RTL to GDS and sign-off
.. ---------------------------------------------------------------------------

Run 002: first full pass to GDS
===============================

The RTL of run 001 was taken through clock tree, routing, an ECO round and
the final layout to GDS, with the hand-off views, and judged by the whole
sign-off. The aim was a first figure for every check, not closure.

1 Flow changes
--------------

The clock tree is built from RVT buffers (BUFx4 to BUFx12) with a 30 ps skew
bound, a 50 ps sink slew aim at SS and the clock wire model of M5. The six
SRAM clock pins leave the clock net for the build and join the nearest
register leaf after it. The SDC is then read again, so that the port budgets
follow the tree, and setup is repaired at SS and hold at SS and FF with a
15 ps margin.

Several faults of the earlier stages came up on the way and were mended:

- The SLVT flavours of the scan flops were free during the SLVT repair, and
  the Vt recovery moved them on to LVT, which left 1,385 flops off RVT. They
  are now barred, and ``scripts/vt_mix.py --check`` fails on any flip-flop,
  clock gate or clock buffer that is not RVT (it fails on the placement of
  run 001).
- ``scan_en`` was bounded by the one-period crossing bound, which counts the
  tree's mean latency at the port (about 440 ps) against 904 ps. Repair then
  built a 12-stage SLVT inverter chain for it and still missed by 157 ps. It
  now has a bound of two core periods of its own.
- The SRAMs at the die's edges sat half an M4 pitch off the track grid, and
  the router found no access to 764 of their pins (DRT-0073). Macros now
  snap to a multiple of 0.048 um in y.
- Block pins were off the M4 and M5 tracks and centred on the die's edge,
  which left 596 router violations (off-grid wires and metal outside the
  die). Pins now sit on tracks and wholly inside the die.
- Fill needs a filler of each threshold voltage (DPL-0050 on LVT rows).

2 Results
---------

The flow's own figures at each stage are given below (SS for setup, the
worse of SS and FF for hold, extracted parasitics from routing on). Cell
area is from the LEF views, without taps, fill and macros.

==============  ========  =========  =========  ===========  =====  ========  =======
Stage           WNS (ps)  TNS (ps)   Hold (ps)  Overflow     DRC    Area      Cells
==============  ========  =========  =========  ===========  =====  ========  =======
Placement       -10.0     -64        13.7                           16,405    116,400
Clock tree      -81.3     -2,208     4.7                            16,736    119,423
Global route    -53.0     -1,307     14.3       0 (70)              16,822    120,398
Detailed route  -33.9     -348       14.1                  0        16,958    122,094
ECO round       -33.9     -355       14.1                  0        17,043    123,148
Final           -33.9     -355       14.1                  0        17,043    123,148
==============  ========  =========  =========  ===========  =====  ========  =======

Global route left no gcell edge over its physical tracks; 70 edges were over
the capacity after the 25% adjustment, most of them at the notch corner,
where the transmit pins meet the basis generator. The estimated congestion
map (``build/flow/pictures/cts/congestion.png``) shows the same corner and
the channel between the delay-line SRAMs as the hottest places.

The Vt mix by cell count at each stage is given below. Every flip-flop,
clock gate and clock buffer is RVT from placement on.

==============  =====  =====  =====
Stage           RVT    LVT    SLVT
==============  =====  =====  =====
Synthesis       79.4   20.6   0.0
Placement       68.6   29.6   1.8
Clock tree      64.8   31.3   3.9
Routing         65.6   30.9   3.5
Final           65.9   30.6   3.5
==============  =====  =====  =====

The clock figures of the final layout, from ``make clock-report``, are given
below (late rising arrival at the sinks, in ps). The shift mode gives the
same figures.

======  ========  ======  =============  ====  ========
Corner  Clock     Sinks   Latency        Skew  Slew max
======  ========  ======  =============  ====  ========
SS      clk       15,291  402.8 - 446.7  43.9  90.4
SS      reg_clk   83      88.4 - 89.5    1.1   18.4
FF      clk       15,291  215.5 - 243.9  28.4  44.6
FF      reg_clk   83      46.6 - 47.6    1.0   9.7
======  ========  ======  =============  ====  ========

The worst setup path is the FFT port's valid into the spectrum unit's clock
gate (``s_fft_tvalid`` to ``gen_branch[1].u_spectrum.u_data_gate.u_icg/ENA``).
The port budget of 450 ps counts from the mean register arrival (about
427 ps at SS), while the gate is clocked near the root (about 155 ps), so
the path has 124 ps of logic against some 85 ps of room. Repair cannot mend
it; the enable must be registered in the RTL or the gate clocked later.

3 Sign-off
----------

The whole sign-off ran on the final GDS and DEF in 45 minutes with four
cores, and ended SIGNOFF FAIL with 17 checks passed. The layout checks all
passed: placement, macros, grid, routing (0 router markers), drc (0
markers outside the 14 stock rules, on 116 of 576 windows), lvs, parasitics,
electrical, clocks, sdc, constrained, exceptions, equiv and rtl. Its figures
are given below.

==========================  ==============
Figure                      Value
==========================  ==============
setup_slack_ns (func, SS)   -0.0383
setup_slack_ns (func, TT)   0.0960
hold_slack_ns (func, FF)    0.0140
clock_latency_ns (SS)       0.397
clock_skew_ns               0.030
port_skew_ns                0.018
clock_slew_ps (TT)          59.8
cell_area_um2               17,043
placed_cells                123,148
utilisation_pct             42.7
wire_length_um              824,249
drc_violations              0
==========================  ==============

The checks that failed are listed below with their cause.

===========  ===============================================================
Check        Cause
===========  ===============================================================
slack        setup/func/SS: -38.3 ps, 17 of 46,712 ends, -141.6 ps in all;
             the FFT valid into the spectrum clock gate (Section 2)
crossings    the shift-mode entry for the resets matched nothing, since
             shift mode is not searched; the entry was removed
design,      the layout's tree had no ``tb/pimc_tb.sv``, so the bench, gate
bench, ...   simulation, coverage, mutants, power, ir and the bench goals
             had nothing to run
record       no row in ``runs/signoff.csv`` yet
===========  ===============================================================

Clock slew at the typical corner (59.8 ps) is just under its 60 ps bar, and
the flow's own SS figure is 90 ps, so the sink slew aim of the tree is to
be tightened before the next pass.

4 Not checked
-------------

The scan shift and the four-state reset checks were not run here. The bench
file is not in the tree at the flow's commit, so bench, gatesim, coverage,
mutants, power and ir had nothing to run. The ECO round read the sign-off's
SPEF in one trial (setup -38.3 ps before, as sign-off), but the recorded
round ran on the flow's own extraction.
