Closure of the frozen design
============================

The frozen design is the start of the kit-update ECO, so it was closed
first with the margins that the ECO takes away. This record gives the one
run that closes it: ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit ``87512e9`` with an empty build folder, which rebuilt both
levels from the RTL through GDS, signed both off whole and ran every project
check. The slice is as it was at ``c012629``; the top has the ``fe_``
buffer band of ``2318f92`` (``top-fe-band.rst``).

What changed since the last whole runs
--------------------------------------

================================ ======================================= ===============================
Item                             Before                                  After
================================ ======================================= ===============================
top ``electrical:port_buffers``  772 ``fe_`` ports fail, pending row     pass, no pending row
slice IR drop                    fed over whole TopMetal1 pins           fed at the 960 vias a rail of
                                                                         the top's TopMetal2 straps
summed IR drop of both levels    not checked                             ``make check-ir-sum``
flat timing                      nominal RC, func only                   sign-off's max and min RC, func,
                                                                         idle and shift, per class
boundary hold margin             none                                    0.05 ns flat, every class
idle power                       RTL activity                            gate-level activity of the
                                                                         final netlists
strict antenna deck              not run                                 ``make check-antenna-strict``
slice counter-bit mutant         listed as a testbench weakness          proved harmless under the
                                                                         strobe rule
================================ ======================================= ===============================

Results
-------

Sign-off (``runs/signoff.csv`` holds every recorded figure):

================ =========== ============= ============ =========== ======================
Level            Verdict     Setup (slow)  Hold (fast)  IR drop     Not applicable
================ =========== ============= ============ =========== ======================
``vbf_slice``    PASS        +1.532 ns     +0.095 ns    0.030%      lock, frozen, rebuilt,
                                                                    levels, faults, record
``vbf_top``      PASS        +0.070 ns     +0.098 ns    0.474%      lock, frozen, rebuilt,
                                                                    faults, record
================ =========== ============= ============ =========== ======================

``lock`` has nothing to compare in a checkout that stands alone, and
``record`` nothing to compare while it is being written. The top's worst
setup path is ``scan_en`` into ``u_slice0`` on its 6.0 ns budget; the voxel
broadcast keeps +4.30 ns at the top and +4.384 ns flat.

Project checks (``make checks``), the same run:

================================ ============================ ======================
Check                            Limit                        Result
================================ ============================ ======================
scan shift                       every chain                  8 of 8 (slice), 42 of
                                                              42 (top)
four-state reset                 no unknown control sample    0
issue to slice adder register    24 cycles                    23
utilization after placement      52% +- 5                     55.34% and 55.7%
plain channels                   50 um                        40.32 um
hold cells                       4% frozen                    1.48% and 0.37%
idle power                       15% of full load             12.2% (10.440 of
                                                              85.687 mW)
clock-pin slew                   where the SDC sets a limit   skipped: no limit set
flat timing, setup               not negative                 +0.395 ns (slow)
flat timing, hold per class      0.05 ns                      ``fe_`` +0.126,
                                                              broadcast +0.353,
                                                              ``sum_`` +0.241 ns (fast)
slice supply feeds               as the top's grid            960 a rail, 0 differ
IR drop, both levels summed      3%                           0.500% (VDD),
                                                              0.502% (VSS)
strict antenna deck              ratio 220                    no gate flagged at either level
================================ ============================ ======================

The layouts that the clean checkout built are byte for byte those of the
working build (the DEF and netlist of each level compared), so every record
that read the working build's layouts of ``2318f92`` reads these.

What went unchecked
-------------------

- The kit's extra DRC rules at the top, which the top's configuration turns
  off for their time and memory at about 100,000 cells. The slice's sign-off
  runs them.
- The clock-pin slew check, which has no limit to apply.
- The frozen top holds 51 delay cells from the repair on its routed design,
  whose stage sets no don't-use list. They are counted as hold cells, and
  the ECO replaces them (``eco-top.rst``).
