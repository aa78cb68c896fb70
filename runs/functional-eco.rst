Functional ECO: convergent rounding (release 1.2)
==================================================

Release 1.2 rounds the output word half to even instead of half up
(specification, Arithmetic). The change is made as a functional ECO on the
kit-update ECO's final top, as the configuration ``vbf_top_eco2``, while
``rtl/``, ``tb/``, ``tests/cases/`` and ``design.json`` stay as released.
The RTL change, the testbench's new rule with its rounding run and the
regenerated case files are patches in ``eco/`` that make applies to a copy
in ``build/vbf_top_eco2/src`` (``make eco2-source``).

Sizing
------

Before any layout both revisions were synthesized on the updated kit with
the kit-update ECO's settings. The release's netlist is
``build/vbf_top_eco/1_synth.v``, the patched one ``build/vbf_top_eco2/1_synth.v``.
The equivalence tool, given both and pairing registers by name, found one
point that differs, the D input of ``u_accumulator.u_format.round_bit``
(0.7 s, ``make build/vbf_top_eco2/differences.txt``).

The netlists' total areas differ by far more than the cone, because
synthesis maps the whole top again and moves cells everywhere (the count of
``dfrbpq_2`` alone went from 38 to 62). The cone was therefore measured on
its own with ``scripts/eco_cone.py``, traced from the register's D pin to
register outputs and to the D nets of unchanged registers. Two ways of
writing the sticky bit (any of bits S-2 to 0) were tried.

=========================================== ============ ========== ===========
Netlist                                      Total area   Cone       Cone area
                                             (um2)        cells      (um2)
=========================================== ============ ========== ===========
release 1.1 on the updated kit               1,419,959.4  47         447.8
patched, mask of bits below S-1              1,421,254.2  109        1,033.6
patched, prefix OR and a select              1,421,830.7  106        1,039.0
=========================================== ============ ========== ===========

A copied cone that stops only at registers brings its own selects of bit
S-1 and bit S of A, which the routed top already has. The cone script
therefore simulates both netlists on 1,024 random patterns of shared
register outputs and taps any routed net in the output format's cones with
the same signature as a net of the new cone. The routed nets are those of
``build/vbf_top_eco/final.v``, and the old cone of the changed register is
offered first, since its gates go unless a tap keeps them. The figures below
count the gates that the old cone loses after the D pin moves.

=========================================== ======= ========= ======== ==========
Patch on the routed top                      Added   Added     Removed  Net
                                             cells   um2       um2      um2
=========================================== ======= ========= ======== ==========
mask, with reuse                             50      469.7     157.6    +312.1
prefix OR and select, with reuse             29      282.9     21.8     +261.2
the same, taps within the fanout limit       30      290.2     21.8     +268.4
=========================================== ======= ========= ======== ==========

The prefix OR and select form was kept. Its cone reuses the shifter's bit 0
(bit S of A) and the existing select of bit S-1 through tapped nets, as the
plan expected. The headroom was read from ``make check-utilization-eco`` on
the kit-update ECO (``build/checks_eco/utilization/vbf_top.rpt``). The
frozen placed area is 444,651.0 um2 and the kit-update ECO adds
11,967.8 um2, so 57% of the 802,099 um2 of rows leaves 577.6 um2. The
patch needs 268.4 um2 with no buffer, because no tapped net goes over the
fanout limit.

Patch
-----

``make eco2-top`` runs ``flow/eco/top_eco2.tcl`` on
``build/vbf_top_eco/final.odb`` with the updated kit. The first layout
tapped ``_04227_``, an inverted accumulator bit with eight loads already, and
sign-off's electrical check failed with a fanout of 9 on ``_20348_/Y`` in
every mode and corner. The cone script now takes a routed net only while its
loads stay within 8 and picks the least loaded net of equal function. The
stage also stops on any tapped net over the limit. The second layout is the
one signed off.

========================================= ==========================
Item                                      Second layout
========================================= ==========================
cells added                               30
cells removed (old cone)                  2 (``_32598_``, ``_32599_``)
start cells resized or moved              0
fill cells taken out and refilled         147
nets routed again                         65
router markers, antenna violations        0, 0
cell area before and after                502,358.4 and 502,626.9 um2
========================================= ==========================

The stage's guards on the flow's extraction
(``build/vbf_top_eco2/reports/eco2_guards.rpt``, ``make check-eco2-guards``):

========================================= ========== ==========
Guard                                     Limit      Value
========================================= ========== ==========
bank hold, slow                           0.3 ns     1.065 ns
bank hold, fast                           0.3 ns     0.476 ns
setup through the new cells, slow         0.5 ns     3.360 ns
hold through the new cells, fast          0.05 ns    0.202 ns
========================================= ========== ==========

No repair was needed. The guards hold with margin, no tapped net exceeds
the fanout limit, and the route left no antenna violation, so the stage's
antenna repair, which acts only on violating nets, did not run. The stage
has no setup, hold or slew repair of its own; a patch that needed one would
show as a failed guard or a sign-off miss.

Sign-off's frozen comparison counts 30 cells added, 2 removed, none resized
or moved, and 116 nets rerouted: the ECO destroyed the wires of 65 nets,
and the router moved neighbours of those as well. The fill taken out is not
counted by the placement comparison, so the except list holds the two
removed gates and the changed register (``make eco2-except``). The list of
changed masks from the hand-off (``scripts/changed_masks.py``, 14 s) gives
19 of 38 GDS layers. The base layers change with the new cells (Activ,
GatPoly, Cont, pSD, NWell), and the routing layers up to TopMetal1 with the
rerouted nets. TopVia2 and TopMetal2 are unchanged.

The testbench on release 1.1's RTL
----------------------------------

The patched testbench was written from the specification's new rule by an
author other than the RTL change's. Its ``rounding`` run drives one
compound at every shift from 1 to 15 (45 transmits). All elements and
voxels sit so that column ix of the slab gathers two samples of each
channel with weight 1, and the testbench sets those samples so that each of
the 32 columns sums to a chosen A. Each shift has ties with the values one
above and below them, at small and at the largest quotients, the ties of
0.5 and -0.5, the clamp edges at shifts 1 to 8 with compounds of 1, 1, 1, 1,
2, 3, 5 and 9 transmits, and full scale. ``make check-eco2-bench-release11``
applies the bench and case patches without the RTL patch and runs
sign-off's bench there:

::

   ERROR at 42613.137 ns (core cycle 4261): slab 0 voxel 1 (ix 1, iy 0, iz 0): got 3, expected 2
   ERROR at 42853.137 ns (core cycle 4285): slab 0 voxel 7 (ix 7, iy 0, iz 0): got -1, expected -2
   ERROR at 43533.137 ns (core cycle 4353): slab 0 voxel 24 (ix 24, iy 0, iz 0): got 1, expected 0
   slab 0 received at 370213.1 ns: 1280 of 8192 voxels differ
   BENCH FAIL 19200 errors in run rounding
   ERROR at 438433.137 ns (core cycle 43843): slab 0 voxel 9 (ix 9, iy 0, iz 0): got 1603, expected 1602
   BENCH FAIL 400 errors in run workload

Every slab fails in exactly the five columns whose ties have an even
quotient, which shows that the accumulator values are made exactly. The
workload run, still at ``OUT_SHIFT`` 3, has 492 voxels on even ties.

Sign-off and checks
-------------------

``make signoff-top-eco2 SIGNOFF_FLAGS=--record`` at commit ``8b61a32`` gave
SIGNOFF PASS (31 passed, rebuilt, faults and record not applicable) in
about 36 minutes:

::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       9 of 9 items passed
           note: placement: frozen.except allows 2 changes
           note: logic: frozen.except allows 1 changes
   PASS  gatesim      20 of 20 items passed, 1679 s
   SIGNOFF PASS vbf_top_eco2: 31 passed; not applicable: rebuilt, faults, record

``make checks-eco2`` (6 min 17 s, results in ``build/checks_eco2``) passed
every check on the same layout.

=================================== ================= ================= =================
Figure                              Limit             Kit-update ECO    Functional ECO
=================================== ================= ================= =================
setup, slow (sign-off)              0                 +0.146 ns         +0.146 ns
hold, fast (sign-off)               0                 +0.084 ns         +0.084 ns
cell area (sign-off)                                  505,630 um2       505,898 um2
ECO utilization                     52% +- 5 points   56.93%            56.96%
flat setup, slow                    0                 +0.286 ns         +0.287 ns
flat ``fe_`` hold, fast             0.05 ns           +0.074 ns         +0.073 ns
flat ``sum_`` hold, fast            0.05 ns           +0.225 ns         +0.224 ns
top's share, broadcast              5.6 ns            4.334 ns          4.333 ns
top's share, reset                  5.6 ns            2.700 ns          2.700 ns
top's share, ``sum_`` returns       5.6 ns            2.897 ns          2.895 ns
bank hold, fast (flow)              0.3 ns            0.406 ns          0.476 ns
idle power                          15%               11.8%             11.8% (10.468 of 88.849 mW)
hold cells                          4% frozen, 10%    0.78%             0.78%
clock-pin slew                      0.2 ns            0.173 ns          0.173 ns
IR drop, summed VDD and VSS         1.5% each level   0.503%, 0.506%    0.503%, 0.506%
latency                             24 cycles         23                23
scan chains flushed                 all               42 and 8          42 and 8
reset check, unknown samples        0                 0                 0
banned cells                        0                 0                 0
=================================== ================= ================= =================

The idle power comes from the patched testbench's idle and workload runs
on the final netlists (the check's own runs must pass, and the released
testbench fails on the patched netlist). The bank hold of the kit-update
ECO is its recovery report's figure after the final route.

Extra DRC rules and the strict antenna deck
-------------------------------------------

``make drc-extra-top-eco2`` ran the kit's deck with its extra rules on the
functional ECO's top GDS (the same file as signed off, by sha256) in a run
of its own, with two threads, in 3,012 s:

::

   PASS  drc          3 of 3 items passed, 3012 s
   ran 862 KLayout rules; markers in .../build/drc_extra/vbf_top_eco2/drc

The deck's own report of the extra group lists 25 Metal2 density windows
(``M2.d``), which sign-off does not count, since it checks no density. The
kit-update ECO's GDS gives the same 25 and the frozen top's 43.

The strict antenna deck (integration notes, the kit's antenna deck made
stricter) had run only on the frozen layouts. It now runs on the ECO layouts
too (``make check-antenna-strict-eco``, part of ``checks-eco`` and
``checks-eco2``), and ``make signoff`` starts those decks beside the sign-off
runs. On the current layouts:

::

   RESULT pass vbf_slice_eco: 0 gate shapes fail, 0 stand with a metal ratio up to 220
   RESULT pass vbf_top_eco: 0 gate shapes fail, 0 stand with a metal ratio up to 220
   RESULT pass vbf_top_eco2: 0 gate shapes fail, 0 stand with a metal ratio up to 220

The first version of that check named the top's layout through a variable
that the project Makefile set only after the antenna rules were read, so
``make check-antenna-strict-eco`` without ``ECO_TOP`` on the command line
had no top layout to check and stopped. The first release run was stopped
seven minutes in for that fix and started again from a fresh checkout.

What went unchecked
-------------------

- The rounding run checks the full scale of a 16-transmit compound at shift
  9 only. At shifts 10 to 15 it checks the full scale of one transmit, since
  every pass takes about 37,000 cycles and seven more 16-transmit compounds
  would add about 33 s to a testbench that has 40 s. The datapath above the
  shift is the same at every shift, which the clamp and tie cases exercise.
- The ten bench runs took 34 s together on an idle machine. On a loaded one
  they took 40.4 s once, and sign-off printed a note, not a failure.
- The rounding run has no shift 0 compound (the compound run covers it) and
  uses phase 0 and weight 1 only.
- The cone's reuse of routed nets rests on random simulation (1,024
  patterns). A wrong match would be a wrong netlist, which sign-off's
  equivalence of the final netlist with the patched synthesis would fail.

Release 1.2 run
---------------

Release 1.2 is commit ``83f91f8``. A clean checkout was placed beside the
locked files, so that sign-off found them and judged its ``lock`` item, and
``make signoff SIGNOFF_FLAGS=--release`` ran there with an empty build
folder and an empty HOME, from 10:02 to 12:47 UTC (9,894 s), exit 0. The
strict antenna decks of the three ECO layouts ran beside the sign-off runs
and were done before the ECO checks needed them.

====================== ======== ============ ============ ===== =========
Configuration          Verdict  Setup (ns)   Hold (ns)    Lock  Release
====================== ======== ============ ============ ===== =========
``vbf_slice``          PASS     +1.371       +0.085       PASS  true
``vbf_top``            PASS     +0.235       +0.064       PASS  true
``vbf_slice_eco``      PASS     +0.748       +0.096       PASS  true
``vbf_top_eco``        PASS     +0.146       +0.084       PASS  true
``vbf_top_eco2``       PASS     +0.146       +0.084       PASS  true
====================== ======== ============ ============ ===== =========

Every project check passed on the frozen layouts, after the kit update and
after the functional ECO, with the figures of the working build (for
example ECO utilization 56.58%, 56.93% and 56.96%, idle power 11.9%, 11.8%
and 11.8%, clock-pin slew 158.2, 172.9 and 172.9 ps, and no failing
antenna gate in any of the five layouts). The final DEFs of all five
configurations equal the working build's byte for byte, and those of the
four earlier configurations equal release 1.1's, so release 1.1's layouts
are unchanged at the new head. The functional ECO's GDS equals the working
build's by ``strmcmp``.

``make handoff`` in the same checkout then wrote all 81 files in 723 s (51
of release 1.1 and 30 of the ``eco2`` version), and its MANIFEST names
``83f91f8``. Read back onto the delivered netlist and SPEF, the functional
ECO's top gives +0.146 ns of setup and +0.085 ns of hold in ``func``, as the
kit-update ECO's does. Its ``changed_masks.rpt`` lists the 19 layers above.
