Top port buffers in the ``fe_`` band
====================================

The top's whole sign-off at commit ``c012629`` was OPEN on one item:
``electrical:port_buffers`` found 772 ports, all of ``fe_data`` and
``fe_strobe``, that met the slice pins with no buffer of the top between.
The ``fe_`` pins lay straight below the slice pins with no rows near them,
and the clock-tree stage kept the nets untouched. The fix is a row of buffers
under the slices, one for each ``fe_`` port, in the south core margin
(specification, Floorplan). The layouts here are those of commit
``2318f92``, with the slice as frozen.

Changes
-------

- The core now starts 3.78 um above the die edge instead of 11.34 um. The
  row from 3.78 to 7.56 um is kept over the full core width (the cut around
  the slices' keep-out had left only the pieces in the channels, so it is
  made again), and the row from 7.56 to 11.34 um stays empty, so the band's
  upper rail is a row clear of the slices' lowest rail. The slices stay at
  11.34 um, where the outline put them.
- The TopMetal2 straps keep their places: their offset counts from the
  core's edge, so it grew by the 7.56 um that the core moved.
- A placement blockage keeps the band free of logic until the clock-tree
  stage. There every port is buffered, and each ``fe_`` buffer is placed
  straight above its pin before legalization.
- The first run left ``core_rst_n`` without a buffer: placement's repair had
  already put a ``buf_4`` on it, the port buffering took that for its own,
  and timing repair later removed it and hung the port on new slew buffers.
  Every port's buffer and the net between it and its port are now kept from
  repair, and a port that drives anything but a lone buffer gets one.

The power grid generator fed the band's rails from the TopMetal1 straps that
reach down the channels and at the core's ends (three on ``VDD``, four on
``VSS``), and added two 2 um TopMetal2 straps along the band of its own
(``VDD`` at 5 to 7 um, ``VSS`` at 9 to 11 um), joined to those TopMetal1
straps. It warned that the ``VSS`` rail under each slice has no via up over
its whole length, which the straps at the channels cover.

Results
-------

Sign-off's timing and layout groups on the rebuilt top
(``signoff run --only timing,layout``), against the whole run of
``c012629``:

=================================== ================= ==================
Figure                              ``c012629``       ``2318f92``
=================================== ================= ==================
``electrical:port_buffers``         772 ports fail    pass
standard-cell area                  483,826 um2       491,358 um2
rows                                785,829 um2       802,099 um2
utilization, placed (before tree)   56.6%             55.7%
utilization, routed                 61.6%             61.3%
``fe_`` setup at the slice pins     +2.624 ns         +2.495 ns
``fe_`` hold at the slice pins      +0.078 ns (fast)  +0.147 ns (fast)
worst setup (slow, func)            +0.253 ns         +0.070 ns
worst hold (fast)                   +0.078 ns         +0.098 ns
=================================== ================= ==================

The band costs 16,270 um2 of rows and 7,532 um2 of cells (772
``sg13g2_buf_2`` and their legalization). Utilization moves by less than a
point, because the band row adds as much area as its buffers take twice
over. The buffer costs the ``fe_`` setup 0.13 ns at the slow corner and
gives the ``fe_`` hold 0.07 ns at the fast corner, as seen from the top with
the slice's views.

The worst setup path of the top is not a slice boundary path. It is
``scan_en`` into ``u_slice0``'s ``scan_en`` pin on the 6.0 ns port budget,
which this project gives the scan ports in every mode. It moved from
+0.253 to +0.070 ns with the rerouted buffer tree across 2 mm. The voxel
broadcast keeps +4.30 ns and the worst path between registers +1.61 ns.
``scan_en`` is static in functional use, and the capacitance preview
(``cap-preview.rst``) took 0.13 ns from this path on the frozen top, so the
ECO has to repair it.

Not checked here
----------------

The partial runs leave out the function, logic, deck and level checks; the
whole run of the rebuilt top is in the run table.
