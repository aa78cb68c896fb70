Revision B: spare cells on the updated kit (release 1.3)
=========================================================

Revision B implements both levels again from synthesis, with release 1.2's
function, the updated kit from synthesis on, and spare cells at both levels
so that a later fix can be made in metal alone. It drops into the chip in
place of release 1.2: same outline, slice size and positions, channels,
pins and pin order, bank positions and orientations, power grid and supply
pins. The configurations are ``vbf_slice_b`` and ``vbf_top_b``, built in
``build/vbf_slice_b`` and ``build/vbf_top_b`` by ``make b-layouts``. The
slice comes from ``rtl/``, the top and both testbenches from release 1.2's
patched copy (``make eco2-source``).

The figures below come from the working build: the layouts and the whole
sign-off runs of both levels (recorded with ``--record``) at commit
``a51bf81``, and the project's checks (``make checks-b``) at commit
``9839479``, which changed a check script alone. Each figure names its
run. The release 1.3 run (section Release 1.3 run) rebuilt both levels
from a clean checkout of commit ``6c69a48`` with the same final DEFs and
gave the same figures.

How the revision enters the flow
--------------------------------

The frozen design's stage rules build the revision in a make of their own
(``flow/revb/revb.mk``), which is given the revision's folders, the
updated kit's platform files and Liberty, the patched top RTL, the frozen
outline report and the top's released pins. Every setting of the revision
reaches the stage scripts through a variable that the released
configurations leave empty, and their final DEFs stay byte-equal to release
1.2's (compared after every change to a stage script in this work).

The updated kit sets two things by itself. Its Liberty and LEF no longer
hold the banned cells, so synthesis and every repair choose from the rest,
and no swap is needed (``make b-check-banned-cells``: 0 at both levels).
Its ``setRC.tcl`` carries the 12% higher wire capacitance into every
estimate, so placement, the clock trees and repair buffer for it. Hold
repair already ran without delay cells in the frozen flow (they were
don't-use from the start), so only the smallest buffer it may use changes,
from ``buf_1`` to ``buf_2``.

First placement without spares
------------------------------

Both levels were first synthesized and placed without spares, with the
frozen flow's settings on the updated kit (``make b/place-slice
B_SPARES=``).

============================= ============ ============ =====================
Level                          Frozen       Revision B   Cause of the growth
============================= ============ ============ =====================
slice, cell area at placement  339,208 um2  350,087 um2  ``inv_1``, ``buf_1``
                                                         and ``a221oi_1``
                                                         gone: synthesis
                                                         +8,317 um2, repair
                                                         +2,562 um2
slice utilization              55.33%       57.10%
top utilization                55.7%        57.3%        (with the first two
                                                         recoveries below)
============================= ============ ============ =====================

Both are at or over the window's upper edge of 57% before a single spare,
so the spare set was sized from what area recovery could win back.

Area recovery
-------------

Each attempt went after a measured cause.

1. Synthesis at high effort. On the updated kit the synthesized slice grew
   by 3.1%: its 1,136 ``inv_1`` and 99 ``buf_1`` gave way to larger cells
   (780 ``inv_2`` against 9), and its 182 ``a221oi_1`` to 214 more
   ``mux2_1``. The synthesis tool's high
   effort (``SYNTH_HIGH_EFFORT``, ``tools/tools.mk``) rebuilds the logic
   with a longer search. Slice: 57.10% to 56.30% (-4,900 um2); top: -453
   um2 at synthesis, -0.06 points.
2. Shared tie cells. Placement repair gives every tied pin its own tie
   cell (848 in the slice, 7.26 um2 each), for the constant inputs of
   registers and banks. ``flow/common/ties.tcl`` gathers the loads again,
   up to 8 on one tie cell within 30 um, and keeps those nets whole against
   later repair. Slice: 657 tie cells removed, -0.78 points; top: 477
   removed, -0.43 points.
3. Top placement for wire length. Timing-driven global placement spent
   47,026 um2 (+11.5%) on buffers and sizes at a worst slack of +1.06 ns,
   against 35,165 um2 (+8.8%) for the frozen top. Placed for wire length
   alone, the top leaves the buffering to the repair that follows, which
   adds only what the limits ask: 57.3% to 56.75%.
4. Slack given back at the top. After placement the top's worst setup
   slack was +1.13 ns. ``repair_timing -recover_power`` with a setup margin
   of 0.45 ns downsizes cells off the worst paths: 56.75% to 56.22%, worst
   setup at placement +0.87 ns.

The slice then held its spares inside the window. The top did not: the
cluster count that reaches 150 um everywhere (about 55) needs 9,400 um2,
1.2 points, and after four attempts the window left room for 25 clusters.

Spare cells
-----------

A cluster holds two ``nand2_1``, two ``nor2_1``, two ``inv_2``, one
``xor2_1``, one ``mux2_1``, two ``a21oi_1``, one ``o21ai_1`` and one
``buf_4``, with a ``dfrbpq_1`` in every other cluster and four ``tielo``
cells, eight inputs at most on each. Against the listed mix it has a
second ``a21oi_1``: release 1.2's patch used 30 cells, of which 6 were
``a21oi_1`` and 4 ``a21o_1`` (an ``a21oi`` and an inverter), while the
other types of the patch (``and2``, ``or2``, ``nand3``, ``nor3``, ``nor4``,
``a22oi``) are each made of two or three of the listed gates. A cluster
is 147 um2 without a flop and 196 um2 with one.

The clusters are created after global placement and stitching
(``flow/spares/clusters.tcl``). ``scripts/spare_sites.py`` bins the placed
logic and the pins (whose buffers come later), lays a checkerboard lattice
of the reach over it, keeps the lattice offset that needs the fewest
sites, and moves each site towards the centre of the logic it serves while
every bin stays within reach. Sites are chosen for 140 um, which leaves
10 um for legalization and for the cells' spread inside a bin. No site lies
in a bank's keep-out or a channel (neither has rows), and the top keeps the
strip of the trunk repeaters, 60 um above the slices, free. Each spare flop
is a sink of the nearest gated clock branch (the slice's lane or
write-path gate, the top's accumulator or transmit-delay gate), with D and
reset tied low. The spares are legalized with the rest, then fixed and
don't-touch, and a record of each (``spares.tsv``) is written for the
spare check. At the clock-tree stage the top puts 29 single spares,
``buf_2`` and ``inv_2`` in turn, with a tie cell in the next gap, into the
``fe_`` band row about every 150 um (``flow/spares/band.tcl``).

========================= ================ ================
Figure                     ``vbf_slice_b``  ``vbf_top_b``
========================= ================ ================
clusters (with a flop)     34 (17)          25 (13)
band spares                none             29 (58 cells)
spare area                 5,830 um2,       4,759 um2,
                           1.60%            0.93%
largest distance from a    136.5 um         255.1 um (miss)
logic cell to a cluster
utilization at placement   56.48%           56.97%
with spares
cells at synthesis         13,749           20,640
cells after placement,     15,697           23,531
spares apart
========================= ================ ================

The routed top with every spare marked by a square (``make
picture-top-b``): the clusters lie in the band above the slices and
around the top's banks, and the band spares along the south edge.

.. image:: ../doc/images/vbf_top_b_spares.png
   :alt: Routed revision B top, spares marked

The spare check (``make check-spares-b``, ``scripts/check_spares.py``)
gives these figures and fails on the top's reach. The farthest cell is a
tie cell beside the top's fourth bank at the east edge. Since commit
``cdf502e`` the check also gives the extent of a miss; on the same final
DEFs (working build, equal to the release 1.3 run's):

============================== ==================== ====================
Logic cells and their cluster   ``vbf_slice_b``      ``vbf_top_b``
============================== ==================== ====================
logic cells                     17,412               27,656 (band row
                                                     apart)
beyond 150 um                   0                    4,224 (15.27%)
median distance                 76.1 um              101.6 um
99th percentile                 128.3 um             210.0 um
============================== ==================== ====================

Drop-in
-------

Each B configuration's ``[frozen]`` table starts from release 1.2's final
layout of its level, read with the updated kit's LEFs, and keeps ports,
pins, pin order and outline, with TopMetal1 (slice) and TopMetal2 (top)
under ``layers``. The slice's pins come out where release 1.2 has them
from the floorplan script alone. The top's first run failed ``pins`` (36
pins) and ``pin_order`` (25), all on the north edge, where the pin placer
orders the host and scan pins by the netlist. The top's floorplan now puts
every pin where release 1.2 has it, from place_pin commands generated from
that layout and committed (``flow/revb/vbf_top_pins.tcl``, ``make
b-pins``; ``make check-b-pins`` compares them with the release's DEF).
Both levels then pass ``frozen``, layers included, so the supply layer
that carries no signal is unchanged at both levels.

The B slice's LEF (``build/vbf_top_b/abstract/vbf_slice.lef``) against
release 1.2's (``build/vbf_slice_eco/abstract/vbf_slice.lef``): the same
size (1,027.2 x 1,685.88 um), the same 345 pins with the same layers and
shapes. Eleven pins differ in their antenna figures alone, and the
obstructions, which keep their real shapes within 3 um of the edges,
differ with the cells placed there.

Closure
-------

Both levels close with the frozen flow's repair. The slice needed no
change beyond the spares and the tie cells. The top's first routed layout
gave SIGNOFF PASS (setup +0.153 ns, hold +0.032 ns), but two project checks
failed on it:

- Clock-pin slew: 0.224 ns at the clock pin of the root gate of
  ``u_slice1`` and 0.214 ns at a tree buffer, against 0.2 ns, both on one
  leaf net of ``core_clk`` that a ``buf_16`` drove over 1.6 mm to four root
  gates. In this layout the root gates stand far apart along the trunk.
  The trunk repeaters now count root gates as sinks too, at a reach of
  500 um instead of 700 um (``TRUNK_GATES``, ``TOP_TRUNK_REACH``), which
  gave 17 repeaters where the first layout had 8, and the worst clock
  pin is 0.180 ns.
- Flat hold: -0.047 ns at the fast corner from ``seq_source[2]`` into
  ``u_sequencer.seq_source_q[2]``, which the top alone timed at +0.030 ns.
  The flat view counts the input budget from the mean arrival of both
  levels' registers, 0.077 ns earlier than the top's own. The top's hold
  margins went from 0.05 to 0.1 ns after the tree and from 0.06 to 0.12 ns
  on routes, and the flat hold is +0.054 ns.

=================================== ============ ============ ============
Slack (ns)                           placement    flow, final  sign-off
=================================== ============ ============ ============
slice setup, slow                    +1.301       +1.087       +1.040
slice hold, fast                     (no tree)    +0.064       +0.056
top setup, slow, first layout        +0.714       +0.321       +0.153
top hold, fast, first layout         (no tree)    +0.063       +0.032
top setup, slow, final layout        +0.714       +0.331       +0.055
top hold, fast, final layout         (no tree)    +0.121       +0.090
=================================== ============ ============ ============

Both whole runs give SIGNOFF PASS with the lock judged (``vbf_slice_b`` 30
checks, ``vbf_top_b`` 31, with ``levels`` reading the slice's run). The
frozen comparison passes at both levels, layers included.

================================== =================================================
Check (``make checks-b``)           Result (slice, top)
================================== =================================================
scan shift                          8 of 8 chains, 42 of 42 chains
four-state reset                    0 unknown samples, netlists of both levels
issue to slice adder register       23 cycles, netlists
channels                            40.32 um
utilization at placement, spares    56.48%, 56.97%
hold cells                          2.24%, 0.24%
clock-pin slew, worst               0.162 ns, 0.180 ns
flat timing                         setup +0.240 ns slow; hold ``fe_`` +0.090,
                                    broadcast +0.351, ``sum_`` +0.166, overall
                                    +0.054 ns fast
the top's share of slice budgets    broadcast 3.332, reset 2.518, ``sum_``
                                    returns 3.353 ns, against 5.6 ns
idle power                          12.6% (11.328 of 89.758 mW, patched testbench)
IR drop, summed                     VDD 0.510%, VSS 0.508%
supply feeds of the slice           960 and 960, none differing
banned cells                        0, 0
strict antenna deck                 0 gates fail at either level
spares                              reach 136.5 um, 255.1 um (fails)
committed pins                      equal to release 1.2's
bank lead and hold into the banks   slice on its sign-off parasitics (``make
                                    bank-paths-b``): lead 1.203 to 1.373 ns
                                    slow, hold +1.06 ns slow and +0.37 ns fast;
                                    top (flow, final): hold +0.886 ns slow,
                                    +0.374 ns fast
================================== =================================================

The kit's extra DRC rules on the top's final GDS (``make
drc-extra-top-b``, a copy of the configuration with the extra rules on,
sign-off's ``drc`` alone): 862 rules, PASS with no marker, 2,527 s.

The top was placed and routed on the B slice's timing views, each written
in a session of its own with one corner's Liberty loaded, so that the fast
view keeps the fast corner's delays. Read from the working build's views,
the slice's 54 clock-to-output arcs start at 2.218 ns in the slow view,
1.415 ns in the typical and 0.951 ns in the fast one (release 1.2's ECO
slice: 2.150, 1.367 and 0.921 ns), so no slow delay hides a hold miss at
the top. The flat timing check, which times both netlists together on
sign-off's parasitics, does not rest on these views at all.

Hand-off version ``b`` (``make handoff-b``) wrote 28 files, the views of
both levels and the two spare-cell maps, with the sign-off verdict of each
run in its manifest.


Release 1.3 run
---------------

Release 1.3 is commit ``6c69a48``. A clean checkout was placed beside the
locked files, so that sign-off judged its ``lock`` item, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there with an empty build folder and an
empty HOME, from 21:36 to 00:44 UTC (11,279 s). It built every layout from
the committed files, ran the whole sign-off of all seven configurations
with the release bars, and then the project's checks.

====================== ======== ============ ============ ===== =========
Configuration          Verdict  Setup (ns)   Hold (ns)    Lock  Release
====================== ======== ============ ============ ===== =========
``vbf_slice``          PASS     +1.371       +0.085       PASS  true
``vbf_top``            PASS     +0.235       +0.064       PASS  true
``vbf_slice_eco``      PASS     +0.748       +0.096       PASS  true
``vbf_top_eco``        PASS     +0.146       +0.084       PASS  true
``vbf_top_eco2``       PASS     +0.146       +0.084       PASS  true
``vbf_slice_b``        PASS     +1.040       +0.056       PASS  true
``vbf_top_b``          PASS     +0.055       +0.090       PASS  true
====================== ======== ============ ============ ===== =========

Every project check passed on the frozen layouts, after the kit update,
after the functional ECO and on revision B, but one: the spare check fails
the top's reach at 255.1 um, as in the working build (above), so ``make
signoff`` exited 2 on that item alone. Revision B's check figures equal the
working build's (for example scan 8 and 42 chains, 0 unknown reset
samples, 23 cycles, idle power 12.6%, clock-pin slew 180.4 ps, flat hold
+0.054 ns, utilization 56.48% and 57.0%, no failing antenna gate), and
``check-b-pins`` found the committed pins equal to release 1.2's.

The final DEFs of all seven configurations equal the working build's byte
for byte, and those of the five released configurations equal release
1.2's, so release 1.2's layouts are unchanged at the new head. The GDS
files of both B levels equal the working build's by ``strmcmp``.

``make handoff`` in the same checkout then wrote 109 files in 743 s: the
MANIFEST, which names ``6c69a48`` and lists the other 108, the frozen,
kit-update ECO and functional ECO versions as before, and version ``b``
with 27 files, the views of both B levels and the two spare-cell maps.

What failed on the way
----------------------

- The first spare check failed the slice's reach at 178.4 um, from an input
  buffer in the slice's south-east corner. The port buffers come after the
  spares, so the site choice now counts the pins as logic.
- The record left out the spare flops' clock pins, whose Liberty type is
  not a signal; the check then reported every flop as changed.
- The top's clock-tree stage stopped where placement had left
  ``core_rst_n`` without a buffer: the port-buffer step looked the new
  buffer up under the name it asked for, which the tool does not keep. It
  now takes the instance that the command returns.
- The top's first frozen check failed on the pins, as above.

What went unchecked
-------------------

- The top's reach is a miss at 255.1 um, after four recoveries; the
  release 1.3 run ends with an error on it alone.
- Whether the mix and density serve a fix of release 1.2's size is left to
  the next release's metal-only ECO (design review).
