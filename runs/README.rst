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
slice B, spares         a51bf81  sign-off, PASS        +1.040     0.000      +0.056     unknown    0          364,660
top B, spares           a51bf81  sign-off, PASS        +0.055     0.000      +0.090     unknown    0          516,538
release 1.3, all seven  6c69a48  sign-off, PASS seven  +0.055     0.000      +0.056     as above   0          as above
slice B, reset bench    2b8871c  sign-off, PASS        +1.040     0.000      +0.056     unknown    0          364,660
top B, reset mend       2b8871c  sign-off, PASS        +0.348     0.000      +0.149     unknown    0          520,419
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
- Top level, first pass to GDS and sign-off (``top-first-pass.rst``): clock
  tree with the slices' pins delivered early, routing, GDS and two whole
  sign-off runs, the last one SIGNOFF OPEN on the ``fe_`` port-buffer item
  alone.
- Static IR drop across the two levels (``ir-drop.rst``): the slice fed at
  the top's vias onto its pins, and the drops of both levels added up.
- Flat timing on sign-off's parasitics (``flat-timing.rst``): the boundary
  classes of the slices and the top in every mode, flat and each level
  alone, and why the ``fe_`` hold is the thinnest.
- Capacitance preview of the frozen layouts (``cap-preview.rst``): the
  frozen layouts timed once under the kit update's wire capacitance.
- Idle power on netlist activity (``idle-power.rst``): the idle and
  workload runs simulated on the routed netlists of both levels, and why
  the idle share rose from 8.6% to 12.3%.
- Strict antenna check (``antenna.rst``): the kit's antenna deck made
  strict about diodes joined only by a higher metal, run on the routed GDS
  of both levels, where no gate was flagged.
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
- Functional ECO: convergent rounding (release 1.2)
  (``functional-eco.rst``): the patch sized from both revisions' synthesis
  on the updated kit, the cone copied into the kit-update ECO's routed top
  with reuse of routed nets, the fanout miss of the first layout, the
  testbench's failure on release 1.1's RTL, the whole run and checks of
  ``vbf_top_eco2``, and the release 1.2 run.
- Revision B: spare cells on the updated kit (release 1.3)
  (``revision-b.rst``): both levels built again with spares, the first
  placement without them, four area recoveries, the spare sizing and the
  top's reach miss, the drop-in pins and LEF, the top's clock-slew and flat
  hold mended, and the whole runs and checks of ``vbf_slice_b`` and
  ``vbf_top_b``.
- Host link resets and idle power at the slow corner (``host-reset.rst``):
  the other domain's reset brought to each port at an edge of its own
  clock, the testbench's ``cutreset`` run and its failure on release 1.2's
  RTL, the revision's top built again with the spares that the window
  leaves room for, its whole runs and checks, and idle power at the slow
  corner on every layout.

The routed rows give sign-off's own slack, the worst of every mode, slow
for setup and fast for hold. Overflow is the global router's and DRC is
sign-off's drc check. ``signoff.csv`` holds every figure of the last
recorded whole run of each of the seven configurations. For the first
five those are the rows "slice, kit's Liberty", "slice ECO, recovery", "top,
trunk and reset", "top ECO, slice edges" and "top, functional ECO" above;
revision B's two are the rows "slice B, reset bench" and "top B, reset
mend".

Release runs
------------

A release is signed off by ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of its commit with an empty build folder, and ``make
handoff`` then runs in the same checkout. A release run cannot record, so
the recorded figures come from whole runs of their own. In each release run
every final DEF equalled the working build's byte for byte.

======== ======== ================ ============================= ===================== ===========
Release  Commit   Configurations   Verdict                       Sign-off's ``lock``   Hand-off
======== ======== ================ ============================= ===================== ===========
1.0      a401ef8  four             SIGNOFF PASS on all four      judged, PASS          51 files
1.1      4d8e67c  four             SIGNOFF PASS on all four      not applicable, PASS  51 files
                                                                 in a run of its own
1.2      83f91f8  five             SIGNOFF PASS on all five      judged, PASS          81 files
1.3      6c69a48  seven            SIGNOFF PASS on all seven     judged, PASS          109 files
======== ======== ================ ============================= ===================== ===========

Release 1.0 covered the frozen design and its kit-update ECO. Every project
check passed on the frozen layouts, and every ECO check but the ECO top's
utilization (57.4% against 52% +- 5 points), so ``make signoff`` ended with
an error on that item alone. The area recovery of release 1.1 brought that
figure back inside its window. The record is "ECO sign-off against the
frozen start", section Release run.

In release 1.1 the frozen levels are signed off on the kit's own Liberty,
and the constraints of both levels state the 0.2 ns clock-path slew limit.
The top's trunk has repeaters that keep every clock pin inside that limit,
the slices' synchronized reset has a branch of its own at the top, and the
kit-update ECO recovers area. The release run had an empty HOME as well as
an empty build folder, and it exited 0 with every project check passing,
frozen and after the ECO. Its checkout lay away from the locked files,
where sign-off's ``lock`` item is not applicable, and ``signoff run --only
lock`` on a clean checkout of the same commit beside them passed for all
four configurations. The record is "Trunk repeaters and the slices' reset
branch", section Release 1.1 run.

Release 1.2 adds ``vbf_top_eco2``, the functional ECO that rounds the output
word half to even. Its clean checkout was placed beside the locked files, so
that sign-off judged ``lock``, and it ran with an empty build folder and an
empty HOME. ``make signoff`` exited 0 after 2 h 45 min with the release
bars applied to all five configurations, ``lock`` passing in each, and
every project check passing on the frozen, the kit-update ECO and the
functional ECO layouts. The final DEFs of the four earlier configurations
also equal release 1.1's. The 81 files of ``make handoff`` include the
functional ECO's views, its patches and its changed masks, and the MANIFEST
names ``83f91f8``. The record is "Functional ECO: convergent rounding
(release 1.2)", section Release 1.2 run.

Release 1.3 adds revision B (``vbf_slice_b``, ``vbf_top_b``), both levels
built again on the updated kit with spare cells. Its clean checkout was
placed beside the locked files and ran with an empty build folder and an
empty HOME for 3 h 8 min. All seven configurations gave SIGNOFF PASS with
the release bars and ``lock`` passing. Every project check passed but the
spare reach of revision B's top (255.1 um against 150 um, a listed miss),
so ``make signoff`` ended with an error on that item alone, as release 1.0
did on its utilization. The final DEFs of the five earlier configurations
equal release 1.2's. ``make handoff`` then wrote 109 files, version
``b`` and the spare-cell maps included. The record is "Revision B: spare
cells on the updated kit (release 1.3)", section Release 1.3 run.

Commands of single runs
-----------------------

The first four targets are also steps of ``make signoff`` and can be run
alone. The others are run only on their own.

=============================== ===================================================== ========================================
Command                         What it does                                          Record
=============================== ===================================================== ========================================
``make checks-eco``             the project's checks, the IR sum and the ECO's own    Project checks on the ECO layouts
                                checks on the ECO layouts of both levels, with the
                                updated kit
``make eco2-top``               the functional ECO of release 1.2 on the kit-update   Functional ECO: convergent rounding
                                ECO's top                                             (release 1.2)
``make signoff-top-eco2``       the whole sign-off of ``vbf_top_eco2``                the same
``make checks-eco2``            the project's checks on ``vbf_top_eco2``              the same
``make recovery-candidates``    the area-recovery candidates of both ECO levels by    Area recovery after the kit update
                                class, on sign-off's parasitics
``make drc-extra-top``          the kit's extra DRC rules on the frozen top's GDS,    Trunk repeaters and the slices' reset
                                in a run of its own (over an hour)                    branch
``make drc-extra-top-eco``      the same on the kit-update ECO's top GDS              the same
``make drc-extra-top-eco2``     the same on the functional ECO's top GDS              Functional ECO: convergent rounding
                                                                                      (release 1.2)
``make cap-preview``            the frozen layouts timed flat and alone under the     Capacitance preview of the frozen
                                kit update's wire capacitance, after ``make           layouts
                                check-flat-timing``
=============================== ===================================================== ========================================
