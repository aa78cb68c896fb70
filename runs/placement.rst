Placement of both levels
========================

The slice and the top were placed at full size on the designed floorplan at
commit ``6221480`` (``FRAC_BITS`` = 3), with scan flops swapped in after the
floorplan and stitched by location after global placement. The timing below
is the flow's report after detailed placement at the slow corner, with ideal
clocks, 5% derates and the specification's uncertainties.

Slice
-----

The outline script sized the slice for 52% standard-cell utilization from the
synthesized area (244,153 um2 of cells plus 14.5 um2 for each of 3,187 scan
flops): a core of 997.92 x 1670.76 um and a die of 997.92 x 1678.32 um, with
a 325 um logic column and a 71.8 um south band. Timing repair and about 850
tie cells on the banks' parked test pins brought the placed utilization to
55.5%.

::

   setup WNS 1.189 ns
   setup TNS 0.000 ns
   hold WNS -0.537 ns
   hold TNS -6.930 ns
   standard cells      15093
   cell area           308905.2 um2
   utilization         55.52 %

Top
---

The top was placed with the placed slice's abstract. The die is 4,324.32 x
2,162.16 um, exactly 2:1 on the site grid, with the slices 40.32 um apart.

::

   core_clk setup                   0.151 ns
   core_clk hold                    -0.119 ns
   host_clk setup                   1.599 ns
   host_clk hold                    0.393 ns
   setup into slice vox_ cfg_ acq_  4.359 ns
   setup into slice fe_             2.964 ns
   setup from slice sum_            6.333 ns
   cells                     23817
   flops                      4213
   cell_area_um2            441712
   utilization_pct            54.6

Both levels are within the 5% of the period asked of the trial netlist
(WNS no worse than -0.5 ns). The hold misses are before the clock tree: they
end at the banks' pins, which the tree will clock early.

What is open: the slice's own outline (997.92 x 1678.32 um) is not yet the
one that the joint solver gives for both levels (1,008.96 x 1,659.42 um with
a die of 4,263.84 x 2,131.92 um), so the top's die is larger than the solved
one. The placed utilizations lie 3 to 5 points above 52% because of repair
buffers and tie cells that the sizing does not count.
