Top level, first pass to GDS and sign-off
=========================================

``vbf_top`` was taken from its placed database through the clock trees,
global and detailed routing, fill and GDS, with the routed slice
(``build/vbf_slice/final.odb``) as its partition, and then signed off whole
once. Every stage ran with 4 threads. The figures below are from the last
run of the flow (``make route-top gds-top``), whose database is the one that
sign-off read.

Outline
-------

The floorplan now takes the die and the slice outline from the joint outline
report, the same report that sizes the slice, and stops if the slice
abstract differs from it. The report solved exactly:

=============================== ==================================
Figure                          Value
=============================== ==================================
die                             4,324.32 x 2,162.16 um (143 x 4 rows)
slice                           1,027.20 x 1,685.88 um
channels between slices         40.32, 39.84 and 40.32 um
band above the slices           443.6 um
planned top utilization         52.0 %
=============================== ==================================

The placed top fills 56.7 % of its rows, inside the floorplan check's
window of 46 to 58 %.

Clock trees
-----------

The six root gates are moved into the rows under the ``core_clk`` pin before
the tree is built. The tree builder reads the slice's internal clock latency
from its timing view and delivers each slice's clock pin early by that much.
The bank clock pins are given a latency of -1.4 ns and a buffer of their own
under each bank, and the builder turns the latency into an early branch off
the accumulator gate. Leaves are clustered by 8, the fanout limit of the kit.

Figures from the final database, with extracted wires, against the mean
arrival at the top's own registers:

=============================================== =============== ===============
Figure                                          Slow            Fast
=============================================== =============== ===============
mean register arrival, ``core_clk``             2.863 ns        1.205 ns
slice internal latency (mean, slice's report)   1.729 ns        0.746 ns
slice clock pin lead                            1.84 to 1.92 ns 0.75 to 0.79 ns
bank clock lead                                 1.46 to 1.49 ns 0.58 to 0.61 ns
bank clock slew                                 0.041 ns        0.019 ns
registers around the mean                       -0.043 / +0.082 -0.029 / +0.054
worst register clock slew                       0.162 ns        0.073 ns
largest fanout on a clock net                   8               8
=============================================== =============== ===============

The bank lead moves by about 0.1 ns between the tree build and the final
extraction, and not always the same way: aims of 1.3, 1.35 and 1.4 ns gave
1.21, 1.50 and 1.46 ns after routing. We keep 1.4 ns, whose result is inside
the window with the most hold margin into the banks at the fast corner.

Bank paths, from the flow's final timing:

=============================== ========== ==========
Path                            Slow       Fast
=============================== ========== ==========
bank read path                  2.540 ns   7.104 ns
hold into the bank              0.813 ns   0.355 ns
setup into the bank             2.799 ns   6.730 ns
=============================== ========== ==========

Hold cells are 114 buffers of 1,016 um2, 0.21 % of the cell area (the
budget is 4 %). The flow's final timing:

=============================== ========== ==========
Worst slack                     Slow       Fast
=============================== ========== ==========
setup                           0.312 ns   2.271 ns
hold                            0.284 ns   0.071 ns
=============================== ========== ==========

Cause and fix
-------------

Five problems were found on the way and fixed in the flow.

- The hold repair after the tree put a buffer on 768 of the 772 ``fe_`` nets,
  in the band 1.6 mm above their pins. The ``fe_`` nets are now left alone by
  every repair, because hold at the slice's ``fe_`` registers is the slice's
  to pad.
- The scan chains were stitched by location alone, so they hopped between
  the gated branches of the tree, which end a few hundred ps apart at the
  fast corner. Hold repair then needed 2,246 buffers (3.54 %). The chains
  now take the flops of one root gate after another within each strip.
- Hold repair on the global routes still added about 1,100 buffers, mostly
  into the accumulator, because the global routes made the accumulator's
  branch read 0.3 to 0.4 ns late. After extraction that branch lands within
  0.1 ns of the mean, so hold is now repaired only on extracted wires.
- The slice abstract closed the slice 0.63 um past its south edge. Every wire
  into an ``fe_`` pin shorted to it, and detailed routing stopped at 2,331
  markers. The abstract now keeps the real shapes along the slice's edges.
- The slice's timing views had been written from a session that had not
  taken the extracted wires in, so they gave a clock latency 0.5 ns short.
  They are now written from the extracted slice.

Sign-off's first timing read the slow corner with 12 % more wire capacitance
and found 7 endpoints at up to -0.342 ns (``u_sequencer.transmit`` to
``u_accumulator.old_value``), through ``sg13g2_buf_1`` cells driving up to
0.28 pF. The repairs now have a slew limit of 0.6 ns and a setup margin of
0.3 ns on the routed design. ``scan_en`` into the two ``host_clk`` chains had
been timed as a path of ``core_clk`` and is now bounded by one ``host_clk``
period, like the other crossings. All ports but the ``fe_`` ports now have a
buffer beside their pin.

=============================== ============ ============
Figure                          Before       After
=============================== ============ ============
setup slack, slow, flow         0.096 ns     0.312 ns
setup slack, slow, sign-off     -0.342 ns    0.253 ns
hold cells                      2,246        114
hold cell area                  3.54 %       0.21 %
=============================== ============ ============

Routing
-------

Global routing uses Metal2 to TopMetal1 for signals (clocks from Metal3),
with the capacity of Metal2 lowered by 25 % and of Metal3 and Metal4 by 10
and 5 %. The global route had no overflow, before and after the repairs.
Earlier settings (Metal2 at 0.45 to 0.65) left 2 to 700 gcell edges over
their lowered capacity, all in the band under bank 1 and beside its pins,
where the broadcast and configuration nets to the two west slices pass.
Detailed routing ended with 0 markers, 0 antenna violations and no wiring
faults. 600 antenna diodes were placed beside the slice inputs on their
north edge and beside the cells that slice outputs drive, and the antenna
repair after routing added one more. The ``fe_`` inputs get none, because
no rows lie next to the slices and their net at the top is only the drop
from the port straight below the pin.

=============================== ==================
Figure                          Value
=============================== ==================
cells (without fill)            27,948
fill cells                      34,381
global route wire length        3.25 m
global route vias               203,513
detailed route markers          0
=============================== ==================

Run times
---------

=============================== ==========
Target                          Wall time
=============================== ==========
``top-abstract`` (three views)  5 s
``place-top``                   8 s
``route-top`` (tree to final)   40 s
``gds-top``                     12 s
=============================== ==========

The top's views of the slice and its GDS come from the routed slice as it
stood at this run. While the slice is still being worked on, a make run for
the top is given ``-o build/vbf_slice/final.odb -o build/vbf_slice/final.gds``
so that it does not rebuild the slice. The stage runs are deterministic: the
same inputs gave the same layout twice.

Sign-off
--------

The whole run (``signoff run signoff/vbf_top.toml``, patience 8, the kit's
extra rules left out at this size) read the final DEF and GDS above. Every
check up to LVS reported:

::

   FAIL  electrical   27 of 28 items passed, 134 s
           fail port_buffers: 772 ports meet logic with no buffer or pad between: fe_data[0], ...
   PASS  slack        69 of 69 items passed, 136 s
   PASS  crossings    9 of 9 items passed, 166 s
   PASS  clocks       24 of 24 items passed, 290 s
   PASS  routing      6 of 6 items passed, 587 s
   PASS  ir           2 of 2 items passed, 612 s
   ERROR lvs          11 of 12 items passed, 723 s
           error inside/vbf_slice: nothing shows that this macro is clean: ...

All other checks that reported passed: lock, design, size, placement,
structure, antenna, grid, bench, equiv, parasitics, corners, macros,
coverage, exceptions, constrained, sdc, gatesim, power, rtl and mutants.
The sign-off figures, read from its timing reports and logs:

=============================== ==================
Figure                          Value
=============================== ==================
setup slack (func, slow)        0.253 ns
hold slack (func, slow)         0.317 ns
setup slack (func, fast)        2.291 ns
hold slack (func, fast)         0.078 ns
static IR drop, VDD             3.77 mV (0.31 %)
static IR drop, VSS             3.73 mV
=============================== ==================

Sign-off's timing reads the slice by its Liberty views, not flat. The IR
drop counts the slices only by what their views state, and is fed at both
ends of every TopMetal2 strap (80 points on VDD, 82 on VSS).

Second whole run
----------------

Once the slice had passed its own sign-off on the same GDS (SIGNOFF PASS,
``runs/slice-first-pass.rst``), the top ran whole again with ``--record`` on
the unchanged top layout. Its netlist was synthesized after the last
constraint change (the ``scan_en`` bound), so a clean build gives the same
layout. drc and LVS passed this time, and so did levels::

   PASS  slack        69 of 69 items passed, 138 s
   PASS  clocks       24 of 24 items passed, 355 s
   PASS  ir           2 of 2 items passed, 720 s
   PASS  lvs          11 of 11 items passed, 839 s
   PASS  drc          3 of 3 items passed, 840 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN vbf_top (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

The one open item is ``electrical:port_buffers`` on the 772 ``fe_`` ports.
Each of them meets a slice pin straight above it, and the slice buffers every
``fe_`` input beside that pin. The check counts the hardened block's pin as
logic and does not look inside, so the item is listed with a 'tool:' reason,
and ``make check-partition-buffers`` stands in (193 of 193 slice inputs drive
one buffer and nothing else). The design is therefore not signed off.

What was left unchecked: the strict antenna deck at the slice edges, and the
kit's extra DRC rules, which sign-off leaves out at this size.
