Strict antenna check
====================

The router repairs antennas from the LEF's antenna values, and OpenROAD's
abstract of the slice has none. A net that crosses the slice's edge (the
top's ``fe_``, ``vox_``, ``cfg_`` and ``acq_`` wires into the slice pins, and
``sum_data`` out of them) is therefore never judged as one net by the
router, and sign-off does not see such a fault either. The kit's
KLayout deck sees the whole GDS, but it lets a diode anywhere on the net
protect every layer, including a driver's drain that only a higher metal
joins. While the lower layers are etched, that diode is not yet connected.

``make check-antenna-strict`` runs a run-time copy of the kit's
``antenna.drc`` (``build/antenna/strict.drc``, one ``sed`` line in
``scripts/antenna.mk``) on the routed GDS of both levels. The copy counts a
net's area on a layer only while no diode of more than 0.16 um2 is joined at
or below that layer, and holds every net to the limits without diode: a
cumulative metal ratio of 200 and a cumulative via ratio of 20. The top's
GDS holds the routed slices, so the top run covers the nets across the
slice edges. The slice run is the slice alone.

Judging the report
------------------

The deck writes one item for every gate shape under every cumulative rule it
breaks, and each item carries the net's ratios as values (``m1_ratio``,
``sum_m1_m2`` up to ``sum_m1_tm2``, ``sum_v1`` up to ``sum_v1_tv2``).
``scripts/antenna_report.py`` reads the running sum that belongs to each
item's rule and groups the items by gate shape. A gate whose cumulative
metal ratio is 220 or less stands, as allowed against the limit of 200. Any
other item fails as it stands, because no allowance is stated for the other
rules (gate poly, contacts, vias, diode size and placement). The script
fails as well when a rule is missing from the report, since the deck then
did not finish, and on a rule, item or value it cannot read.

Results
-------

Both levels pass with no gate flagged at all (the check of commit
``2219d38``, run from 03:44 to 04:05 UTC on 24 December).

=========== ================================================ ============ ======= ======== ============
Level       GDS that the deck read                           Deck time    Flagged Failing  Worst ratio
                                                                                           (margin run)
=========== ================================================ ============ ======= ======== ============
vbf_slice   ``build/vbf_slice/final.gds``, written 03:06:48   5 min        0       0        199.0
            UTC on 24 December (``301412ed``), streamed
            from the final DEF of flow ``c012629``
vbf_top     ``build/vbf_top/final.gds``, written 03:15:43     16 min       0       0        199.0
            UTC on 24 December (``de5dd9a0``), the rebuild
            with the ``fe_`` port band (flow of
            ``2318f92``)
=========== ================================================ ============ ======= ======== ============

The hashes are the first digits of each copy's SHA-256, which
``build/antenna/LEVEL.source`` keeps in full. The check was first run on the
earlier streams of both levels (the slice's of 23:43 and the top's of 03:06
UTC, while the top was being rebuilt). They passed the same way.

A check that flags nothing shows little about its own reach, so
``make antenna-margin`` runs the same deck once more on the same copies with
the metal limit lowered to 50, and reports every gate above that:

=========== ============== =============================================================
Level       Gate shapes    Worst cumulative metal ratio
            above 50
=========== ============== =============================================================
vbf_slice   889            199.0, four gate shapes on Metal4 nets near x = 539 um
vbf_top     3,216          199.0 in the slice (883 shapes, reported once for the four
                           slices), 197.8 in the top's own nets (2,329 shapes), 118.2 in
                           the bank's own layout (4 shapes)
=========== ============== =============================================================

The router's repair leaves the worst nets just under 200 on both levels, so
the allowance to 220 is not used. None of the top's own gates below
y = 1,709 um, which takes in the four slices and the ``fe_`` band, reaches
50, so the nets across the slice edges stay far from the limit. On the north
edge that is the work of the 600 diodes that the top's clock-tree stage
places beside the slice inputs and beside every cell that a slice output
drives. The ``fe_`` inputs have none and need none, since their net at the
top is the short drop from the port buffer below each pin.

Bad input
---------

``make check-antenna-strict-bad`` builds a small GDS from the kit's cells:
four ``sg13g2_inv_1`` whose input pins carry a Metal1 wire 0.25 um wide, one
of them with an ``sg13g2_antennanp`` on the wire. The check must fail on it,
and on exactly the two gate shapes of the 400 um wire without diode.

=================== ============== =======================================
Wire on input A     Metal ratio    Verdict
=================== ============== =======================================
100 um              about 104      not flagged (ratio from the areas)
200 um              207.5          flagged by the deck, stands (up to 220)
400 um              414.3          fails
400 um with diode   0              not flagged, the diode joins on Metal1
=================== ============== =======================================

::

   FAIL metal ratio 414.3 at gate (0.71, 40.96) um in antenna_case, 7 rules from Ant.b_Metal1
   FAIL metal ratio 414.3 at gate (0.71, 42.63) um in antenna_case, 7 rules from Ant.b_Metal1
   RESULT fail case: 2 gate shapes fail, 2 stand with a metal ratio up to 220

What was not checked
--------------------

- The ECO layouts of the kit update. The check reads ``final.gds`` of the
  frozen levels only.
- The kit's other DRC decks (density and the extra rules), which this check
  does not run.
- The deck's rules with diode (Ant.e and Ant.f) can never fire in the strict
  copy, because every net is held to the rules without diode.
- The top is still being rebuilt. ``make check-antenna-strict`` runs the deck
  again whenever the content of either GDS has changed, and every rewrite of
  a GDS counts as a change, since a stream carries its own date.

Reproduce
---------

================================= ======================================= ========
Target                            Result                                  Time
================================= ======================================= ========
``make check-antenna-strict``     both levels, the verdicts above         21 min
``make antenna-margin``           the worst ratios above, after the check 21 min
``make check-antenna-strict-bad`` the bad input above                     5 s
================================= ======================================= ========

Both decks run one after the other with ``threads`` 4. Most of the deck runs
on one core and takes 2.5 GB on the top.
