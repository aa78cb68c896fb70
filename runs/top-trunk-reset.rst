Trunk repeaters and the slices' reset branch
============================================

Two project checks failed at the top of release 1.1's working build: the
clock-pin slew on the longest trunk wires (0.238 ns at slow against the
0.2 ns limit, run record "Clock slew limit and the kit's Liberty") and the
top's share of the slices' 6.0 ns input budget on the synchronized reset
(6.065 ns against 5.6 ns, run record "Area recovery after the kit update").
Both are mended in the top's clock-tree stage (``flow/top/cts.tcl``), so the
frozen top was built again, and the ECO top after it.

Trials were judged on sign-off's own extraction and timing
(``signoff run --only parasitics,slack`` with an ``--out`` of their own),
read by the project's ``scripts/clock_slew.tcl`` and ``scripts/top_share.tcl``
as ``make check-clock-slew`` and ``make check-top-share`` do.

The synchronized reset into the slices
--------------------------------------

Placement's repair buffers the synchronized ``core_rst_n`` as one tree for
the top's 4,022 reset pins, and the four slice pins hung at its leaves: the
path to ``u_slice0`` ran through twenty ``buf_1`` to ``buf_16`` stages from
the synchronizer at the middle of the north edge to the slice's pin 1.6 mm
west, 5.7 ns of wire and buffers.

=============================================== ======================= =========================
Version                                         Share on ``core_rst_n`` Why
=============================================== ======================= =========================
release 1.1 working build (before)              6.065 ns                leaf of the reset tree
branch from the root, left to repair            4.944 ns, then 5.978 ns repair rebuilt the tree
                                                                        and moved the branch's
                                                                        loads back to its leaves
branch kept as built, input left on the root    6.089 ns                repair moved the branch's
                                                                        input to a leaf
branch and root net kept as built               2.606 ns                (commit ``14cdacc``)
=============================================== ======================= =========================

The timing repair of this flow rebuilds a buffered net as a whole, so any
part of the branch that it may touch goes back into the tree wherever
slack allows, and the slice pins have over 1 ns of sign-off slack. The
branch is therefore built and kept as it is: ``reset_branch_root``
(``buf_4``) beside the synchronizer's bypass multiplexer, ``reset_branch``
(``buf_16``) in the middle of the strip above the slices, and
``reset_branch_0`` to ``_3`` (``buf_4``) straight above each slice pin, all
under don't-touch with their nets and the root net. Four stages of the old
tree that were left without a load were removed. The broadcast share moved
from 4.200 to 4.132 ns.

The top's trunk
---------------

The seven inputs over the limit were trunk buffers 1.0 to 1.35 mm from
their drivers, mostly on minimum-width Metal5, where the wire's resistance
sets the slew whatever the driver. Two fixes had been tried and taken back
(repair of every clock net, and a shorter buffer distance in the tree
build). Two more were tried here:

- A routing rule of 0.6 um on Metal3 and Metal4 and 0.8 um on Metal5, with
  double spacing, on the 16 clock nets that span more than 800 um (not
  committed). The nets were routed on it, but their extracted resistance
  rose (``clknet_3_0_0__00492_``: 1,881 to 2,440 ohm summed over its
  resistors, for 0.259 to 0.263 pF) and the worst slew with it, to
  0.258 ns at slow (typical 0.205 ns). Taken back.
- A repeater (``buf_16``) halfway between a trunk driver and every group of
  its buffer sinks that lies more than 700 um away on one side, inserted
  right after the tree build and before the timing repair behind it
  (commit ``14cdacc``). Thirteen repeaters went on 11 nets. Slice clock pins
  are left to the builder's balance. A first version left the bank pins'
  own buffers out as well, and one of them, 990 um from its driver, then
  read 0.200 ns at slow; they count as sinks since.

With the repeaters the register arrivals at slow spread by -0.106 to
+0.182 ns around the mean on the final layout (before -0.029 to
+0.057 ns), and on the first trial sign-off's worst hold fell to +0.006 ns, on the input ``seq_source[3]`` into its register.
The flow read that path 0.034 ns kinder than sign-off, so the routed-stage
hold margin went from 0.03 to 0.06 ns (sign-off hold +0.060 ns on the
trial; the final layout has 261 hold cells, 0.40% of the cell area).

Rebuilding the top also left one antenna violation on the port net
``seq_start``, which the routed stage could only mend with layer jumps,
since port nets are kept from repair. The detailed-route stage now opens a
port net with an antenna violation to the antenna repair alone (commit
``38b45af``).

The ECO top against the ECO slice's edge band
---------------------------------------------

The rebuilt frozen top reaches 15 slice pins with Metal2 vias inside the
slices' 3 um edge band, where the frozen slice's abstract had nothing. The
ECO slice has new Metal2 shapes there, and the first whole run of the ECO
top failed sign-off's ``routing`` (16 Metal2 spacing faults, for example
``inst:u_slice0 and net10233 at 523.200 1696.590 um``) and ``drc`` (one
M2.b at 3724.32, 1696.59), though the router's own check passed them. Every
slice signal pin is on Metal4, so the ECO now blocks Metal2 and Metal3 over
each slice for its route, and routes again every net with a wire inside a
slice below Metal4 or within 0.3 um of an ECO-slice shape that the frozen
abstract lacks (471 nets beyond the 13,617 that the ECO reroutes anyway;
commit ``9f53bcd``). On that layout sign-off's ``routing``, ``drc``,
``frozen``, ``parasitics`` and ``slack`` passed (setup +0.146 ns, hold
+0.084 ns). The frozen top's own comparison is unchanged: its except list
still equals the 554 traced points (``make check-eco-except``).

Whole runs and checks on the rebuilt layouts
--------------------------------------------

One at a time under the project's lock, with ``--record``:

=========== ============== ======= ================================================
Level       Run (UTC)      Verdict Figures
=========== ============== ======= ================================================
vbf_top     00:10 to 00:39 PASS    30 passed; setup +0.235 ns, hold +0.064 ns,
            (``14cdacc``)          cell area 493,662 um2, 235.0 mW
vbf_top_eco 01:44 to 02:23 PASS    31 passed; setup +0.146 ns, hold +0.084 ns,
            (``9f53bcd``)          cell area 505,630 um2, 237.1 mW
=========== ============== ======= ================================================

The frozen top's global route ended 5 tracks over the adjusted capacity on
5 gcell edges, all with free tracks ("5 adjusted" in the runs table), and
its detailed route with no marker. A first whole run of the ECO top
(00:39 to 01:14), on the layout before the
fix of the section above, failed ``routing`` and ``drc`` alone.

The slices were not rebuilt; their runs of the run record "Clock slew
limit and the kit's Liberty" stand.

The project's checks on the frozen layouts (``make check-routed-parasitics``
and ``make -k checks``, started at 00:40 and done by 01:14) all pass: scan through 8 and 42
chains, no unknown after reset, 23 cycles from issue to the adder,
utilization 55.33% and 55.4%, channels 40.32 um, hold cells 1.86% and
0.40%, idle power 11.9% (10.322 of 86.616 mW), the clock-pin slew 0.158 ns
worst (``u_link.u_registers.lat[6]`` at slow; every level, corner and
mode), the top's share 4.132 ns on the broadcast and 2.606 ns on the reset,
flat timing +0.368 ns of setup at slow with ``fe_`` hold +0.079 ns,
broadcast +0.358 ns and ``sum_`` +0.066 ns at fast, summed drop 0.499% and
0.502%, and no antenna fault on the strict deck.

The kit's extra DRC rules ran on the rebuilt frozen top's GDS
(``make drc-extra-top DRC_EXTRA_THREADS=1``, 00:15 to 01:17, one rule group
at a time beside the whole run, GDS sha256 ``80eb43c8...``)::

   PASS  drc          3 of 3 items passed, 3700 s
   pass gds/wires 0 shapes of the database are missing from the GDS
   pass gds/cells 0 cells differ between the GDS and the database
   pass deck ran 862 KLayout rules; markers in .../build/drc_extra/vbf_top/drc

and on the rebuilt ECO top's GDS (``make drc-extra-top-eco
DRC_EXTRA_THREADS=1``, 01:44 to 02:53, GDS sha256 ``7d1fa219...``)::

   PASS  drc          3 of 3 items passed, 4152 s
   pass gds/wires 0 shapes of the database are missing from the GDS
   pass gds/cells 0 cells differ between the GDS and the database
   pass deck ran 862 KLayout rules; markers in .../build/drc_extra/vbf_top_eco/drc

An earlier run on the ECO top of the recovery build (GDS sha256
``2e5cda28...``, 22:10 to 22:43 on the day before, four groups at a time)
had found no marker either, in 2,006 s. The GDS of the clean-checkout build
equals the working build's at both top levels (``strmcmp``, which fails on a
frozen against an ECO GDS), and the DEFs are the same byte for byte.

The ECO top's area recovery on the rebuilt frozen top accepted 892 of
3,790 candidates and freed 5,750 um2 (before 504,882 um2, after 499,132
um2, final 502,358 um2), with every guard kept: setup through the changed
nets 0.898 ns on the flow's extraction (0.558 ns as sign-off estimate), bank
hold 0.968 ns slow and 0.436 ns fast.

The project's checks on the ECO layouts (``make -k checks-eco``, started at 02:25 and
done by 02:34) all pass: scan through 8 and 42 chains, no unknown after reset,
23 cycles, utilization on the ECO measure 56.58% and 56.93% (routed 59.17%
and 63.0%, no limit), channels 40.32 um, idle power 11.8% (10.467 of
88.834 mW), no supply-feed difference, summed drop 0.503% and 0.506%, the
clock-pin slew 0.173 ns worst (the slice; the top 0.167 ns at slow and
0.123 ns at typical), no banned cell, the except lists equal to the 321 and
554 traced points, macros and supply shapes unchanged, hold cells 2.30% and
0.78%, flat timing +0.286 ns of setup at slow with ``fe_`` hold +0.074 ns,
broadcast +0.349 ns and ``sum_`` +0.225 ns at fast, and the top's share
4.334 ns on the broadcast, 2.700 ns on the reset and 2.897 ns on the
``sum_`` returns (``func`` and ``idle``).

The ``sum_`` returns are measured since commit ``3d21122``: the share of a
return path is its delay from the slice pin to the top register, plus the
register's setup time, less how much later than the mean the register's
clock arrives; clock uncertainty is charged to the slice, as on the inputs.
On the frozen top it is 2.838 ns (``u_slice0/sum_data[8]``), and ``make
check-top-share-bad`` now also judges the returns alone at a limit of 1 ns,
which fails as it must.

Release 1.1 run
---------------

``make signoff SIGNOFF_FLAGS=--release`` (with ``SIGNOFF_LOCK``) from a
clean checkout of ``4d8e67c`` with an empty build folder and an empty
``HOME``, 02:23:47 to 04:21:15 UTC. It built every layout, ran the four
whole sign-offs one at a time, the frozen checks beside the two ECO runs
and the ECO checks after them, and exited 0. The four final DEFs equal the
working build's byte for byte, and the two top GDS files equal them by
``strmcmp``.

::

   SIGNOFF PASS vbf_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS vbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS vbf_slice_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS vbf_top_eco: 31 passed; not applicable: lock, rebuilt, faults

Each report says ``release: true``, and ``record`` passed in all four.
Setup and hold slack: slice +1.371 / +0.085 ns, top +0.235 / +0.064 ns,
slice ECO +0.748 / +0.096 ns, top ECO +0.146 / +0.084 ns. Every project
check passed, frozen and after the ECO, with the figures of the sections
above, among them the clock-pin slew (158.2 and 172.9 ps worst), the top's
share (4.132, 2.606 and 2.838 ns frozen; 4.334, 2.700 and 2.897 ns after
the ECO) and the ECO utilization (56.58% and 56.93%).

``lock`` was not applicable in this run: the checkout lay in a folder of
its own, away from the one that holds the locked files, so sign-off had
nothing to compare (its note: there is no lock folder beside the project).
A clean checkout of the same commit placed beside it gave ``signoff run
--only lock`` PASS for each of the four configurations (3, 3, 2 and 2
items). A release run that compares the lock in the same run is still to
be made.

``make handoff`` then ran in the same checkout (04:21 to 04:30 UTC) and
wrote all 51 files of the hand-off, frozen and after the ECO, with
``build/handoff/MANIFEST`` naming commit ``4d8e67c``.
