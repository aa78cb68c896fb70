Project checks on the ECO layouts
=================================

After the kit update, the design must meet every target again on the ECO
layouts of both levels. ``make checks-eco`` runs the project's own checks on
them. Each check keeps its frozen rule and script, and a make of its own is
given the ECO layouts, the updated kit's LEF, Liberty and RC, the ECO slice's
views (``build/vbf_slice_eco/abstract``) and the ECO sign-off reports in
place of the frozen ones (``scripts/checks_eco.mk``). Results go to
``build/checks_eco``. Reset and latency run the same testbenches as the
frozen checks, but on the ECO netlists at gate level, where the frozen checks
run the RTL. The latency testbench finds the issue and adder registers of a
netlist by their RTL names (``LATENCY_NETLIST``).

The run is ``make -k THREADS=3 checks-eco`` from 05:53 to 05:58 UTC, with
the rules as committed in ``42dd01f`` (they ran from the work tree with the
same content), after the ECO top's whole sign-off of 05:14 to 05:52 UTC
(SIGNOFF OPEN). It read these layouts, whose content did not change during
the run and which both ECO sign-off runs had read:

=============================== ====================================== ==============
Layout                          Made by                                final.v sha256
=============================== ====================================== ==============
``build/vbf_slice_eco/final.*`` ``make eco-slice`` (``ce16a3b``,       747b89b6fd66
                                ``17ff118``), 04:39 UTC
``build/vbf_top_eco/final.*``   ``make eco-top`` (``17ff118``), 04:46  7778ce36be43
                                UTC, written again unchanged at 05:01
=============================== ====================================== ==============

The frozen figures beside them come from the frozen rules on the frozen
layouts (``build/vbf_slice/final.*`` of commit ``c012629`` and the top with
its ``fe_`` band, ``build/vbf_top/final.*`` of 03:15 UTC), run into
``build/checks_eco/frozen_rules`` with the same rules. The routed frozen
utilization comes from the same rule given the frozen final layouts, and
the banned count from ``scripts/banned_cells.py`` on the frozen netlists.

Results
-------

================================= ============== ============================ ============================ ==========
Check                             Limit          Frozen                       ECO                          Verdict
================================= ============== ============================ ============================ ==========
scan shift, chains passed         all            slice 8 of 8, top 42 of 42   slice 8 of 8, top 42 of 42   pass
reset, unknown control samples    0              0 (RTL)                      0 (ECO netlists)             pass
issue to slice adder register     24 cycles      23 (RTL)                     23 (ECO netlists)            pass
utilization, slice and top        52% +- 5       placed 55.34% and 55.7%,     routed 58.95% and 63.4%      fail
                                                 routed 57.64% and 61.3%      (first rule); placed on ECO
                                                                              cells 56.37% and 57.4%
                                                                              (since ``9384ec9``)
plain channels between slices     50 um          40.32 um                     40.32 um                     pass
idle power, share of full load    15%            12.2% (10.440 of 85.687 mW)  12.0% (10.588 of 87.923 mW)  pass
slice supply feeds, differences   0              0 (960 a rail)               0 (960 a rail)               pass
IR drop, both levels summed       3%             0.501% VDD, 0.504% VSS       0.507% and 0.510% (below)    fail
clock-pin slew                    none set       skipped                      skipped                      skip
banned cells                      0              slice 3,480, top 8,236       0 and 0                      pass
hold cells, share of cell area    10%            1.48% and 0.37%              1.93% and 0.65%              pass
macros and supply shapes          unchanged      the reference                unchanged                    pass
flat timing, ``fe_`` hold fast    0.05 ns        +0.072 ns                    +0.066 ns                    pass
flat timing, setup slow           0              +0.558 ns                    +0.355 ns                    pass
flat timing, hold fast            0              +0.072 ns                    +0.038 ns                    pass
================================= ============== ============================ ============================ ==========

The frozen IR and flat timing figures are those of ``ir-drop.rst`` and
``flat-timing.rst``, and the frozen idle share was 12.3% in
``idle-power.rst``, all three on the top before its ``fe_`` band. The layout
check compared 4 macros and 5,300, 26,504 and 11,325 supply shapes on Metal1,
Metal5 and TopMetal1 in the slice, and 8 macros and 4,457, 24,182 and 16,121
shapes in the top. Flat timing read both ECO sign-off runs and reported
``RESULT pass`` against the 0.05 ns margin of every boundary class.

Power after the ECO, typical corner, with the updated Liberty and the updated
extraction rules at nominal RC::

   idle: clock tree 4.489 mW, registers 6.057 mW, logic 0.042 mW; banks 0.016 mW, not counted
   full load: clock tree 21.767 mW, registers 52.331 mW, logic 13.825 mW; banks 150.460 mW, not counted
   FIGURE idle_power_pct 12.0

The clock trees gain 0.15 mW idle and 0.72 mW at full load from the resized
buffers and the new capacitance, and full load gains more than idle, so the
share falls by 0.2 points.

Utilization
-----------

The utilization rule holds a level to 52% with 5 points either way. The
specification sets that figure for the start of placement, and the frozen
rule reads the placed databases. At first the ECO rule was given the ECO's
final layouts, which hold the clock trees, the hold and repair buffers and
the ECO's own cells. These missed the band (58.95% and 63.4%), and so do the
frozen final layouts measured the same way (57.64% and 61.3%).

Since commit ``9384ec9`` the ECO rule reads what the frozen rule reads, the
placement, with each banned cell counted as the cells that take its place
(record "ECO sign-off against the frozen start"): 56.37% in the slice, which
passes, and 57.4% at the top, 0.4 points over the band. The top's miss comes
from its 3,451 ``buf_1`` and 3,608 ``inv_1`` at placement, each 0.48 um wider
as a ``_2`` cell; no ECO step can change it, since the outline is fixed and
the ECO places nothing but its own new and resized cells. It stays a listed
miss. The routed figures are still printed, without a limit.

IR drop
-------

``check-ir-sum-eco`` fails on the ECO slice's report. Its whole run (04:01
to 04:26 UTC) fed each rail over its 90 TopMetal1 pin shapes, because
``signoff/vbf_slice_eco.toml`` had no ``[power]`` sources, and the IR sum
refuses a level that was not fed at them. Commit ``ea2ee46`` adds the 960
feed points a rail, which ``make ir-sources-eco`` takes from the ECO top's
vias. They are the frozen slice's points, and ``check-ir-sources-eco``
finds no difference. The ECO top's whole run is fed at its 80 and 82 points
as the frozen top is.

A partial run of the slice alone with the new feeds (``make ir-slice-eco``,
``--only power,ir``, SIGNOFF PARTIAL, 51.901 mW) stands in for the slice's
whole run. Given that report
(``ECO_SIGNOFF_vbf_slice=build/checks_eco/ir/vbf_slice_eco``), the check
passes::

   VDD: vbf_slice_eco 0.0304 % (0.365 mV, 960 feeds), vbf_top_eco 0.4767 % (5.72 mV, 80 feeds); sum 0.5071 % = 6.08 mV (limit 3 % = 36.0 mV)
   VSS: vbf_slice_eco 0.0300 % (0.36 mV, 960 feeds), vbf_top_eco 0.4804 % (5.77 mV, 82 feeds); sum 0.5104 % = 6.13 mV (limit 3 % = 36.0 mV)

=============================== ======================= =======================
Figure                          VDD                     VSS
=============================== ======================= =======================
frozen slice, at the top's vias 0.0297 % (0.356 mV)     0.0276 % (0.331 mV)
ECO slice, at the top's vias    0.0304 % (0.365 mV)     0.0300 % (0.360 mV)
frozen top                      0.4714 % (5.66 mV)      0.4759 % (5.71 mV)
ECO top                         0.4767 % (5.72 mV)      0.4804 % (5.77 mV)
sum, frozen                     0.5011 %                0.5035 %
sum, ECO                        0.5071 %                0.5104 %
=============================== ======================= =======================

The check passes on its own reports once the ECO slice runs whole again
with the feeds, which the clean-checkout run below did.

Clean-checkout run
------------------

``make signoff-eco SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit ``1497c58`` with an empty build folder. It rebuilt the frozen
layouts, the updated kit and both ECO layouts, which came out byte for byte
as above (the DEFs compared), signed both ECO levels off whole and ran
``checks-eco``:

=============================== =============================================
Item                            Result
=============================== =============================================
``vbf_slice_eco`` sign-off      OPEN: 28 passed, ``frozen`` open (pending,
                                'tool:')
``vbf_top_eco`` sign-off        OPEN: 28 passed, ``frozen`` open (pending,
                                'tool:'), ``levels`` open behind the slice
scan, reset, latency            8 and 42 chains, 0 unknown samples, 23 cycles
channels, idle power            40.32 um, 12.0%
supply feeds, IR sum            0 differences; 0.5071% (VDD), 0.5104% (VSS),
                                on both whole runs
banned cells, hold cells        0 and 0; 1.93% and 0.65%
macros and supply shapes        unchanged
flat timing                     pass: ``fe_`` hold +0.066 ns fast, setup
                                +0.355 ns slow
utilization                     fail: 58.95% routed in the slice (the rule
                                stops at the first level), the listed miss
                                above
=============================== =============================================

The recorded sign-off figures of both ECO levels came out equal to those
already in ``signoff.csv``.

Bad inputs
----------

``make -k checks-eco-bad`` ran at 06:01 UTC with the same rules. The rules
that read the ECO layouts with the frozen scripts are shown failing by the
frozen ``*-bad`` targets. The netlist latency run and the ECO IR sum have
bad inputs of their own, and the ECO's own checks run theirs::

   fails as expected: FIGURE issue_to_sum_cycles 25
   fails as expected: FAIL build/signoff/vbf_slice/report.json is the report of 'vbf_slice', not of vbf_slice_eco
   fails as expected: FAIL vbf_slice: 3480 banned instances
   fails as expected: FAIL macros: 1 of 4 changed or missing, 1 new
   fails as expected: FAIL flat func fast fe: hold slack -2.934 ns, under the margin of 0.050 ns
   fails as expected: FAIL flat func fast fe: hold slack 0.066 ns, under the margin of 1.000 ns

The first is the ECO top's netlist with the adder's enable passed through two
more flops, and the second the frozen slice's report given as the ECO one.

Not run
-------

- The ECO slice's whole sign-off has not run again with the feeds, so the IR
  sum on the default reports fails.
- No clock-path slew limit is set in either level's constraints, so the slew
  check measures nothing, as on the frozen layouts.
- The frozen columns for power, hold cells and utilization were measured on
  the top with its ``fe_`` band, and those for IR drop and flat timing on the
  top before it.
