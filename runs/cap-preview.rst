Capacitance preview of the frozen layouts
=========================================

The kit update raises wire capacitance by 12% on Metal2 to Metal5 and by 8%
on TopMetal1 and TopMetal2. Before the ECO, we timed the frozen layouts once
under that capacitance, flat and each level alone, in mode func, to see what
the ECO has to repair at the boundaries. The run is ``make cap-preview``
from commit ``80e836f``, on the layouts of commit ``c012629`` as the last
whole sign-off runs read them. The frozen figures beside it are those of
``make check-flat-timing`` (``flat-timing.rst``), so only the capacitance
differs between the two columns.

Extraction
----------

``make kit-eco`` writes the updated extraction rules
(``build/kit_eco/IHP_rcx_patterns.rules``), in which every coupling and
fringe capacitance row of Metal2 to Metal5 is scaled by 1.12 and of the two
top metals by 1.08. Each level's DEF, as sign-off exported it, is read into
OpenROAD with the platform's LEF and extracted with those rules, the same
way sign-off extracts. Max and min RC are then made as sign-off makes
them, by a ``*C_UNIT`` of 1.12 and 0.88 pF, both read from sign-off's own
SPEF files. Before the preview we extracted both levels once with the kit's
unchanged rules, and the SPEF came out identical to sign-off's nominal
SPEF after the header, for the slice and for the top. The extraction takes
6 s for the slice and 13 s for the top.

======================== ============== ===============
Total wire capacitance   Sign-off       Preview
======================== ============== ===============
``vbf_slice``, nominal   152.7 pF       170.7 pF (+11.8%)
``vbf_top``, nominal     482.4 pF       540.2 pF (+12.0%)
======================== ============== ===============

Results
-------

Slow setup and fast hold in ns, func (printed by ``scripts/cap_preview.py``
into ``build/flat_preview/summary.rst``):

===== ========= ============ ============= ====== =========== ============ ======
View  Class     setup frozen setup preview change hold frozen hold preview change
===== ========= ============ ============= ====== =========== ============ ======
flat  fe        +2.908       +2.830        -0.077 +0.072      +0.064       -0.008
flat  broadcast +4.453       +4.035        -0.418 +0.365      +0.363       -0.001
flat  sum       +6.168       +5.919        -0.249 +0.260      +0.252       -0.008
flat  overall   +0.558       +0.432        -0.126 +0.072      +0.064       -0.008
slice fe        +2.604       +2.531        -0.072 +0.132      +0.127       -0.005
slice broadcast +1.971       +1.940        -0.031 +0.094      +0.100       +0.006
slice sum       +2.405       +2.259        -0.146 +0.212      +0.220       +0.008
slice overall   +1.532       +1.432        -0.100 +0.094      +0.100       +0.006
top   fe        +2.627       +2.540        -0.087 +0.077      +0.100       +0.022
top   broadcast +4.368       +3.910        -0.458 +0.357      +0.380       +0.023
top   sum       +6.290       +6.168        -0.122 +0.249      +0.202       -0.046
top   overall   +0.255       +0.127        -0.129 +0.077      +0.100       +0.022
===== ========= ============ ============= ====== =========== ============ ======

The top's worst register-to-register setup paths at the slow corner, top
alone:

================================================ ============================================ ====== =======
Start                                            End                                          Frozen Preview
================================================ ============================================ ====== =======
``u_link.u_core_rst_sync.stage2``                ``u_slice0/core_rst_n``                      +1.079 +0.797
``u_sequencer.transmit[3]``                      ``u_accumulator.old_value[13]``              +1.471 +0.917
``u_link.u_decoder.command_address[1]``          ``u_link.u_responses.value_store[0][7]``     +1.583 +1.128
================================================ ============================================ ====== =======

Broadcast
---------

The broadcast to the slices loses the most: 0.42 ns flat and 0.46 ns at the
top alone, on ``u_tx_delay.half_delay[1][4]`` into ``u_slice3/half_q[4]``,
the far slice. It keeps +4.035 ns flat and +3.910 ns at the top alone, far
above the 0.4 ns of slow-corner slack that the specification (Budgets) keeps
on these paths at freeze, and needs no repair. The top's worst setup of all stays a port path:
``scan_en`` into ``u_slice0/scan_en`` on its 6.0 ns budget, +0.255 ns frozen
and +0.127 ns in the preview.

Hold
----

The fe hold at the fast corner goes from +0.072 to +0.064 ns flat, because
the extra capacitance slows the long clock paths more than the short data
path. At nominal and max RC it would be +0.054 and +0.044 ns. No boundary
class goes negative, so the capacitance alone leaves the ECO nothing to
repair at the boundaries. The cell swaps of the ECO will move these paths
more: the worst fe path runs through the slice's port buffer
``input4900`` (``sg13g2_buf_1``) and an ``sg13g2_inv_1``, both banned, and
10 of the slice's 193 ``fe_`` inputs have an ``sg13g2_buf_1`` as their port
buffer. Their stronger replacements shorten the data path, which takes
directly off the fe hold. Flat timing must therefore run again on the ECO
layouts.

What was not checked
--------------------

- The top alone reads the frozen slice's Liberty views, whose internal clock
  latency does not move with the capacitance. Its fe and broadcast hold
  improve by 0.022 ns only because the top's own reference moves later, so
  the flat figures are the ones to use.
- Only mode func was timed, since idle repeats it and shift differs only
  in period.
- The preview keeps the frozen cells, including every banned one.
