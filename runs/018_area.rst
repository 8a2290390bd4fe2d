.. ---------------------------------------------------------------------------
.. 018_area.rst : area of release 1.3 by unit and by kind of logic
.. ---------------------------------------------------------------------------

Run 018: area of release 1.3 by unit
====================================

Release 2.0 keeps the function of release 1.3, bit-exact at every port and
register, in a smaller outline, so the area has to come out of the RTL. This
run measures where the area of release 1.3's folded RTL (commit c6adb65)
stands, unit by unit and by kind of logic, and sets each unit beside what
the specification asks it to hold and compute in a nine-cycle slot. It also
accounts for the 703 cells that the synthesis of release 1.3 adds over
release 1.2. No RTL was changed. The figures come from these commands, run
at 3 threads:

.. code-block:: text

   THREADS=3 make synth
   make area-report
   make unit-equivalence UNIT=pimc_nlms THREADS=3

1 Area by unit
--------------

``make area-report`` takes each unit's cells, flip-flops and area from the
synthesis' kept build (``build/flow/synth/units.rpt`` and its cell list),
with the flip-flop area summed from the flip-flop cells. The remaining area
of each unit is shared out between adders and comparators, multipliers,
multiplexers and the rest in the proportions of a word-level split of the
same RTL by Yosys (``scripts/area_split.py``), which maps each kind apart
to ASAP7 RVT SS cells. The hand-written operators of
``scripts/area_operators.tsv`` count in their own kind: the lane's radix-4
multiplier and carry-save tree, the lane's candidate select, the AND-OR
operand selects of the basis generator and basis power, and the monitor's
serial RATIO x P_rx product. Enables and synchronous resets count as
multiplexers, because ASAP7 has no enable or reset flip-flop. Each line is
in all, over the unit's instances, and the table adds up to the design. The
table below gives the result (``build/flow/synth/area_report.rpt``), areas
in um2.

====================  =====  ======  ======  ========  ==========  =======  ===========  =======  =====  ======
Unit                  Inst.  Cells   Flops   Area      Flip-flops  Adders   Multipliers  Muxes    Rest   Share 
====================  =====  ======  ======  ========  ==========  =======  ===========  =======  =====  ======
Lane                     12  39,540   4,704   5,497.2     1,372.0  1,059.7      1,425.3  1,308.6  331.6   44.2%
Monitor                   2  10,670   1,506   1,400.5       439.2    238.7        195.7    439.9   87.0   11.3%
Spectrum                  2   8,337   1,072   1,086.5       313.0    290.5        193.6    262.3   27.0    8.7%
Selector                  2   9,085     554   1,085.2       161.8    195.4          0.0    551.3  176.7    8.7%
Basis generator           1   6,203     507     763.3       147.8     69.9        466.7     73.5    5.3    6.1%
Basis bank                2   3,464   1,728     594.5       503.9      0.0          0.0      0.0   90.6    4.8%
Sum                       2   4,687     480     579.5       140.1    306.3          0.0    126.9    6.2    4.7%
Register file             1   2,925     624     384.9       182.0      3.1          0.0    189.2   10.7    3.1%
Basis power               1   2,251     224     283.1        65.4     19.7        160.9     36.3    0.8    2.3%
Slot control              1   1,699     497     248.8       145.0      8.0          0.0     93.6    2.2    2.0%
NLMS                      2   1,156     222     158.0        64.7     22.9          0.0     66.1    4.2    1.3%
SRAM wrapper 256x128      2     780     258     117.9        75.2      0.0          0.0     42.4    0.2    0.9%
SRAM wrapper 256x64       4     644     212      96.6        61.9      0.0          0.0     34.4    0.4    0.8%
Register crossing         1     492     159      73.7        46.4      0.0          0.0     26.2    1.1    0.6%
Delay line                1     297      19      33.1         5.6      6.4          0.0     20.1    1.0    0.3%
Clock gate               42      42       0      11.0         0.0      0.0          0.0      0.0   11.0    0.1%
Top (own)                 1     136       2       8.1         0.6      0.0          0.0      2.4    5.2    0.1%
Reset synchronizer        2      10       4       1.5         1.2      0.0          0.0      0.0    0.3    0.0%
Synchronizer              2       8       4       1.3         1.2      0.0          0.0      0.0    0.2    0.0%
Total                     -  92,426  12,776  12,424.8     3,726.8  2,220.8      2,442.2  3,273.2  761.9  100.0%
====================  =====  ======  ======  ========  ==========  =======  ===========  =======  =====  ======

The kept build holds 92,426 cells, against 90,659 in the flat build that the
layout takes, because no logic is shared across a kept module's border. The
table's areas are those of the kept build (12,424.8 um2 against 12,465.0
um2 flat). Flip-flops are 30% of the area, multiplexers 26%, multipliers
20%, adders and comparators 18% and the rest 6%. The twelve lanes hold 44%.

The top's line of ``units.rpt`` (92,562 cells, 12,778 flip-flops) is its own
136 cells plus the whole hierarchy, because ``scripts/unit_cells.py`` adds
the hierarchy's totals to the module read last, so the report takes the top
from the cell list.

The split is a proportion only. Yosys maps every kind apart and without the
flow's timing goal, and came out larger than the flow's synthesis (651 um2
for a lane against 458 um2), so its shares of the logic are used, never its
areas.

2 What each unit must hold and compute
--------------------------------------

The table below sets, for each unit, the state that the specification asks
it to keep from one slot to the next, and the operations that it asks for
in one nine-cycle slot, beside the flip-flops that synthesis kept in one
instance and what the RTL builds. Widths follow Section 2 of the
specification. Held state is counted in bits of one instance, and the SRAM
contents are left out.

=====================  ===============================================  ==========  ======  ===============================================
Unit (instances)       Held across slots (specification)                Bits        Flops   Operations per slot (specification), RTL
=====================  ===============================================  ==========  ======  ===============================================
Lane (12)              coefficient ``w`` (40), staging register (40),   116         392     4 products 18 x 20 each slot, and 4 products
                       update basis ``b_c(n)`` (36), Sections 6 and 7                       18 x 16, 2 sums, 2 shift-rounds and 2
                                                                                            saturating 20-bit adds every second slot.
                                                                                            RTL: one two-stage radix-4 18 x 20
                                                                                            multiplier, 4 saturating adders
Basis bank (2)         taps 0 to 3 of six groups, 24 x 36               864         864     one shift. RTL: shift register
Monitor (2)            ``P_res``, ``P_rx`` (2 x 52), trip count (16),   about 175   753     4 squares 16 x 16 and 2 sums, 2 magnitudes
                       last trip, freeze count, checkpoint interval                         and a bound compare, 12 coefficient limit
                       count (16), ring state (goodness, newest,                            compares, once a window RATIO x ``P_rx``
                       last written), checkpoint and restore progress                       against ``16 P_res``. RTL: one byte-product
                                                                                            squarer, serial ratio product, serial divider
Spectrum (2)           ``E_g`` (6 x 41), symbol count (8), waiting      about 275   536     per FFT beat 2 squares 16 x 16 and a 32-bit
                       result, scan position                                                saturating add, per scan 273 excesses,
                                                                                            range tests and sums. RTL: byte-product
                                                                                            squarers, one excess subtractor
Selector (2)           lane map (6 x 6), ``admitted``, ``update``,      about 130   277     a decision at most once a window. RTL: a
                       update enables, waiting ``over_g``, swap                             staged ranking with 147 adders and
                       engine lists                                                         comparators of up to 32 bits
Basis generator (1)    bases of six groups for the bank (6 x 36)        216         507     18 products (9 per transmit branch) and 16
                                                                                            rounds. RTL: 2 squarers 16 x 16 and 3 shared
                                                                                            19 x 18 multipliers, each as two halves
Sum (2)                ``r(n)`` until its residual, ``e(n)`` (2 x 32)   64          240     4 sums over K products, 2 accumulations, 2
                                                                                            round-subtract-saturates
Register file (1)      settings of Section 3 of the interface           584         624     one access
Basis power (1)        ``P_g`` (6 x 20)                                 120         224     12 squares 18 x 18, 6 leaky updates, 6
                                                                                            leading-one codes. RTL: 2 squarers
Slot control (1)       phase, ``n``, ``SAMPLE_COUNT``, accepted beats   about 490   497     one accept
                       (2 x 64), four queued beats (4 x 72), credit
NLMS (2)               ``e(n)`` (32), discard tag, lane groups and      about 90    111     6 step sums and clamps every second slot
                       enables, step exponents of sample ``n``
Register crossing (1)  held request (45), held read data (32),          about 85    159     one crossing
                       request and acknowledge levels
Delay line (1)         read pointer (9)                                 9           19      one write, one read, a 9-bit subtraction
=====================  ===============================================  ==========  ======  ===============================================

Three differences stand out. The lane keeps 116 bits across slots and 392
flip-flops, the rest being its pipeline: operand registers (38), the
multiplier's sum and carry words (76), the product (38), the gradient (35),
the two deltas (44) and the estimate basis (36). Its multiplier is at the
least that the slot allows, since an update slot asks 8 products of each
lane and 6 lanes of a branch need 48 products in 9 cycles, which takes 6
multipliers. The estimate basis register takes ``b_c(n)`` in phase 3, but
the bank keeps that word until its next shift in phase 2 of the following
slot, and the lane's last uses of it (the update capture in phase 4 and the
operand load in phase 6) come before that shift. The register (36
flip-flops a lane, 432 in all) may therefore be needless, if the candidate
select can drive the operand and update basis registers in time.

The two basis banks take the same bases from the one basis generator, with
the one ``DELAY`` setting, and shift in the same phase, so they hold the same
864 bits. One bank would serve both branches and save 1,732 cells and 297 um2
(252 um2 of flip-flops), if the lanes of both branches can reach it in the
floorplan.

The monitor, spectrum and selector keep about two to four times the state
that their function asks. Their flip-flops hold serial arithmetic, host access
and copies of settings (the monitor's ``COEF_LIMIT - 1``, for example), and
their multiplexers are 440, 262 and 551 um2 in all.

3 The 703 cells of release 1.3
------------------------------

Release 1.3 added two flip-flops and a few gates to the monitor and the
register file, yet the flat synthesis grew from 89,956 to 90,659 cells.
Release 1.2's RTL (commit 2a7a648) was synthesized anew here at 3 threads
into a scratch folder. Its flat netlist, its cell counts and the unit report
of its kept build are byte-identical to those of run 017, which
ran at 8 threads, so synthesis is deterministic, and the 703 cells come from
the change of the RTL text alone.

The flat netlist carries no module on its gates, so each gate was given to
the unit of the nearest register that it drives, by a scratch script, not kept,
that searched back from every named
register, and gave the two top-level flip-flops that its pattern missed to
the top. The table below gives the flat build by unit (other units are the
sums, banks, slot control, NLMS units, SRAM wrappers, crossing and delay
line).

==================  =========  =========  ==========
Unit                1.2 cells  1.3 cells  Difference
==================  =========  =========  ==========
Lane (12)           39,721     39,960     +239
Basis generator     6,378      6,598      +220
Spectrum (2)        7,682      7,771      +89
Selector (2)        8,110      8,191      +81
Monitor (2)         9,446      9,491      +45
Basis power         2,158      2,178      +20
Top (own)           1,092      1,104      +12
Register file       2,606      2,593      -13
Other units         12,763     12,773     +10
Total               89,956     90,659     +703
==================  =========  =========  ==========

The units that the change touched (monitor, register file, top) account for
44 cells, and 659 lie in untouched units, most of them in the twelve lanes
and the basis generator. By cell type the flat build changed in 133 of 139
types, with 2,393 cells more and 1,690 fewer. Full adders fell by 143 and
majority gates rose by 169, so sums elsewhere were drawn anew. Flip-flops
went from 12,774 to 12,776 and the area from 12,420.0 to 12,465.0 um2
(+0.36%).

The kept build, which synthesizes each module on its own, tells the same.
It grew by 51 cells (92,375 to 92,426), while the monitor fell by 137 and
the register file by 27. The untouched basis generator rose by 226 cells
(3.8%), the NLMS units by 35 and the delay line by 28. The lanes stayed
exactly as they were, and the banks and SRAM wrappers kept their cell counts
within one.

The synthesis tool's manual says that the result hangs on the order in
which gates are met, by some 2% either way and up to 10% on small blocks,
and that any change of the text draws the cells anew, while a small change
mostly leaves the order and the sums and products elsewhere as they were.
Here the small change did move sums elsewhere, but a change of 0.8% in
cells and 0.4% in area is within the draw. Every figure of the
recovery has to be read against a spread of this size, and a saving of
under about 2% of a unit's cells is only seen by a proof that its logic
went, not by a cell count.

4 Unit equivalence
------------------

``make unit-equivalence UNIT=<module> BASE=<commit>`` proves a unit's
current RTL equal to its RTL at a base commit (c6adb65 by default). The
reference is written from the base commit's files, the unit alone is
synthesized with the flow's script, and the equivalence checker compares
them in mode settled, so that registers may be merged, copied or moved.
``UNIT_RTL`` names a folder whose files replace those of the work tree by
name. The table below gives the runs of this record.

===================================================  =================  ====
Case                                                 Result             Time
===================================================  =================  ====
``pimc_nlms`` against c6adb65                        EQUIVALENT         4 s
``pimc_lane`` against c6adb65                        EQUIVALENT         10 s
``pimc_reg_cdc`` against c6adb65 (two clocks)        EQUIVALENT         2 s
``pimc_monitor`` against c6adb65 (SRAM, clock gate)  EQUIVALENT         18 s
``pimc_monitor`` against 2a7a648 (release 1.2)       REJECTED           15 s
``pimc_nlms`` with its step clamp at 34 (scratch)    NOT EQUIVALENT     57 s
===================================================  =================  ====

The bad case is a copy of ``rtl/pimc_nlms.sv`` under ``build/scratch`` whose
clamp of ``s`` is 34 instead of 35, run as ``make unit-equivalence
UNIT=pimc_nlms UNIT_RTL=build/scratch/nlms_bad``. It failed on
``update_shift[0]`` and the target exited non-zero. Against release 1.2 the
checker refused the monitor, because its port ``res_sat`` is new in release
1.3, and the target failed as well.

5 Checks of the report
----------------------

The area report must fail on a bad input. ``make area-report`` runs the
script a second time on a copy of ``units.rpt`` with ``pimc_nlms`` renamed,
and stops unless that run fails with "has no area split". The cases below
were also run by hand, and each exited 1 with the message shown (the stat
case through the script's own reader, on the copy).

==========================================  ==================================================
Input                                       Message
==========================================  ==================================================
no ``units.rpt``                            no unit report ...; run make synth first
``pimc_nlms`` renamed in ``units.rpt``      module pimc_nlms_renamed ... has no area split
a line added to a copy of ``stat.rpt``      stat line not understood
RTL copy with a syntax error                yosys failed on .../coarse.ys
==========================================  ==================================================

6 Not checked
-------------

The held-state figures of Section 2 are derived from the specification by
hand and are estimates where marked. The split by kind rests on Yosys's
mapping, not on the flow's, and on the source lines of the operator table.
The attribution of the flat netlist to units is a scratch estimate, since
gates feeding registers of two units count for the nearer one. The shared
bank and the estimate basis register are candidates only, and neither was built,
timed or placed. The unit equivalence target was not run on a unit changed
for release 2.0, since none exists yet.
