Flat timing on sign-off's parasitics
====================================

The four slices and the top were timed flat with the parasitics that
sign-off extracted for each level, in the modes func, idle and shift, and the
same boundary paths were timed in each level alone. The layouts are the
frozen ones of commit ``c012629``, as the last whole sign-off runs read them
(``vbf_slice`` SIGNOFF PASS, ``vbf_top`` SIGNOFF OPEN, recorded in
``slice-first-pass.rst`` and ``top-first-pass.rst``). The check is
``make check-flat-timing`` from commit ``80e836f``. It takes about 30 s with
2 threads.

How the flat design is read
---------------------------

Sign-off extracts each level once from its DEF, with the kit's OpenRCX rules
and the cut resistances of the technology LEF, and writes three SPEF files
from that extraction. They differ in the ``*C_UNIT`` line alone: 1.12 pF for
the slow corner (max RC), 1 pF for typical and 0.88 pF for the fast corner
(min RC). Resistance is the same in all three. The check reads sign-off's
``layout/final.v`` of each level, links the top and reads the top's SPEF and
the slice's SPEF once for each instance (``read_spef -path u_sliceN``). The
slow corner takes max RC and the fast corner min RC.

Sign-off times with the Liberty of the kit's OpenROAD platform (revision
0.1.3), and so does this check. The kit under ``$PDK_ROOT`` holds revision
0.1.4, which the flow synthesizes and repairs with. Each level timed alone
in this check gives sign-off's own worst hold to within 1 ps (slice +0.094
against +0.095 ns, top +0.078 against +0.078 ns, func at the fast corner).
The 1 ps comes from the register that the SDC picks as the mean arrival,
which the router's timer and OpenROAD choose slightly apart.

The SDC is read after the parasitics, and the parasitics once more after it.
The port budgets count from the mean register arrival, and the SDC measures
that arrival when it is read, so it has to see the extracted wires.

Boundary classes
----------------

=========== ============================================ ===========================
Class       Flat paths                                   Each level alone
=========== ============================================ ===========================
fe          from the top's ``fe_data``, ``fe_strobe``    slice: from its ``fe_``
            ports to the slice's sample registers        ports; top: to the slice
                                                         view's ``fe_`` pins
broadcast   through the slices' ``vox_``, ``cfg_`` and   slice: from those ports;
            ``acq_`` pins                                top: to those pins
sum         through the slices' ``sum_data`` pins        slice: to ``sum_data``;
                                                         top: from the view's pins
overall     every path                                   every path
=========== ============================================ ===========================

The check also holds that every one of the 772 ``fe_`` ports (193 at the
slice alone) reaches a register of its own.

Results
-------

Flat slack in ns, the worst path of each class (printed by
``scripts/flat_timing_summary.py`` into
``build/checks/flat_timing/summary.rst``):

===== ====== ======== ======= =============== ============== ========= ======== ============= ============
Mode  Corner fe setup fe hold broadcast setup broadcast hold sum setup sum hold overall setup overall hold
===== ====== ======== ======= =============== ============== ========= ======== ============= ============
func  slow   +2.908   +0.262  +4.453          +1.121         +6.168    +0.835   +0.558        +0.262
func  fast   +4.592   +0.072  +7.626          +0.365         +8.397    +0.260   +2.388        +0.072
idle  slow   +2.908   +0.262  +4.453          +1.121         +6.168    +0.835   +0.558        +0.262
idle  fast   +4.592   +0.072  +7.626          +0.365         +8.397    +0.260   +2.388        +0.072
shift slow   +32.907  +0.262  +34.453         +1.121         +36.168   +0.835   +27.777       +0.262
shift fast   +34.592  +0.072  +37.626         +0.365         +38.397   +0.260   +29.103       +0.072
===== ====== ======== ======= =============== ============== ========= ======== ============= ============

idle has the functional clocks and budgets, so it repeats func. shift only
stretches the period to 40 ns, so its hold figures are those of func.

The same classes in each level alone, hold in ns, func (idle and shift give
the same hold figures):

====== ========= ========= =========== ========= ============ ==========
Corner Class     flat hold slice alone top alone flat - slice flat - top
====== ========= ========= =========== ========= ============ ==========
slow   fe        +0.262    +0.344      +0.471    -0.082       -0.209
slow   broadcast +1.121    +0.328      +1.175    +0.793       -0.053
slow   sum       +0.835    +0.685      +0.676    +0.150       +0.159
fast   fe        +0.072    +0.132      +0.077    -0.060       -0.005
fast   broadcast +0.365    +0.094      +0.357    +0.270       +0.007
fast   sum       +0.260    +0.212      +0.249    +0.048       +0.011
====== ========= ========= =========== ========= ============ ==========

The slice alone has no real launch for its inputs, only the budget's
minimum of 0 against its own mean, so its ``broadcast`` figure is far below
the flat one. The ``fe`` class is the only one where the flat figure is
below both levels alone.

The worst paths, func, with the clock arrival at the launch (for a port, the
register that the budget counts from) and at the capture register:

================ =========================================== ============================================ ====== ======= ========
Class            Start                                       End                                          Launch Capture Slack
================ =========================================== ============================================ ====== ======= ========
fe hold, fast    ``fe_data[577]``                            ``u_slice3/sample_q[1]``                     1.118  1.224   +0.072
fe hold, slow    ``fe_data[193]``                            ``u_slice1/sample_q[1]``                     2.683  2.952   +0.262
broadcast hold   ``u_link.u_registers.sh_mask[3]``           ``u_slice0/mask_q[3]``                       1.133  1.216   +0.365
sum hold         ``u_slice2/u_sum.sum[9]``                   ``u_accumulator.u_adder.slice_sum_q[47]``    1.123  1.356   +0.260
fe setup, slow   ``fe_strobe[0]``                            ``u_slice0/sample_q[52]``                    2.965  2.622   +2.908
broadcast setup  ``u_tx_delay.half_delay[1][4]``             ``u_slice3/half_q[4]``                       3.209  2.654   +4.453
sum setup        ``u_slice0/u_sum.sum[16]``                  ``u_accumulator.u_adder.slice_sum_q[16]``    2.867  2.902   +6.168
================ =========================================== ============================================ ====== ======= ========

The broadcast and sum hold paths are at the fast corner, the setup paths at
the slow one. The worst flat setup of all (+0.558 ns) is ``scan_en`` into
the ``SCE`` pins of ``u_slice0``, on its 6.0 ns budget.

Cause of the thin fe hold
-------------------------

``fe_data[577]`` enters ``u_slice3`` with no cell of the top on its net,
then passes the slice's port buffer (``sg13g2_buf_1``), an ``a22oi`` and an
inverter into ``sample_q[1]``: 0.138 ns at the fast corner. The budget's
launch is the register nearest the mean arrival of the whole flat design
(``u_link.u_registers.sh_pitch[4]``, early arrival 1.118 ns). The capture
clock reaches ``u_slice3/sample_q[1]`` through the slice's root gate and the
slice's own ungated branch, late arrival 1.224 ns. The two clock paths part
after the first buffer below ``core_clk``, and the timer gives no
reconvergence credit against a budget's reference register, so the 5% early
and late derates act on about 1.1 ns of tree on each side. They make up the
whole 0.106 ns between launch and capture: in midway arrival the capture
register is 0.01 ns ahead of the reference. In the slice alone both clock
paths are about 0.7 ns long and the gap is 0.046 ns. The difference, 0.060
ns, is what the flat figure loses against the slice alone.

The midway arrivals show the levels are well aligned at the fast corner:
the top's registers average 1.205 ns, the four slices 1.149 to 1.193 ns,
and each slice's ``fe_`` registers sit about 0.03 ns ahead of their
slice's mean. At the slow corner the slices' registers average 0.17 to
0.26 ns ahead of the top's, so the flat mean lies 0.15 ns before the top's
own. This is why the top alone, whose budget counts from its own registers,
is 0.209 ns more optimistic than the flat run at the slow corner, and why
the broadcast setup path loses 0.55 ns between its launch in the top and its
capture in ``u_slice3``.

Before and after
----------------

The earlier check gave +0.003 ns on the same path. The steps from there, fe
hold at the fast corner, func:

=================================================================== ========
Inputs                                                              fe hold
=================================================================== ========
earlier check: flow's extraction at nominal RC, kit Liberty 0.1.4,
SDC read before the parasitics                                      +0.003
same, with the SDC read after the parasitics                        +0.034
sign-off's extraction, nominal RC                                   +0.025
sign-off's extraction, min RC                                       +0.035
sign-off's extraction, min RC, platform Liberty 0.1.3 (this check)  +0.072
=================================================================== ========

Reading the SDC before the wires made it pick a reference register 31 ps
early. The Liberty release alone moves the figure by 37 ps. With the
platform Liberty, more capacitance makes the fe hold thinner at the fast
corner, because it slows the long separate clock paths more than the short
data path: +0.063 ns at nominal RC and +0.054 ns at max RC, against +0.072
ns at min RC.

Fix
---

We suggest padding the ``fe_`` hold at the top's port buffers, which are
being added in a band along the south edge. Each buffer lies on its
``fe_`` net ahead of the slice pin, so its delay adds to every fe hold
figure here one for one, and an ``sg13g2_buf_2`` adds about 50 ps at
the fast corner. The clock trees stay as frozen. Moving the slice's ``fe_``
registers onto an earlier branch would change the frozen slice tree and its
views, and padding inside the slice would cost hold cells in four copies,
each of them a banned ``sg13g2_buf_1`` after the kit update.

The margins
-----------

The check fails when a class's flat hold slack at any mode and corner is
under its margin, which the specification sets from the figures above and
make takes in ns as ``FLAT_HOLD_MARGIN_FE``, ``FLAT_HOLD_MARGIN_BROADCAST``
and ``FLAT_HOLD_MARGIN_SUM``. Setup must not be negative in any class, and
every loaded net must have parasitics from the SPEF files. ``make check-flat-timing-bad`` shows both failures:
every ``fe_`` input 3 ns early (fe hold -2.928 ns) and an fe margin of 1 ns
on the good run.

What was not checked
--------------------

- The top is being rebuilt with its ``fe_`` port buffers, and its new layout
  has no sign-off run yet. The check reads whatever sign-off runs are in
  ``build/signoff`` and prints a note for every input that has changed
  since, which it did for the top's DEF and GDS.
- The fast corner was timed with min RC only, as sign-off does, although
  nominal and max RC give the thinner fe hold (above).
- The kit's Liberty 0.1.4 gives 37 ps less fe hold than the platform's
  0.1.3, which sign-off reads. Nothing here says which release matches
  silicon.
- The flat budgets count from the mean of every register, slices included,
  while the top's sign-off counts from the top's registers alone. At the fast
  corner the flat reference is 27 ps earlier, at the slow corner 150 ps,
  both on the pessimistic side.
