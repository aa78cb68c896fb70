Static IR drop across the two levels
====================================

The chip grid feeds the top at both ends of each TopMetal2 strap (4.0 um wide,
52.92 um pitch). These straps run across the four slices and join the slices'
TopMetal1 supply straps through TopVia2 vias where they cross. The static
IR-drop limit is 3% of the supply on each rail, and since the drops of the two
levels add, each level's sign-off holds its own drop to 1.5%.

Until now the slice's sign-off fed each rail over all 90 of its TopMetal1 pin
shapes, that is, along the whole length of every strap. That is a better
supply than the top gives it. The slice is now fed only at the points where
the top's vias land, and the two levels' worst drops are added up by a
project check.

Feed points
-----------

``make ir-sources`` runs ``scripts/slice_supply_feeds.py`` on the top's routed
DEF and the slice's final DEF. It takes every TopVia2 via of the top's VDD and
VSS wiring that lies over a ``vbf_slice`` instance and moves it into the
slice's own coordinates. Each via must land on a TopMetal1 pin of its own
net. The script then writes the points into ``signoff/vbf_slice.toml`` as
``[power]`` sources, between two comment lines that mark the list as
generated. All four instances gave the same points, 30 straps by 32 crossings
on each rail, and every crossing inside the slice's outline has its via::

   u_slice0 VDD: 960 vias, 960 crossings of TopMetal2 over its TopMetal1 pins inside its outline, 0 of them without a via
   u_slice0 VSS: 960 vias, 960 crossings of TopMetal2 over its TopMetal1 pins inside its outline, 0 of them without a via
   ...
   FIGURE slice_feeds_VDD 960
   FIGURE slice_feeds_VSS 960

If the instances ever differ, only the points that every instance has are
kept, which gives the worst slice. ``make check-ir-sources`` repeats the query
and fails when the list in the configuration differs from the grid.
``check-ir-sources-bad`` moves every slice 10.58 um north under the same grid,
and the check fails on it with
``FAIL VDD missing from the configuration: TopMetal1 (28.5, 29.11)``.

Drop of each level and the sum
------------------------------

``make ir-slice`` runs only the slice's ``power`` and ``ir`` checks, with 2
threads, into ``build/ir/slice``. It ran on the configuration of commit
``d3f9801`` and the slice layout of commit ``c012629`` (SIGNOFF PARTIAL, power
51.238 mW at the typical corner)::

   PASS  ir           2 of 2 items passed, 204 s
           note: static, with ideal supplies: VDD at the 960 points of power.sources; VSS at the 960 points of power.sources

``make check-ir-sum`` reads the ``ir`` items of both levels' ``report.json``
and adds each rail's worst drop. Its figures below take the slice from this
partial run (``IR_SLICE_REPORT=build/ir/slice/report.json``) and the top from
its last whole run.

=============================== ======================= =======================
Figure                          VDD                     VSS
=============================== ======================= =======================
slice, fed over whole pins      0.0293 % (0.351 mV)     0.0276 % (0.331 mV)
slice, fed at the top's vias    0.0297 % (0.356 mV)     0.0276 % (0.331 mV)
top                             0.4714 % (5.66 mV)      0.4759 % (5.71 mV)
sum of the two levels           0.5011 % (6.01 mV)      0.5035 % (6.04 mV)
limit                           3 % (36 mV)             3 % (36 mV)
=============================== ======================= =======================

The first row is the last whole run of the slice (report of 01:54 UTC, at
commit ``ff68292``, SIGNOFF PASS). The top's row is its second whole run at
the same commit (02:06 UTC, SIGNOFF OPEN), whose record is
``top-first-pass.rst`` in commit ``7e4d682``. The check's own lines::

   VDD: vbf_slice 0.0297 % (0.356 mV, 960 feeds), vbf_top 0.4714 % (5.66 mV, 80 feeds); sum 0.5011 % = 6.01 mV (limit 3 % = 36.0 mV)
   VSS: vbf_slice 0.0276 % (0.331 mV, 960 feeds), vbf_top 0.4759 % (5.71 mV, 82 feeds); sum 0.5035 % = 6.04 mV (limit 3 % = 36.0 mV)

The slice's figure hardly moves with the new feeds. Its worst drop lies in the
Metal1 rails and the vias down from TopMetal1. A TopMetal1 strap carries
about 1.4 mA (42.7 mA over 30 straps per rail), and 52.92 um of strap between
two feeds is about 0.5 ohm, so the drop along a strap stays in the microvolts.
The top's drop carries the resistance of the TopMetal2 straps and of the
TopVia2 vias down to the slices' pins, so the two levels meet at the via
points without a gap.

The sum adds the worst point of each level. The top's worst points lie over
``u_slice1`` (VDD) and ``u_slice2`` (VSS), but the slice's worst point need not
sit under them, and on another layout the top's worst could lie far from any
slice. The sum is therefore an upper bound. The top's drop counts each slice
by its abstract view and the 51.24 mW of the slice's own run, so the top's
figure and the sum are estimates in that respect.

``check-ir-sum`` fails on a missing report, a missing rail or an unread figure,
and on a level that was not fed at its ``power.sources``.
``check-ir-sum-bad`` raises the top's drop on both rails to 3.2% and fails
with ``FAIL VDD: the levels drop 3.2297 % together, over 3 %``.

Open items
----------

- The last whole slice run was fed over whole pins, so ``make check-ir-sum``
  on the default reports fails until the slice runs whole again with the new
  feeds. ``make signoff`` does that before the check. No whole slice run has
  been made with the new feeds, only the partial run above.
- The top was rebuilt at 03:06 UTC with the ``fe_`` port band on its south
  edge. Its grid over the slices is unchanged (``check-ir-sources`` passes on
  the rebuilt DEF), but its own sign-off has not been run on it, so the top's
  row is from the earlier layout. The rebuilt grid adds TopMetal2 straps 2 um
  wide at y = 6 um (VDD) and 10 um (VSS), which end at x = 10.08 and
  4312.4 um and so are not reached by the top's ``[power]`` sources at the
  die edges.
- Half of the slice's VSS TopMetal1 pin shapes reach 0.63 um below its south
  edge, in its DEF and in its abstract. On the rebuilt top the new VSS strap at
  y = 10 um overlaps them by 0.29 um. It is the same net, and no via is placed
  there.
- Only static drop is judged. Dynamic drop and current density were not
  checked.

Reproduce
---------

================================================================= =============================
Target                                                            Result
================================================================= =============================
``make ir-sources``                                               the slice's feed list
``make check-ir-sources check-ir-sources-bad``                    list against the top's grid
``make ir-slice``                                                 slice power and ir, 6 min
``make check-ir-sum IR_SLICE_REPORT=build/ir/slice/report.json``  the sum above
``make check-ir-sum check-ir-sum-bad``                            on the whole runs' reports
================================================================= =============================
