Runs
====

One line a run that reached a stage worth recording. Figures are the flow's
own reports at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainties. Before the clock tree the clocks are ideal,
so hold figures there are only indicative. Overflow and DRC are not measured
before global and detailed routing.

======================= ======== ===================== ========== ========== ========== ========== ========== ================
Run                     Commit   Stage reached         WNS (ns)   TNS (ns)   Hold (ns)  Overflow   DRC        Cell area (um2)
======================= ======== ===================== ========== ========== ========== ========== ========== ================
slice, FRAC_BITS 2      1abaf29  detailed placement    +1.183     0.000      -0.511     not run    not run    about 290,000
top, FRAC_BITS 2        1abaf29  detailed placement    +0.291     0.000      -0.445     not run    not run    not recorded
slice, FRAC_BITS 3      6221480  detailed placement    +1.189     0.000      -0.537     not run    not run    308,905
top, FRAC_BITS 3        6221480  detailed placement    +0.151     0.000      -0.119     not run    not run    441,712
======================= ======== ===================== ========== ========== ========== ========== ========== ================

Records
-------

- Fractional delay bits and cell counts (``frac-bits.rst``): why
  ``FRAC_BITS`` is 3.
- Placement of both levels (``placement.rst``): the first placed slice and
  top on the designed floorplan.
