.. ---------------------------------------------------------------------------
.. 022_power.rst : workload power of release 2.0 by unit, kind and activity
.. ---------------------------------------------------------------------------

Run 022: workload power of release 2.0
======================================

Release 2.1 keeps the function of release 2.0, bit-exact at every port and
register in every cycle, and must bring the power of the locked workload
(bench run ``+case=workload``) at TT from 70.26 mW to 65.0 mW. This run
splits release 2.0's signed-off power by unit and by kind of cell, measures
how often each unit's registers load and how often their clock gates open,
counts the toggles that reach the multipliers and adders in cycles whose
result no register takes, and estimates the same workload on the placed
layout, so that every RTL change of release 2.1 can be judged against it
before and after routing.

The layout is release 2.0 (commit 437d019), rebuilt at ``THREADS=8`` in the
way that releases are rebuilt (PIMC uplink PIM canceller, Status). Its final
DEF has the digest of ``eco/base.sha256`` (e5952b2c...), the same as release
run 021. The sign-off power run ran the ``power`` and ``ir`` checks of the
sign-off on that final layout (verdict PARTIAL, every other check not run),
with the default workload and no ``[power]`` settings. Both checks passed,
and every power figure equals that of release run 021. No RTL was changed.
The figures come from these commands, run at 2 threads, with
``POWER_LAYOUT_DIR`` naming the rebuilt final layout, ``POWER_SIGNOFF`` the
sign-off power run on it and ``POWER_PLACE_FROM`` the rebuilt placement:

.. code-block:: text

   make power-report POWER_LAYOUT_DIR=... POWER_SIGNOFF=... THREADS=2 CHECK_THREADS=2
   make power-place POWER_PLACE_FROM=... THREADS=2 CHECK_THREADS=2
   make power-report-fails

``make power-report`` took 43 s (3 s of RTL simulation, 17 s of activity
counts, 22 s of report), ``make power-place`` 6.5 minutes (of which the
netlist simulation takes about 2.6) and ``make power-report-fails``
2 s.

1 Sign-off figures
------------------

The sign-off's power check passed. Its figures, in mW, are listed below.
All power figures rest on the SRAMs' typical-only views and on the
requirements' fixed SRAM estimates, so they are estimates.

==========================  ========
Figure                      mW
==========================  ========
power_mw                      70.261
internal_power_mw             36.755
switching_power_mw            10.705
leakage_power_mw               0.801
clock_power_mw                 6.831
sequential_power_mw           13.395
combinational_power_mw         9.360
macro_power_mw                40.675
==========================  ========

The instance table (``power/instances.tsv``) adds up to 48.261 mW. The
macro figure holds 22.000 mW more than the six SRAM instances' 18.675 mW,
which is the fixed estimate of 3 mW per 256x64 and 5 mW per 256x128 that no
instance carries. The standard cells and the clock tree take the remaining
29.586 mW. The goal is 5.261 mW below the signed-off figure, and the SRAMs
charge 1.345 pJ on every clock edge whatever their enables, so all of it
must come from those 29.586 mW.

2 Method
--------

The report (``scripts/power_report.py``) reads the final DEF and the cell
LEFs, and assigns every instance of the sign-off's table a unit and a kind.
A unit is the instance's hierarchical prefix in the flat netlist
(``gen_branch[b].gen_lane[l].u_lane`` is the lanes, ``u_monitor`` the
monitor, and so on), as the leakage report assigns them. A cell that
synthesis or the layout left without a prefix belongs to the unit whose
registers its output reaches, to "several units" when it reaches those of
more than one, and to ``pimc`` when it reaches the top's own registers alone. Spares and the six
SRAMs are apart.

Kinds are decided in this order:

* The clock is traced from the ``clk`` and ``reg_clk`` ports through every
  buffer and inverter and through each ICG's ``GCLK``. Buffers and inverters
  met on the way are the clock tree, the ICGs are the clock gates.
* Each flip-flop is behind a gate when its ``CLK`` traces back to an ICG,
  and on the free clock when it traces back to ``clk`` or ``reg_clk`` with no
  ICG between. A pin on a clock net that is neither a clock pin nor a tree
  input stops the report.
* Every other cell takes the kind of the first operator of
  ``scripts/power_operators.tsv`` whose result registers its output reaches
  through logic alone (the fan-in cone back to the registers before). The
  table lists the multipliers first, then the adders, then the selects
  (the lane's operand and candidate select, the monitor's lane word select
  and the register file's read select).
* The rest are the cells in no such cone: the control and compare logic of
  the selector, monitor, spectrum, NLMS and slot engine, the register file's
  write decode, and the buffers of timing and hold repair outside the cones
  (10,702 of the 23,280 cells are buffers and inverters). The AND-OR operand selects of the basis generator and of the
  basis power, and the monitor's operand case, sit in the same register
  stage as their multipliers and count as multipliers.

The activity comes from the locked bench inside a wrapper that dumps a VCD
(``tb/pimc_activity_tb.sv``), simulated on the RTL. The workload run passes
with 19,412 clk cycles and 4,311 reg_clk cycles.
``scripts/activity.py`` counts, for every register bank of the final
netlist (the flops that share a name up to their last bit index, 646
banks), the edges of its clock in which any bit changes, and for every
clock gate the edges that it passes. For each multiplier and adder it counts
the input bit changes in the cycles in which a register uses the result
(busy) and in those in which none does (idle). The operands, result
registers and use conditions are those of ``scripts/power_operators.tsv``.

3 Power by unit
---------------

The table gives the signed-off power of each unit at TT.

=========================  ======  ========  =========  =======  ========  =====
Unit                       Cells   Internal  Switching  Leakage  Total mW  Share
=========================  ======  ========  =========  =======  ========  =====
Lanes (12)                 37,776     7.140      5.147    0.008    12.294  25.5%
Monitor (2)                10,953     2.382      0.626    0.003     3.011   6.2%
Several units               5,315     1.068      1.924    0.001     2.993   6.2%
Spectrum (2)               10,661     2.249      0.643    0.004     2.895   6.0%
Basis generator             5,549     1.260      0.915    0.004     2.179   4.5%
Sum (2)                     3,949     1.071      0.679    0.001     1.751   3.6%
Registers                   2,707     0.909      0.103    0.000     1.012   2.1%
Selector (2)                7,103     0.763      0.064    0.003     0.830   1.7%
Slot and residual queue     2,201     0.712      0.113    0.000     0.825   1.7%
Basis power                 2,113     0.506      0.285    0.001     0.792   1.6%
NLMS (2)                      965     0.316      0.031    0.000     0.347   0.7%
Basis bank                  1,387     0.206      0.054    0.000     0.259   0.5%
Delay                         622     0.151      0.070    0.000     0.222   0.5%
Crossing and resets           603     0.152      0.008    0.000     0.160   0.3%
Ports only, pimc              130     0.005      0.010    0.000     0.015   0.0%
Spares                      1,316     0.000      0.000    0.000     0.000   0.0%
SRAM instances                  6    17.868      0.033    0.773    18.675  38.7%
Total                      93,356    36.755     10.705    0.801    48.261   100%
=========================  ======  ========  =========  =======  ========  =====

"Several units" is mostly the clock tree's upper levels (2.521 mW), which
serve the sinks of more than one unit.

4 Power by kind
---------------

The table gives the same power by kind of cell.

=========================  ======  ========  =========  =======  ========  =====
Kind                       Cells   Internal  Switching  Leakage  Total mW  Share
=========================  ======  ========  =========  =======  ========  =====
Clock tree                    947     2.872      3.912    0.000     6.783  14.1%
Clock gates                    41     0.034      0.014    0.000     0.048   0.1%
Flops behind a gate         6,084     5.456      0.714    0.002     6.171  12.8%
Flops on the free clk       5,091     7.003      0.194    0.001     7.198  14.9%
Flops on reg_clk               83     0.025      0.000    0.000     0.025   0.1%
Multipliers                19,348     1.734      3.010    0.008     4.752   9.8%
Adders                     29,596     1.270      1.811    0.008     3.090   6.4%
Multiplexers                7,564     0.199      0.609    0.001     0.809   1.7%
Rest                       23,280     0.294      0.409    0.007     0.710   1.5%
Spares                      1,316     0.000      0.000    0.000     0.000   0.0%
SRAM instances                  6    17.868      0.033    0.773    18.675  38.7%
=========================  ======  ========  =========  =======  ========  =====

Of the clock tree, 522 cells (2.757 mW) lie behind a clock gate and 425
cells (4.027 mW) on the free clocks, where they drive the ungated flops,
the gates and the SRAMs in every edge.

The tree and the gates add up to the sign-off's clock figure (6.831 mW),
the flops to its sequential figure (13.395 mW) and the four logic kinds to
its combinational figure (9.360 mW), so the split loses nothing. The rest
holds 23,280 cells but only 0.710 mW, because most of them are the control
logic of the selector, monitor and spectrum, which rarely switches in the
workload.

The table below gives the main units by kind, in mW.

=======================  =====  =====  =====  =====  =====  =====  =====  ======
Unit                     Tree   Gated  Free   Mult.  Adder  Mux    Rest   Total
=======================  =====  =====  =====  =====  =====  =====  =====  ======
Lanes                    1.880  4.680  0.197  3.220  1.382  0.759  0.133  12.294
Monitor                  0.466  0.005  2.032  0.197  0.134  0.010  0.167  3.011
Spectrum                 0.999  1.304  0.457  0.024  0.032  0.000  0.076  2.895
Basis generator          0.212  0.000  0.747  0.963  0.247  0.000  0.009  2.179
Sum                      0.154  0.000  0.666  0.000  0.916  0.000  0.015  1.751
Registers                0.174  0.000  0.837  0.000  0.000  0.001  0.000  1.012
Selector                 0.102  0.000  0.717  0.000  0.000  0.000  0.011  0.830
Slot and residual queue  0.073  0.000  0.652  0.000  0.000  0.000  0.099  0.825
=======================  =====  =====  =====  =====  =====  =====  =====  ======

"Gated" and "Free" are the flip-flops behind a gate and on the free clk.
The clock gates (0.048 mW in all) are left out of this table.

5 Register load rates and clock gates
-------------------------------------

A bank loads in an edge when any of its bits changes there. The load rate
is the share of its clock's edges in which it loads, weighted by flops over
a unit's banks. "Open" is the share of clk edges that the gates of the
unit's gated flops pass.

=======================  ======  =====  ======  =========  =====  =======  =====  =======
Unit                      Flops  Gated  Share   Load rate  Gated  Ungated  Open   Flop mW
=======================  ======  =====  ======  =========  =====  =======  =====  =======
Lanes                     4,284  4,164   97.2%      34.1%  34.8%     7.4%  55.6%    4.876
Monitor                   1,558     82    5.3%       8.3%   0.3%     8.8%   4.2%    2.037
Spectrum                  1,314    974   74.1%       2.5%   2.1%     3.9%  99.3%    1.761
Basis bank                  865    864   99.9%       9.7%   9.7%    19.3%  11.0%    0.185
Registers                   624      0    0.0%       0.0%      -     0.0%      -    0.837
Selector                    528      0    0.0%       0.0%      -     0.0%      -    0.717
Slot and residual queue     497      0    0.0%      10.2%      -    10.2%      -    0.652
Basis generator             461      0    0.0%      49.5%      -    49.5%      -    0.747
Sum                         428      0    0.0%      26.2%      -    26.2%      -    0.666
Basis power                 224      0    0.0%      55.8%      -    55.8%      -    0.337
NLMS                        222      0    0.0%       2.8%      -     2.8%      -    0.304
Crossing and resets         167      0    0.0%       0.3%      -     0.3%      -    0.142
Delay                        84      0    0.0%       8.7%      -     8.7%      -    0.131
pimc                          2      0    0.0%       3.9%      -     3.9%      -    0.003
Total                    11,258  6,084   54.0%      19.9%  25.5%    13.2%  55.6%   13.395
=======================  ======  =====  ======  =========  =====  =======  =====  =======

The registers of the crossing and the reset synchronizer of ``reg_clk``
(83 flops) are counted on reg_clk edges, every other bank on clk edges.

An ungated flop that does not load still costs its clock edge. The 1,854
ungated clk flops whose banks load in under 0.1% of the edges take 1.34 uW
each on average, and that cost in every edge without a load gives an upper
bound for gating each of the 469 banks on the free clk: 5.924 mW over
5,091 flops, before the gates and enables are paid for. The largest are
listed below.

=====================================  =====  =========  ======  ======
Bank                                   Flops  Load rate  mW      Saving
=====================================  =====  =========  ======  ======
``u_regs.cfg_threshold``                 192       0.0%   0.258   0.258
``u_slot.ring_data``                     192       9.6%   0.240   0.233
``u_spectrum.u_sp.rdata`` (each of 2)    128       4.4%   0.171   0.164
``u_regs.cfg_release``                   120       0.0%   0.162   0.161
``u_basis_gen.basis``                    216      47.1%   0.289   0.154
``u_slot.output_entry``                   72       9.6%   0.094   0.087
``u_monitor.compare_sum`` (each of 2)     62       0.1%   0.080   0.083
``u_monitor.compare_carry`` (each)        60       0.1%   0.081   0.081
``u_delay.tx_delayed``                    64       9.6%   0.104   0.078
``u_slot.rx_sample``, ``tx_sample``       64       9.6%   0.083   0.078
``u_regs.cfg_rb_hi``, ``cfg_rb_lo``       54       0.0%   0.072   0.073
=====================================  =====  =========  ======  ======

The same cost applies to the edges that a gate passes to a bank that does
not load: 2.455 mW over the gated banks. The spectrum's data gate passes
99.3% of the edges to 974 flops that load in 2.1% of them, and the lane
gates pass 55.6% of the edges to flops that load in 34.8%.

6 Operator inputs in idle cycles
--------------------------------

The table gives, for each multiplier and adder of the operator table, the
share of idle cycles, the toggle rate of its inputs (changes per input bit
and cycle) in busy and in idle cycles, and the share of all input changes
that falls in idle cycles. Power is the signed-off power of the operator's
cone, and "in idle" that power times the idle share, a first estimate of
what holding its operands would save. Operators of under 0.05 mW are left
out. Lines are summed over the unit's instances.

================  ===========================  =====  =====  =======  =======  ==========  =====  =======
Unit              Operator                     Bits   Idle   Busy tr  Idle tr  Idle share  mW     In idle
================  ===========================  =====  =====  =======  =======  ==========  =====  =======
Lanes (12)        multiplier stage one           456  44.3%    0.390    0.204       29.4%  3.254    0.956
Lanes (12)        multiplier stage two           912  44.4%    0.226    0.106       27.1%  0.317    0.086
Lanes (12)        gradient add                   840  90.7%    0.489    0.192       79.4%  0.923    0.732
Lanes (12)        update rounding                492  90.7%    0.310    0.043       57.8%  0.246    0.142
Lanes (12)        coefficient add               1008  95.4%    0.134    0.011       63.7%  0.133    0.085
Basis generator   shared multipliers             114  32.5%    0.381    0.076        8.8%  0.970    0.085
Basis generator   product and magnitude adds     174  32.5%    0.402    0.000        0.0%  0.251    0.000
Basis power       squarers                        36  42.1%    0.493    0.087       11.4%  0.297    0.034
Basis power       average step                    40  42.1%    0.218    0.024        7.4%  0.069    0.005
Sum (2)           lane sum                       468  61.4%    0.456    0.284       49.8%  0.615    0.306
Sum (2)           accumulator                    250  61.4%    0.430    0.023        7.8%  0.272    0.021
Sum (2)           error subtract                 112  80.7%    0.199    0.067       58.5%  0.058    0.034
Monitor (2)       byte squares                    32  61.4%    0.372    0.144       38.2%  0.205    0.078
Monitor (2)       power accumulate               168  61.4%    0.246    0.013        7.9%  0.095    0.008
All 23 operators                                                                           7.841    2.606
================  ===========================  =====  =====  =======  =======  ==========  =====  =======

The lane's multiplier runs in every cycle in which its datapath gate is
open, but its products are used only by the gradient in the update phases
and by the lane sum of an active lane in the four cycles from phase 6. Of
the gradient adder's input toggles, 79% fall in cycles in which no register
takes its sum, and the lane sum adds the products of every lane in cycles
that ``part_enable`` does not take. The basis generator, basis power and spectrum already hold
their operands at zero or in registers when idle.

7 Placement estimate
--------------------

``make power-place`` simulates the workload on the placed netlist with the
kit's cell models, moves each net's activity onto the pins of its cells
(``scripts/vcd_pins.py``, because the analyzer's VCD reader annotates pins
and not nets), and runs ``report_power`` at TT with the functional SDC on
parasitics estimated from the placement (``flow/power_place.tcl``). The
VCD annotated 379,525 pins. The 5,221 pins on the ungated clk and reg_clk
nets take the clock's own activity, and 985 pins on tie nets have none.
The table compares it with the sign-off, in mW.

========================  =========  ========  =================================
Group                     Placement  Sign-off  Note
========================  =========  ========  =================================
Sequential                   12.872    13.395
Combinational                 9.577     9.360
Clock                         0.763     6.831  no tree at placement, ideal clock
Macro                        18.638    40.675  sign-off adds 22.000 mW estimates
Total                        41.850    70.261
Without macros               23.212    29.586
Without clock and macros     22.449    22.755
========================  =========  ========  =================================

Without the tree, the placement's estimate of flip-flops and logic is 1.3%
below the sign-off's (sequential 3.9% below, combinational 2.3% above), so
an RTL change can be judged on the placed layout's sequential and
combinational figures. The clock gates' outputs
drive whole leaf nets at placement, so the clock line holds their nets'
switching in place of the tree. By unit, the placement gives the lanes
11.174 mW, the monitor 2.635 mW, the basis generator 2.018 mW, the sum
1.652 mW and the spectrum 1.191 mW, each without its share of the tree.

8 Where the 5.26 mW must come from
----------------------------------

The SRAMs charge every clock edge and their fixed estimates do not move, so
the 5.261 mW must come from the 29.586 mW of standard cells and tree. The
upper bounds of this run, before the gates and enables that each change
adds, are listed below.

==============================================  ========
Source                                          mW
==============================================  ========
Idle edges of the 5,091 ungated clk flops          5.924
Edges passed to gated banks without a load         2.455
Operator inputs in idle cycles                     2.606
Clock tree on the free clocks today                4.027
==============================================  ========

In this reading, the gap can be closed by three changes, in this order:

* Gating the quiet registers on the free clock: the register file's
  configuration registers (624 flops, 0.837 mW, no load in the workload),
  the selector (528 flops, 0.717 mW, no load), the monitor's 1,476 ungated
  flops (8.8% load rate, 2.032 mW), the slot engine's sample and ring
  registers (9.6%) and the spectrum's read words. The bound is 5.9 mW, and
  the leaf buffers that move behind the new gates save part of the 4.0 mW
  of free-clock tree on top.
* Narrowing the spectrum's data gate to the cycles in which its registers
  load (2.1% against 99.3% open), up to about 1.3 mW of flops and part of
  the spectrum's 1.0 mW of tree, and the lane gates (34.8% load against
  55.6% open).
* Holding the lane multiplier's operands and the gradient adder's inputs in
  the cycles whose products nobody uses, up to 1.7 mW.

A gate whose enable covers every load of its registers, and an operand
hold in cycles whose result no register takes, keep every port and register
bit-exact. The workload shows only which loads happen in it, so each enable
must be derived from the RTL's own load conditions, not from these rates,
and each change still needs the bench, the equivalence check and the
sign-off.

9 What was run and what was not
-------------------------------

The RTL workload run passed the bench (``BENCH PASS``, 1,872 residuals
compared), and the placed netlist's run passed it too. The load rates, gate
edges and toggles are those of the RTL run. The final netlist keeps every
register of the RTL, and run 021 proved it equal to the RTL, so its
registers load in the same edges. Toggles inside the logic were counted
only at the operators' inputs. The placement estimate counts no glitches,
and neither does the sign-off. The savings in Sections 5, 6 and 8 are
first-order bounds from the per-flop edge cost and the idle shares, not
results of a changed layout, and no RTL change was tried. The SRAM figures
rest on typical-only views and fixed estimates. ``make power-report-fails``
stops the report on a ``report.json`` without ``macro_power_mw`` and on an
instance table without ``total_w``, and runs in CI. The run table holds
timing, area and cell counts by stage and has no power column, so it gets
no row for this run.
