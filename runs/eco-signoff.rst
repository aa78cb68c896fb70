ECO sign-off against the frozen start
=====================================

Both ECO configurations were OPEN on one item, ``frozen:logic``, held in
``signoff/pending`` as a tool limit (``slice-eco.rst``, ``eco-top.rst``).
This record is of the runs that closed it, of the utilization check of the
ECO design and of the release run.

Why ``frozen:logic`` failed
---------------------------

The frozen comparison reads its start, the frozen layout, with the
configuration's Liberty. That is the updated kit's, which has none of the
six removed cells, so every swap of ``inv_1``, ``buf_1`` or a delay cell for
an allowed cell read as a removed cell, and the logic of each register
behind it as changed: 6,810 changes in the slice, 12,359 at the top. A
diagnostic run with the installed kit's Liberty had passed every swap and
left only the points behind the ``a221oi_1`` splits (321 and 554), since a
cell split in two is no size, buffer or pin swap.

A run with ``--only frozen`` on the working build (signoff 1.6d, commit
``f717794``) gave the same 6,810 changes.

What changed (commit ``c97d880``)
---------------------------------

- ``make kit-eco`` also writes the six removed cells alone, a Liberty a
  corner (``build/kit_eco/lib/*_removed.lib``). Each ECO configuration's
  corners read it as ``extra_lib``. Nothing else reads it, and the platform
  LEF of the configurations is still the updated one, without those cells.
- ``scripts/split_registers.py`` follows each split pair's output forward
  through combinational cells to the registers, macro inputs and outputs it
  reaches (``build/vbf_*_eco/split_points.txt``): 321 points in the slice
  from 182 splits, 557 at the top from 123.
- ``make eco-except`` writes those points into the configurations'
  ``except`` lists (``scripts/eco_except.py``); ``make check-eco-except``
  fails when a list no longer equals the trace, and fails on a trace with
  one point fewer (``check-eco-except-bad``).

With ``--only frozen`` and the split instances still listed, the logic item
fell to the 321 points behind the splits, and the 182 instance names matched
no change. With the traced points listed instead the slice passed. At the
top, the ``listed`` item named three traced points that match no change,
``u_sequencer.wait_count[6]``, ``[8]`` and ``[11]``: the trace reaches them
from ``_32474_`` through an ``o21ai``, a ``mux2`` and three more gates, and
sign-off's comparison finds their logic unchanged. They are left out of the
list by name in ``flow/eco/eco.mk``, with this reason. Both configurations
then passed ``--only frozen`` (8 of 8 items; 321 and 554 changes allowed),
and the two 'tool:' rows were taken out of ``signoff/pending``, which is
now empty.

Whole runs on the working build
-------------------------------

Both were run on the ECO layouts built from commit ``1497c58``'s flow, which
a clean rebuild reproduces byte for byte, with the configurations of
``c97d880``, one at a time under the project's lock.

=============== ================ ======= ====================================================
Configuration   Run (UTC)        Verdict Figures
=============== ================ ======= ====================================================
vbf_slice_eco   07:49-08:09      PASS    31 passed; setup +0.667 ns, hold +0.070 ns; frozen:
                                         458 cells added, 182 removed, 3,331 resized, 1,434
                                         moved, 5,674 nets rerouted
vbf_top_eco     08:26-09:26      PASS    32 passed; setup +0.157 ns, hold +0.065 ns; levels:
                                         the slice ECO's report says PASS; frozen: 454 added,
                                         123 removed, 8,147 resized, 4,005 moved, 14,055
                                         nets rerouted
=============== ================ ======= ====================================================

::

   SIGNOFF PASS vbf_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS vbf_top_eco: 32 passed; not applicable: rebuilt, faults

Both runs' ``record`` items passed against ``runs/signoff.csv`` (18 of 18),
whose ECO rows came from the clean-checkout run of ``1497c58``.

While these ran, a ``make -n signoff`` issued to inspect the new rule
executed the rule's shell line, since it calls ``$(MAKE)``: it ran a whole
sign-off of the frozen slice beside the slice ECO run (PASS) and started
one of the frozen top, which was stopped. The working build's frozen top
report was then restored from the clean-checkout run of ``87512e9``. Neither
stands behind any figure here.

Utilization of the ECO design (commit ``9384ec9``)
--------------------------------------------------

The ECO check had measured the routed ECO layouts (58.95% and 63.4%)
against the 52% +- 5 window of the frozen check, which reads the placement;
the frozen routed layouts miss that window as well (57.64% and 61.3%). The
ECO does not place again, so the check now reads the frozen placement with
each banned cell counted as the cells that take its place (``inv_1`` and
``buf_1`` as their ``_2`` twins, the delay cells as ``buf_2``, ``a221oi_1``
as ``a22oi_1`` and ``nor2b_1``). The routed figures are still printed, as
figures without a limit.

=========== ========================= ============================ ===========
Level       Frozen placement          Placement, ECO cells          Routed ECO
=========== ========================= ============================ ===========
slice       55.34%                    56.37% (pass)                58.95%
top         55.7%                     57.4% (fail, 0.4 over)       63.4%
=========== ========================= ============================ ===========

The top's placement holds 3,451 ``buf_1`` and 3,608 ``inv_1``; each grows by
0.48 um of width, 13,600 um2 in all, 1.7 points of its 802,099 um2 of rows.
The figure depends only on the frozen placement and the kit: the outline is
fixed by the specification and the ECO moves no cell that it did not add or
resize, so no ECO step can change it. The top's ECO utilization stays a
listed miss. The same script given the updated kit's LEF without the swaps
fails on the first banned cell (``check-utilization-eco-bad``).

Release run
-----------

A first ``make signoff SIGNOFF_FLAGS='--release --record'`` from a clean
checkout of ``9384ec9`` (08:27 UTC) built every layout, the ECO's included,
in three minutes, and then every sign-off run stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``: a release run cannot record. The checks that read
the sign-off folders failed behind it. Nothing from that attempt is used.

The release run is ``make signoff SIGNOFF_FLAGS=--release`` (with
``SIGNOFF_LOCK``) from a clean checkout of ``a401ef8`` with an empty build
folder, 09:35 to 12:39 UTC. It built every layout in about three minutes,
ran the four whole sign-offs one at a time, the frozen checks beside the two
ECO runs, and the ECO checks after them. The four final DEFs equal those of
the working build byte for byte.

::

   SIGNOFF PASS vbf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vbf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS vbf_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS vbf_top_eco: 32 passed; not applicable: rebuilt, faults

Each report says ``release: true``; ``lock`` and ``record`` passed in all
four. Setup and hold slack: slice +1.532 / +0.095 ns, top +0.070 / +0.098
ns, slice ECO +0.667 / +0.070 ns, top ECO +0.157 / +0.065 ns.

The frozen checks all passed with the figures of ``closure.rst`` (scan 8
and 42 chains, 0 unknown reset samples, 23 cycles, utilization 55.34% and
55.7%, channels 40.32 um, hold cells 1.48% and 0.37%, idle power 12.2%,
flat ``fe_`` hold +0.126 ns fast, IR sum 0.5001% and 0.5018%, no antenna
gate flagged). The ECO checks all passed but one:

::

   FIGURE vbf_slice_routed_utilization_pct 58.95 (no limit)
   FIGURE vbf_top_routed_utilization_pct 63.4 (no limit)
   FIGURE vbf_slice_utilization_pct 56.37
   FIGURE vbf_top_utilization_pct 57.4
   FAIL top utilization 57.4 %

and otherwise scan 8 and 42 chains, 0 unknown reset samples, 23 cycles,
channels 40.32 um, idle power 12.0%, supply feeds 0 differences, IR sum
0.5071% and 0.5104%, no banned instance, the except lists equal to the 321
and 554 traced points, macros and supply shapes unchanged, hold cells 1.93%
and 0.65%, flat ``fe_`` hold +0.066 ns fast and setup +0.355 ns slow. So
``make signoff`` ended with an error, on the ECO top's utilization alone.
Release 1.0 is this commit; the utilization miss is listed in the README.

``make handoff`` then ran in the same checkout (12:40 to 12:50 UTC) and
wrote all 51 files of the hand-off, frozen and after the ECO, with
``build/handoff/MANIFEST`` naming commit ``a401ef8``.
