Top level, kit-update ECO
=========================

The top takes the kit update after the slice (``slice-eco.rst``). We applied
it to the frozen routed top of commit ``2318f92`` (the ``fe_`` port-buffer
band, ``build/vbf_top/final.odb``) with ``flow/eco/top_eco.tcl`` of commit
``bbcbcb2`` (``17ff118`` gave the same bytes), and signed the result off with ``signoff/vbf_top_eco.toml``
(commit ``1fb1186``). The slices are the ECO slice of ``ce16a3b``: its
abstract, its Liberty of each corner and its GDS.

Cause
-----

The frozen top holds 8,236 banned instances, more than twice the slice's
count. Most are the ``inv_1`` and ``buf_1`` cells that synthesis and timing
repair chose (2,721 ``buf_1`` are ``rebuffer`` cells), and 51 are delay cells
that the routed hold repair put in, since that stage sets no don't-use list.
The clock trees hold none: tracing them from ``core_clk`` and ``host_clk``
finds 691 cells, all ``buf_2`` to ``buf_16`` and the six root gates.

The new wire capacitance costs the top's worst path most. That path is
``scan_en`` into ``u_slice0/scan_en`` on its 6.0 ns budget, a 1.8 mm run of
ten inverter and buffer stages from the port at the north edge, with
+0.070 ns at the frozen sign-off. The first ECO pass repaired it to
+0.206 ns on the flow's own extraction, but sign-off read it at -0.020 ns:
its max RC and its mean clock arrival (3.350 against the flow's 3.235 ns)
put the path 0.23 ns later than the flow does. The repair found no further
step that paid for itself.

Fix
---

``make eco-top`` runs the ECO on the frozen database with the updated
Liberty at the slow and fast corners and the updated RC:

- The four slices take the ECO slice's LEF. The database already holds the
  frozen abstract under the same library name, so the LEF is read from a
  copy with a name of its own and each slice instance is switched to it.
- The clock-tree cells and nets are marked don't-touch for the repairs and
  compared with the frozen ones at the end.
- Each ``inv_1``, ``buf_1`` and delay cell takes ``inv_2`` or ``buf_2`` in
  place (kept port buffers included), and each ``a221oi_1`` is split as in
  the slice. The 123 split names go to ``split_instances.txt``.
- Each slice's ``scan_en`` pin is taken to the earliest net of its chain
  that has the pin's polarity and whose driver lies within 300 um. For
  ``u_slice0`` that skips the last two ``buf_16`` stages, which drove
  little more than the pin. ``u_slice2`` kept its driver.
- Slew, capacitance and setup are repaired on global routes with a setup
  margin of 0.3 ns. Hold waits for extracted wires, because global routes
  make the accumulator's branch of the tree look 0.3 ns late. After a first
  route the design is extracted, hold is repaired with a 0.05 ns margin,
  and only the nets that changed are routed again.
- Every cell whose master is as frozen keeps its frozen place. The new and
  resized cells are legalized around them.

Both routes came out with no marker, antenna or wiring fault. A comparison
of the two DEFs finds 0 cells with an unchanged master moved, 8,147 resized
(4,005 of them moved), 123 removed and 454 added (203 ``buf_2``, 246 split
cells, 5 ``buf_4``). Every ``fe_`` slice pin is still driven straight by
its port buffer. Flat ``fe_`` hold came out at +0.066 ns against the
0.05 ns margin, so no pad was needed there.

The slice's ECO script now sources the procedures that both levels share
(``flow/eco/common.tcl``). Run again, it gave a byte-identical database,
DEF, netlist, split file and reports, and its GDS is now rewritten only
when its inputs change, so the hash that the top's ``levels`` check pairs
with the slice's run stays the same.

Results
-------

======================================= ================ ================
Figure                                  Frozen           After ECO
======================================= ================ ================
``sg13g2_inv_1``                        4,575            0
``sg13g2_buf_1``                        3,487            0
``sg13g2_a221oi_1``                     123              0
delay cells (``sd1``, ``sd2``, ``sd3``) 36, 6, 9         0
standard cells, fill aside (flow)       28,745           29,076
standard-cell area (flow)               488,081 um2      505,100 um2
standard-cell area (sign-off)           491,358 um2      508,377 um2
hold cells (``hold*``, hold-area check) 192, 0.37%       363, 0.65%
cells swapped in place                                   8,113
a221oi split                                             123
nets routed again                                        13,877 and 251
======================================= ================ ================

Repair of slew and capacitance resized 39 cells and added 37 buffers, and
hold repair on the extracted wires added 171 buffers. The hold cells stay
far under the 10% budget (``make check-hold-eco``: slice 1.93%, top 0.65%).

=============== ====================== ====================== ====================
Corner          Setup slack            Hold slack             Flow, extracted
=============== ====================== ====================== ====================
slow            +0.157 ns (+0.070)     +0.351 ns (+0.355)     +0.322 / +0.293 ns
typical         +1.421 ns (+1.376)     +0.180 ns (+0.202)     not timed
fast            +2.110 ns (+2.100)     +0.065 ns (+0.098)     +2.187 / +0.096 ns
=============== ====================== ====================== ====================

The first two columns are sign-off's, worst of the three modes, with the
frozen top's last whole run (``2318f92``) in parentheses. The last column
is the ECO script's own report on its extraction with the updated nominal
rules.

The worst setup path is still ``scan_en`` into ``u_slice0/scan_en``, now
+0.157 ns at sign-off. Of the 0.23 ns between the flow's figure and
sign-off's, 0.114 ns is the later mean arrival that the input budget counts
from (3.349 ns at sign-off, 3.235 ns in the flow)::

    9.3488 ^ input external delay
   10.2403 v rebuffer12279/Y (sg13g2_inv_16)
   10.3028 ^ rebuffer12286/Y (sg13g2_inv_8)
   10.3110 ^ u_slice0/scan_en (vbf_slice)
   10.4678   data required time                  slack 0.1569

The worst hold path is a register path inside the top at the fast corner
(``u_link.u_registers.sh_mask[54]`` to ``u_tx_delay.vox_delay[15]``,
+0.065 ns), 33 ps less than frozen.

Equivalence
-----------

``make equiv-top-eco`` proves the ECO netlist equal to the frozen
``final.v`` in strict mode: 4,219 stores on each side paired by name, the
slices and banks compared at their 3,010 input pins, in under a second.
``make equiv-top-eco-bad`` exchanges the inputs of the first split nor2b
and fails. Sign-off's ``equiv`` compares the netlist with the top RTL
synthesized again on the updated kit (``build/vbf_top_eco/1_synth.v``).

Sign-off
--------

The whole run of ``signoff/vbf_top_eco.toml`` (``make signoff-top-eco
SIGNOFF_FLAGS=--record``, under the machine's sign-off lock, 30 minutes at
four threads) gave::

   OPEN  frozen       7 of 8 items passed, 350 s
   PASS  slack        69 of 69 items passed, 434 s
   PASS  drc          3 of 3 items passed, 1254 s
   PASS  lvs          11 of 11 items passed, 1317 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail vbf_slice: build/signoff/vbf_slice_eco/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN vbf_top_eco (not signed off): 29 passed; open: frozen, levels; not applicable: rebuilt, faults, record

Every other check passed, ``equiv`` against the resynthesized top and the
frozen comparison's ``clock_tree``, ``pins``, ``pin_order``, ``outline``,
``ports`` and ``layer/TopMetal2`` among them. Sign-off counts 454 cells
added, 123 removed, 8,147 resized, 4,005 moved and 14,055 nets rerouted,
the same cells as our comparison of the DEFs. IR drop is 0.480% (1.5%
allowed at this level) and power 236.2 mW at the workload (232.9 mW
frozen). The figures are in ``runs/signoff.csv``.

Two items stay open, so the top after the ECO is not signed off:

- ``frozen:logic`` fails for the same reason as at the slice. The check
  reads the start with the updated Liberty, which lacks the removed cells,
  so all 8,113 swaps count as removed (12,359 changes). A diagnostic run
  with the installed kit's Liberty (not committed) passed every swap and
  found the 123 splits changing the logic of 554 registers. The row in
  ``signoff/pending`` starts with 'tool:', and ``make equiv-top-eco``
  stands in.
- ``levels`` is open because the ECO slice's own run is OPEN, on its
  frozen logic item. The top's configuration names that run's report, its
  views and its GDS, so it cannot pass on the frozen slice.

Project checks
--------------

================================ =============================================
Check                            Result on the ECO top
================================ =============================================
``make check-banned-cells``      0 of 65,817 instances (slice 0 of 45,963)
``make check-eco-layout``        8 macros, 4,457 Metal1, 24,182 Metal5 and
                                 16,121 TopMetal1 supply shapes unchanged
``make equiv-top-eco``           proved
``make check-hold-eco``          0.65% (slice 1.93%)
``make check-flat-timing-eco``   pass
================================ =============================================

Flat timing reads sign-off's netlists and parasitics of both ECO runs
(max RC slow, min RC fast) with the updated Liberty, in the modes func, idle
and shift. Against the frozen layouts (``make check-flat-timing`` on the
sign-off runs of the ``2318f92`` top and the ``c012629`` slice):

=============================== =============== ===============
Flat slack                      Frozen          After ECO
=============================== =============== ===============
``fe_`` hold, fast              +0.126 ns       +0.066 ns
broadcast hold, fast            +0.353 ns       +0.310 ns
``sum_`` hold, fast             +0.241 ns       +0.304 ns
worst setup, slow               +0.395 ns       +0.355 ns
worst hold, fast                +0.060 ns       +0.038 ns
=============================== =============== ===============

The ``fe_`` hold loses 60 ps to the slice's later clock and the new
capacitance but keeps the 0.05 ns margin, so no pad went on the ``fe_``
nets. The worst flat hold is the ``seq_source[3]`` input into the
sequencer at the top (+0.038 ns), which the boundary margins do not
cover. ``make check-flat-timing-eco-bad`` fails on ``fe_`` inputs 3 ns
early (-2.934 ns) and on an ``fe_`` margin of 1 ns.

Not checked
-----------

- Sign-off's ``frozen:logic`` and ``levels`` items, as above.
- The project's other checks on the ECO layouts (scan, reset, latency,
  idle power and the summed IR drop) are in ``eco-checks.rst`` and were not
  repeated for this record.
- The strict antenna deck was not run on the ECO GDS. Sign-off's
  ``antenna`` and ``drc`` checks passed.
- The top's ECO repairs read the slices through their views only, and the
  flat timing above is the only check across the boundary.
