Runs
====

One line a run that reached a stage worth recording. Figures are the flow's
own reports at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainties. Before the clock tree the clocks are ideal,
so hold figures there are only indicative. Overflow and DRC are not measured
before global and detailed routing.

======================= ======== ===================== ========== ========== ========== ========== ========== ================
Run                     Commit   Stage reached         WNS (ns)   TNS (ns)   Hold (ns)  Overflow   DRC        Cell area (um2)
======================= ======== ===================== ========== ========== ========== ========== ========== ================
slice, FRAC_BITS 2      1abaf29  detailed placement    +1.183     0.000      -0.511     not run    not run    about 290,000
top, FRAC_BITS 2        1abaf29  detailed placement    +0.291     0.000      -0.445     not run    not run    not recorded
slice, FRAC_BITS 3      6221480  detailed placement    +1.189     0.000      -0.537     not run    not run    308,905
top, FRAC_BITS 3        6221480  detailed placement    +0.151     0.000      -0.119     not run    not run    441,712
slice, routed           c012629  sign-off, PASS        +1.532     0.000      +0.095     0          0          353,383
top, routed             c012629  sign-off, OPEN        +0.253     0.000      +0.078     0          0          not recorded
top, buffer band        2318f92  timing and layout     +0.070     0.000      +0.098     0          0          491,358
both, clean checkout    87512e9  sign-off, PASS both   +0.070     0.000      +0.095     0          0          353,383 and 491,358
slice, kit-update ECO   ce16a3b  sign-off, OPEN        +0.667     0.000      +0.070     unknown    0          361,396
top, kit-update ECO     bbcbcb2  sign-off, OPEN        +0.157     0.000      +0.065     unknown    0          508,377
slice ECO, frozen read  c97d880  sign-off, PASS        +0.667     0.000      +0.070     unknown    0          361,396
top ECO, frozen read    c97d880  sign-off, PASS        +0.157     0.000      +0.065     unknown    0          508,377
release, all four       a401ef8  sign-off, PASS four   +0.070     0.000      +0.065     unknown    0          as above
slice, kit's Liberty    18928cc  sign-off, PASS        +1.371     0.000      +0.085     0          0          355,129
top, kit's Liberty      18928cc  sign-off, PASS        +0.241     0.000      +0.077     0          0          490,538
slice ECO, recovery     93c1857  sign-off, PASS        +0.748     0.000      +0.096     unknown    0          362,797
top ECO, recovery       93c1857  sign-off, PASS        +0.230     0.000      +0.088     unknown    0          501,120
top, trunk and reset    14cdacc  sign-off, PASS        +0.235     0.000      +0.064     5 adjusted 0          493,662
top ECO, slice edges    9f53bcd  sign-off, PASS        +0.146     0.000      +0.084     unknown    0          505,630
release 1.1, all four   4d8e67c  sign-off, PASS four   +0.146     0.000      +0.064     as above   0          as above
top, functional ECO     8b61a32  sign-off, PASS        +0.146     0.000      +0.084     unknown    0          505,899
release 1.2, all five   83f91f8  sign-off, PASS five   +0.146     0.000      +0.064     as above   0          as above
======================= ======== ===================== ========== ========== ========== ========== ========== ================

Records
-------

- Fractional delay bits and cell counts (``frac-bits.rst``): why
  ``FRAC_BITS`` is 3.
- Placement of both levels (``placement.rst``): the first placed slice and
  top on the designed floorplan.
- Top port buffers in the ``fe_`` band (``top-fe-band.rst``): the band
  row under the slices, the port buffers kept from repair, and the top's
  timing and layout checks on it.
- Closure of the frozen design (``closure.rst``): ``make signoff`` from a
  clean checkout, SIGNOFF PASS at both levels and every project check.
- Receive slice, first routed pass (``slice-first-pass.rst``): clock tree
  with the banks' early branch, routing, GDS and four whole sign-off runs,
  the last one SIGNOFF PASS.
- Top level, first routed pass (``top-first-pass.rst``): clock tree with the
  slices' pins delivered early, routing, GDS and two whole sign-off runs, the
  last one SIGNOFF OPEN on the ``fe_`` port-buffer item alone.
- Static IR drop across the two levels (``ir-drop.rst``): the slice fed at
  the top's vias onto its pins, and the drops of both levels added up.
- Flat timing on sign-off's parasitics (``flat-timing.rst``): the boundary
  classes of the slices and the top in every mode, flat and each level
  alone, and why the ``fe_`` hold is the thinnest.
- Capacitance preview (``cap-preview.rst``): the frozen layouts timed once
  under the kit update's wire capacitance.
- Idle power on netlist activity (``idle-power.rst``): the idle and
  workload runs simulated on the routed netlists of both levels, and why
  the idle share rose from 8.6% to 12.3%.
- Receive slice, kit-update ECO (``slice-eco.rst``): the banned cells
  swapped or split on the frozen slice, repair under the new capacitance,
  the slice's views for the top, and two whole sign-off runs on the updated
  kit, OPEN on the frozen logic comparison alone.
- Top level, kit-update ECO (``eco-top.rst``): the banned cells swapped or
  split on the frozen top with the ECO slice's views, the ``scan_en`` chains
  into the slices shortened, hold repaired on extracted wires, flat timing
  of both ECO levels, and a whole sign-off run OPEN on the frozen logic
  comparison and on the slice's own OPEN run.
- Project checks on the ECO layouts (``eco-checks.rst``): scan, reset,
  latency, utilization, channels, idle power, IR sum, flat timing and the
  ECO's own checks on both ECO levels against the frozen figures, with the
  routed utilization and the IR sum on the slice's unfed whole run as misses.
- ECO sign-off against the frozen start (``eco-signoff.rst``): the removed
  cells read only for the start, the points behind the ``a221oi`` splits
  traced and excepted, SIGNOFF PASS of both ECO levels, the utilization of
  the ECO design on its placement, and the release run.
- Clock slew limit and the kit's Liberty (``clock-slew-liberty.rst``): the
  frozen levels signed off on the kit's Liberty, the top's ``scan_en``
  paths into the slices mended, the 0.2 ns clock-path limit that rebuilt
  every layout, the top's trunk miss, and the whole runs of both frozen
  levels.
- Area recovery after the kit update (``eco-recovery.rst``): the candidate
  report, the recovery step of both ECO levels and its attempts, and the
  ECO levels' whole runs and checks on the rebuilt layouts.
- Trunk repeaters and the slices' reset branch (``top-trunk-reset.rst``):
  the top's clock-slew and reset-share misses mended at its clock-tree
  stage, the attempts taken back, the ECO route kept off the ECO slice's
  edge shapes, the whole runs and checks of the rebuilt top, and the
  release 1.1 run.
- Functional ECO: convergent rounding (``functional-eco.rst``): the patch
  sized from both revisions' synthesis on the updated kit, the cone copied
  into the kit-update ECO's routed top with reuse of routed nets, the
  fanout miss of the first layout, the testbench's failure on release 1.1's
  RTL, the whole run and checks of ``vbf_top_eco2``, and the release 1.2
  run.

The routed rows give sign-off's own slack (worst of every mode, slow for
setup and fast for hold); overflow is the global router's and DRC the
sign-off's drc check. ``signoff.csv`` holds every figure of the two recorded
runs.
