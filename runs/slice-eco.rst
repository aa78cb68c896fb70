Receive slice, kit-update ECO
=============================

The kit update bans six cells (the three delay cells, ``sg13g2_inv_1``,
``sg13g2_buf_1`` and ``sg13g2_a221oi_1``) and raises wire capacitance by 12%
on Metal2 to Metal5 and by 8% on TopMetal1 and TopMetal2. We applied it to
the frozen routed slice (``build/vbf_slice/final.odb``, flow of ``c012629``,
RTL of ``6221480``) with the ECO script of commit ``ce16a3b``. The figures
below come from that run and from the whole sign-off of
``signoff/vbf_slice_eco.toml`` (commit ``40cb090``).

Updated kit
-----------

``make kit-eco`` writes the updated kit under ``build/kit_eco`` from the
installed one: the Liberty of the three corners and the cell LEF without the
banned cells, the technology LEF with ``CPERSQDIST`` and ``EDGECAPACITANCE``
scaled, both copies of the OpenRCX rules (the kit's, which sign-off reads,
and the platform's, which the flow reads, with the same tables) and the
platform's ``setRC.tcl``. In the rules every coupling and fringe value of a
scaled layer's ``OVER``, ``UNDER``, ``DIAGUNDER`` and ``OVER``/``UNDER``
tables is multiplied, and nothing else: distances, resistances and the
``RESOVER`` tables stay as they were. ``setRC.tcl`` has no line for the two
top metals, so the script adds one from the technology LEF's values with the
8% included, and the layerless ``set_wire_rc`` estimate takes the 12% of the
layers it stands for. The script stops when a cell to remove or a layer to
scale is missing; ``make kit-eco-bad`` feeds it its own output and it fails
on the first delay cell.

ECO
---

``make eco-slice`` runs ``flow/eco/slice_eco.tcl`` on the frozen database
with the updated Liberty at the slow and fast corners and the updated RC.
The fillers are taken out and every banned instance is replaced: each
``inv_1`` and ``buf_1`` takes its ``_2`` twin in place, and each
``a221oi_1`` is split into an ``a22oi_1`` on A1, A2, B1 and B2 whose output
drives ``B_N`` of a ``nor2b_1`` with C1 on A. The nor2b gives
``!C1 & !(A1 A2 + B1 B2)``, which is the a221oi's function. The split names
go to ``build/vbf_slice_eco/split_instances.txt``.

Slew, capacitance, setup and hold are then repaired on global-route
estimates with the new RC. Every cell whose master is unchanged is locked
while the new and resized cells are legalized, so no other cell moves (we
compared both DEFs: 0 unchanged cells moved, 1,434 resized cells moved).
Every net on a changed cell and every net whose pins changed loses its
wires, and only those are routed again. The route came out with no marker
and no antenna violation, and filler, DEF, netlist and GDS follow.

======================================= ================ ================
Figure                                  Frozen           After ECO
======================================= ================ ================
``sg13g2_inv_1``                        1,784            0
``sg13g2_buf_1``                        1,514            0
``sg13g2_a221oi_1``                     182              0
delay cells                             0                0
standard cells, fill aside              18,096           18,372
standard-cell area (sign-off)           353,383 um2      361,396 um2
hold cells (``hold*``)                  688, 1.48%       760, 1.93%
cells swapped in place                                   3,298
a221oi split                                             182
nets routed again                                        5,558
======================================= ================ ================

Repair of slew and capacitance resized 33 cells and added 22 buffers, and
hold repair added 72 ``buf_2`` cells. The hold cells stay far under the 10%
that the update allows (``make check-hold-eco`` counts them once the top ECO
exists).

Timing
------

=============== ====================== ====================== ====================
Corner          Setup slack            Hold slack             Flow, extracted
=============== ====================== ====================== ====================
slow            +0.667 ns (+1.532)     +0.254 ns              +0.682 / +0.252 ns
typical         +2.279 ns              +0.143 ns              not timed
fast            +2.746 ns              +0.070 ns (+0.095)     +2.766 / +0.069 ns
=============== ====================== ====================== ====================

The first two columns are sign-off's, worst of the three modes, with the
frozen sign-off's figures in parentheses. The last column is the ECO
script's own report on its extraction with the updated nominal rules.

The setup loss is on the square-root carry chain in the lane roots, the
slice's critical path since synthesis. Five split a221oi cells sit on it,
each a two-stage pair slower than the cell it replaces, and the first nor2b
drives six loads at 0.44 ns of slew. Repair had no setup violation to work
on at its 0.1 ns margin, so it left the chain as it was::

   _14558__aoi/Y (sg13g2_a22oi_1)   0.187   7.156 ^
   _14558__nor/Y (sg13g2_nor2b_1)   0.478   7.634 ^
   ...
   g_stage[8].root_q[0]$_DFF_P_/D          10.697 v    slack 0.667

Equivalence
-----------

``make equiv-slice-eco`` proves the ECO netlist equal to the frozen
``final.v`` register by register (strict mode, the 3,495 stores of each
netlist paired by name, in under a second). ``make equiv-slice-eco-bad`` exchanges the inputs of the
first split nor2b and must fail, and does. Sign-off's own ``equiv`` compares
the ECO netlist with the RTL synthesized again on the updated kit
(``build/vbf_slice_eco/1_synth.v``), since the frozen synthesis netlist holds
banned cells that the updated Liberty cannot read, and ``rtl`` compares it
with the RTL. Both pass.

Sign-off
--------

The configuration names the updated kit as its platform LEF and as the
Liberty and extraction rules of each corner, so a banned cell cannot pass
it. Its ``[frozen]`` start is the frozen DEF read by OpenROAD with the LEFs
it was built on (``build/vbf_slice_eco/start.odb``), because sign-off cannot
read the router's own database. It keeps ports, pins, pin order, outline,
clock tree and logic, with the 182 split a221oi names under ``except``, and
compares every shape on TopMetal1, the slice's layer without signals.

The first whole run failed on two checks::

   FAIL  frozen       7 of 8 items passed, 122 s
           fail logic: 6810 changes: u_acquisition.collecting (removed), ...
   ERROR record       0 of 1 items passed, 0 s

The ``record`` error asks for a run with ``--record``. The ``logic`` item is
a limit of sign-off: it reads the frozen start with the configuration's
Liberty, which is the updated kit's and no longer describes the removed
cells, so every swap counts as a removed cell. A diagnostic run with the
installed kit's Liberty (not committed) passed every swap; the splits then
changed the logic of 321 registers, which the instance names under
``except`` do not cover. The item is listed in ``signoff/pending`` with a
'tool:' reason, and ``make equiv-slice-eco`` stands in for it.

The second whole run, with ``--record`` on the same layout (``make
signoff-slice-eco`` runs it under the machine's sign-off lock), wrote its
figures to ``runs/signoff.csv``. Every other check passed, ``clock_tree``,
``pins`` and ``layer/TopMetal1`` of the frozen comparison among them::

   OPEN  frozen       7 of 8 items passed, 147 s
   PASS  slack        60 of 60 items passed, 503 s
   PASS  lvs          10 of 10 items passed, 592 s
   PASS  drc          3 of 3 items passed, 1024 s
   PASS  gatesim      18 of 18 items passed, 1368 s
   SIGNOFF OPEN vbf_slice_eco (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

The slice after the ECO is therefore not signed off. Its ``ir`` check drew
from the whole TopMetal1 pins (0.03% either way on the frozen slice), since
this configuration was written before the frozen slice's took its supply
feeds from the top's vias.

Project checks
--------------

``make check-banned-cells`` reads each ECO level's final netlist: the slice
has none of the six cells among its 46,365 instances, clock tree and scan
flops included. ``make check-eco-layout`` compares each ECO level's banks
(and at the top the slices) and its supply shapes on Metal1, Metal5 and
TopMetal1 with the frozen layout: 4 banks, 5,300, 26,504 and 11,325 shapes,
all unchanged. Both fail while the top ECO is missing, as a check that
cannot run must. Their bad inputs are the frozen slice netlist (3,480 banned
instances) and a copy of the ECO DEF with a bank moved 10 um east and one
Metal5 grid via taken out.

Views for the top
-----------------

``make views-slice-eco`` writes the slice's LEF and its three Liberty views
from the ECO database, extracted with the updated nominal rules, one corner
a session and from the SDC without ``set_driving_cell``. The clock latency
that the views give the top grows with the new capacitance:

=============== ============ ============
Corner          Frozen view  ECO view
=============== ============ ============
slow            1.659 ns     1.720 ns
fast            0.723 ns     0.749 ns
=============== ============ ============

(``max_clock_tree_path`` at the smallest input slew.) The top ECO must
balance its tree to these.

Not run
-------

The top ECO, flat timing on the ECO layouts and the hold-cell check of both
ECO levels are not run yet, and the slice's sign-off on the top's supply
feeds is not repeated for the ECO.
