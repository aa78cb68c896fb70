Receive slice, first routed pass
================================

The receive slice ``vbf_slice`` was taken from its placed database to a
routed and filled layout with GDS, abstract views for the top and its first
whole sign-off runs. The RTL is that of commit ``4f3fa81``. The flow's figures
are its own reports on extracted wires, at the slow and the fast corner with
5% derates and the specification's uncertainties.

Outline
-------

The slice's width and height now come from the joint outline solver (the
top's ``outline.rpt``), which sizes both levels together from their
synthesized netlists with every flop counted as its scan twin. The floorplan
reads them from that report, so a new netlist on either level moves the
slice too.

================================ ===================
Solver figure                    Value
================================ ===================
slice flops                      3,493
top flops                        4,213
slice cell area with scan        320,045 um2
top cell area with scan          413,539 um2
slice outline                    1,027.20 x 1,685.88 um
logic column                     354.28 um
slice utilization                52.0%
die                              4,324.32 x 2,162.16 um
top band above the slices        443.6 um
top utilization                  51.9%
================================ ===================

The solution is exact. After placement the slice holds 16,580 cells of
339,291 um2, 55.3% of the area left to them. The difference from 52% is the
repair buffers and tie cells, which the sizing does not count.

Clock tree
----------

The register tree is built with clusters of at most 8 sinks, so every tree
net stays within the library's fanout limit, and both slice clock gates get
subtrees balanced with the rest. The bank clock pins are taken off the
tree before it is built and get a branch of their own: a buffer at the clock
port, one driver between each pair of banks and a repeater halfway to the
lower pair. At first this branch gave a lead of only 1.03 ns at the lower
banks on extracted wires, because the tree came out faster after extraction
than estimated. Two buffers were then put ahead of the register tree, where
the bank branch does not pass, which delays the flops by about 0.2 ns.

====================================== ============ ============
Figure (flow, extracted)               Slow         Fast
====================================== ============ ============
mean flop clock arrival                1.731 ns     0.747 ns
flop arrival spread (skew)             0.092 ns     0.042 ns
largest clock slew at a flop           0.159 ns     0.072 ns
lead of the upper banks (0 and 2)      1.360 ns     0.582 ns
lead of the lower banks (1 and 3)      1.215 ns     0.510 ns
bank clock slew                        0.055 ns     0.025 ns
====================================== ============ ============

On sign-off's own parasitics (max RC at slow, min RC at fast) the bank
paths keep the following (``make bank-paths-slice``, third run):

====================================== ============ ============
Bank figure (sign-off parasitics)      Slow         Fast
====================================== ============ ============
lead of the upper banks                1.413 ns     0.574 ns
lead of the lower banks                1.252 ns     0.494 ns
hold into the banks, worst             0.96 ns      0.32 ns
read path into the capture flops       2.58 ns      7.10 ns
address, data and control setup        2.67 ns      6.88 ns
====================================== ============ ============

Hold is met by skew first. What is left is padded by hold repair at both
corners with a margin of 0.1 ns, and every path into a bank gets 0.35 ns,
which covers the 0.3 ns asked of the bank hold and the 12% less wire
capacitance with which sign-off times the fast corner. The repair adds 688
hold buffers of 5,216 um2, 1.48% of the 353,378 um2 of cells.

Routing
-------

Signals are routed on Metal1 to Metal5. Global routing took the capacity of
Metal2 down by 0.6, Metal3 by 0.5 and Metal4 and Metal5 by 0.15. With 0.65 on
Metal2 one gcell edge stayed one track over its adjusted capacity, and with
0.6 there was no overflow. Antenna repair after global routing added one
diode, and the check found no violation after detailed routing. Detailed
routing ended with no violations (6,933 after its first pass), and the
router's checker found none on the final database either. The fill uses
``sg13g2_fill_*`` only.

=============================== =========== ========== =========== ==========
Timing after route (flow)       Setup WNS   Setup TNS  Hold WNS    Hold TNS
=============================== =========== ========== =========== ==========
slow, 1.08 V 125 C              +1.210 ns   0          +0.240 ns   0
fast, 1.32 V -40 C              +2.748 ns   0          +0.064 ns   0
=============================== =========== ========== =========== ==========

Sign-off
--------

Two whole runs were made, and a third run of the timing checks alone
(``--only slack,clocks,electrical``) on the final layout. The first whole run
failed ``electrical`` on the ports::

   FAIL  electrical   27 of 28 items passed, 317 s
           fail port_buffers: 207 ports meet logic with no buffer or pad between: acq_open, fe_data[101], ...

The clock tree stage now puts a buffer on every switching port before the
tree is built (313 inputs and 27 outputs), and the second run passed it.
Timed on the second run's parasitics, the hold into the lower banks at the
fast corner was 0.29 ns, so the banks' hold margin in the flow went from 0.30
to 0.35 ns, which gave 0.32 ns in the third run.

================================ ============== ============== ==============
Item                             First run      Second run     Third run
                                 (whole)        (whole)        (timing)
================================ ============== ============== ==============
electrical                       fail (207      pass           pass
                                 ports)
hold into the banks, fast        not measured   0.29 ns        0.32 ns
setup slack                      1.628 ns       1.515 ns       1.532 ns
hold slack                       0.041 ns       0.094 ns       0.095 ns
clock latency (slow)             1.806 ns       1.804 ns       1.809 ns
clock skew                       0.111 ns       0.112 ns       0.103 ns
clock slew (typical)             98 ps          101 ps         102 ps
================================ ============== ============== ==============

The second run's verdict::

   SIGNOFF FAIL vbf_slice (not signed off): 26 passed; failed: coverage, mutants, record; not applicable: frozen, rebuilt, levels, goals, faults

Every check of the layout passed there: placement, grid, antenna, routing
(no router marker, opens or shorts), drc, lvs, macros, parasitics, slack,
clocks, electrical, power (51.2 mW) and ir. The third run passed slack,
clocks and electrical on the final layout, which differs from the second
only by 44 more hold buffers. The failures that are left belong to the
testbench and to the record, and each has a row in ``signoff/pending``:

- ``coverage``: 86.0% of lines and 89.6% of branches, against 90%. The
  uncovered code is the asynchronous reset branches and the lane's
  out-of-range distance branch.
- ``mutants``: 25 of 30 caught (83.3%, against 85%).
- ``record``: ``runs/signoff.csv`` has no row for the slice yet.

What is open
------------

- The slice's constraints carry no source latency for ``core_clk`` yet. Its
  value is the top's trunk up to the slice's clock pin, which is known only
  once the top has its tree. The slice's own timing does not depend on it,
  because its port budgets count from its mean register arrival.
- The static IR drop that sign-off reports (0.03%) assumes ideal supplies on
  all 90 TopMetal1 pin shapes of each rail. The drop through the top's grid
  is not part of it.
- Metal density and the kit's extra DRC rules were not run.
- A whole sign-off run on the final layout is still to be made. The
  layout checks were last run whole on the second layout.

Reproduce
---------

=================== ====================================== ===========
Target              Result                                 Run time
=================== ====================================== ===========
``route-slice``     ``final.odb``, ``final.def``,          29 s
                    ``final.v`` from the placed slice
``gds-slice``       ``final.gds`` and the routed picture   6 s
``views-slice``     LEF and Liberty for slow, typical      5 s
                    and fast, by the top's abstract stage
``signoff-slice``   the whole sign-off run on 4 cores      13 to 15 min
=================== ====================================== ===========

Whole run on the final layout
-----------------------------

The fourth whole run, on the final layout of 23:43 (RTL of ``6221480``, flow of
``c012629``, with every testbench run in the slice's bench), passed
every check and recorded its figures in ``runs/signoff.csv``::

   PASS  electrical   28 of 28 items passed, 54 s
   PASS  slack        60 of 60 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 67 s
   PASS  clocks       15 of 15 items passed, 98 s
   PASS  lvs          10 of 10 items passed, 347 s
   PASS  mutants      2 of 2 items passed, 366 s
   PASS  drc          3 of 3 items passed, 592 s
   SIGNOFF PASS vbf_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
