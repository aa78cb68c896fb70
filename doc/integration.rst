Mothallah-VBF integration notes
===============================

Mothallah-VBF reaches the chip as one hard block, ``vbf_top``. It contains
four copies of the hardened receive slice ``vbf_slice`` along its south edge,
20 single-port SRAM banks (``RM_IHPSG13_1P_1024x64_c2_bm_bist``) and about
76,000 placed cells (an estimate made before synthesis). It runs from one
1.2 V supply with two clocks, ``core_clk`` at 100 MHz and ``host_clk`` at
50 MHz. The ports and registers are described in the Mothallah-VBF
interface, and the behaviour, floorplan and budgets in the Mothallah-VBF
specification.

Deliverables
------------

Both levels are delivered twice: as frozen at the first sign-off, and after
the ECO that applies the kit update (configurations ``vbf_slice_eco`` and
``vbf_top_eco``). Release 1.2 adds the top after a functional ECO that
rounds the output word half to even (``vbf_top_eco2``), built on the kit
update's top with the same slice. The chip uses the release 1.2 top with
the kit update's slice. The frozen views stay as the reference that the ECO
netlist is proved equal to, and the kit update's top as the start of the
functional ECO. One kit-update script serves both levels. The Makefile
builds every view from a clean checkout, and none is kept in the
repository.

=============================== ================ ================ ===================================
View                            ``vbf_slice``    ``vbf_top``      Notes
=============================== ================ ================ ===================================
GDS                             yes              yes              the top's with slices and banks
                                                                  merged in
LEF abstract                    yes              yes              outline, pins, obstructions
Liberty                         slow, typical,   slow, typical,   1.08 V 125 C, 1.20 V 25 C,
                                fast             fast             1.32 V -40 C
gate-level netlist (Verilog)    yes              yes              the top's instantiates
                                                                  ``vbf_slice`` and the banks
SPEF                            per corner       per corner
SDC                             func, idle,      func, idle,
                                shift            shift
=============================== ================ ================ ===================================

The banks' fast Liberty is characterized at 1.32 V and -55 C, and it is used
at the fast corner (1.32 V, -40 C).

Hand-off
--------

``make handoff`` collects four versions of both levels under
``build/handoff``, one folder a version and level
(``frozen/vbf_slice``, ``frozen/vbf_top``, ``eco/vbf_slice``,
``eco/vbf_top``, ``eco2/vbf_slice``, ``eco2/vbf_top``, ``b/vbf_slice``,
``b/vbf_top``), with a copy of the
kit-update script (``kit_update.py``) and a ``MANIFEST`` that lists every
file with its size, sha256 and source. The ``eco2`` version is release 1.2.
Its slice views are those of the kit-update ECO, and its folder also holds
the patches of ``eco/``, the functional ECO's layout script
(``top_eco2.tcl``) and ``changed_masks.rpt``, the GDS layers in which the
release 1.2 top differs from the kit-update ECO's. The patches are applied
afresh to the released sources, and the result must equal the copy that the
layout was made from. The ``b`` version is revision B, a drop-in for
``eco2`` with the same outline, pins and grid and with the host link's
resets mended after release 1.3 (Clocks and resets), and its folder
also holds a spare-cell map of each level (``vbf_slice_spares.tsv``,
``vbf_top_spares.tsv``): every spare's cluster, cell, place and
orientation, and the nets on its pins (tie nets, and a spare flop's clock
net), for the metal-only changes to come. ``make handoff-frozen``, ``make
handoff-eco``, ``make handoff-eco2`` and ``make handoff-b`` build one
version each. The target packs what the layout, the slice views and the
whole sign-off runs have left in the build folder and starts none of them,
so it runs after ``make signoff``, which signs off the ECO levels as well. A
missing input stops it with the file's name. In the names below, ``LEVEL`` is
``vbf_slice`` or ``vbf_top``, and the corners and modes are those of the
two tables after it.

=========================== ==================================== ==========================================
File                        Contents                             Made from
=========================== ==================================== ==========================================
``LEVEL.gds``               layout; the top's with the slices    the level's final GDS
                            and banks merged in
``LEVEL.lef``               abstract: outline, pins, supply      slice: the view the top was built and
                            pins, obstructions                   signed off with; top: written here
``LEVEL_CORNER.lib``        timing model of one corner           as the LEF
``LEVEL.v``                 routed netlist                       the level's final netlist
``LEVEL_CORNER.spef``       parasitics of one corner             the level's last whole sign-off run
``LEVEL_MODE.sdc``          constraints of one mode, resolved    ``constraints/LEVEL.sdc`` on the routed
                                                                 layout
``clock_latency.rpt``       clock tree paths of every Liberty    the Liberty views above
                            view, at 0.1 ns of clock slew
=========================== ==================================== ==========================================

=================== ============ ================= =========================
Corner              Cells        Banks             Wire capacitance in SPEF
=================== ============ ================= =========================
``slow_1p08V_125C`` 1.08 V 125 C slow_1p08V_125C   1.12 (max RC)
``typ_1p20V_25C``   1.20 V 25 C  typ_1p20V_25C     1.00
``fast_1p32V_m40C`` 1.32 V -40 C fast_1p32V_m55C   0.88 (min RC)
=================== ============ ================= =========================

=========== =========================================== =====================================
Mode        Clocks                                      Test controls
=========== =========================================== =====================================
``func``    ``core_clk`` 10 ns, ``host_clk`` 20 ns      ``test_mode`` 0, ``scan_en`` free
``idle``    as ``func``                                 as ``func``
``shift``   both 40 ns                                  ``test_mode`` and ``scan_en`` 1
=========== =========================================== =====================================

``idle`` has the same constraints as ``func``. It is kept as a mode of its
own because the block's idle power is a separate figure.

The SPEF files are sign-off's own extraction with the kit's rules, one
extraction written three times with a different ``*C_UNIT`` line. The
hand-off takes them only from a whole run, and only when its report lists the
level's current DEF with the same sha256, so the parasitics always belong to
the delivered layout. In the same way, the slice's LEF and Liberty are taken
only when the top's sign-off run lists them, because they are the views that
the top was built and timed with. They come from the flow's own extraction
at nominal RC (``make top-abstract``).

The top's LEF and Liberty are written by the hand-off from the top's final
DEF, one corner a session, so that each view keeps its own corner's delays.
Each session reads that corner's sign-off SPEF and the top's constraints
without ``set_driving_cell``, which the timing model would otherwise count
into every arc. The LEF keeps the real shapes within 3 um of the edges, so
the signal pins on the die edge stay open to the chip's wires, and it carries
``VDD`` and ``VSS`` as the TopMetal2 straps that run across the block.

The constraints are sourced with the mode set (``SIGNOFF_MODE``) on the
routed layout with that layout's sign-off SPEF and the clocks propagated,
and written out again by OpenROAD. The result holds only numbers and
objects, and it needs neither the constraint file's Tcl nor the sign-off
helper that it sources. The reason for each exception stays in
``constraints/``. Every SDC is then read back onto the delivered netlist and
SPEF, where it must find every object. ``make handoff-bad`` shows the target
failing on a missing layout, on a DEF that changed after its sign-off run, on
the report of a partial sign-off run, on the two corners' SDC of different
modes, on an unresolved SDC and on an SDC that names a register that the
netlist lacks.

The views and the resolved constraints use the kit's Liberty (revision
0.1.4), as the flow and the frozen levels' sign-off do, and the ECO levels
use the updated kit made from it. Read back by ``make handoff`` in the
release 1.2 run, every level gives its sign-off's worst slack in ``func``:
frozen slice +1.371 ns of setup and +0.085 ns of hold, frozen top +0.235 and
+0.064 ns, ECO slice +0.748 and +0.094 ns (sign-off +0.096 ns), ECO top
+0.146 and +0.085 ns (sign-off +0.084 ns), and the release 1.2 top the same
as the ECO top.
Before release 1.1 the frozen levels were signed off on the OpenROAD
platform's Liberty (revision 0.1.3), which gave more slack, and on the
kit's the frozen top missed setup by 0.017 ns on ``scan_en`` into
``u_slice0`` (run record "Clock slew limit and the kit's Liberty").

Known limitation of releases 1.0 to 1.2. Neither of their levels holds
spare cells, so a later fix of those releases cannot be made in metal alone.
Revision B (the ``b`` version) holds them: 34 clusters in the slice, every
logic cell within 136.5 um of one, and 18 clusters and 29 band spares at
the top, where the utilization window leaves no room for more and the
farthest logic cell is 286.8 um from a cluster (run record "Host link
resets and idle power at the slow corner").

Budgets at the boundary
~~~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the level's
registers, not from the clock pin (see Port budgets below). In the resolved
SDC each budget is written as a ``set_input_delay`` or ``set_output_delay``
with ``-reference_pin`` on the clock pin of the register nearest that mean.
Sign-off picks this register at each corner on its own, and at the ECO top
the slow corner's lies 32 ps later than the one nearest the mean of all
three corners. The ``-max`` budgets therefore name the register of the slow
corner and the ``-min`` budgets that of the fast corner, the corners at
which sign-off judges setup and hold. The SDC is meant for the level's own
netlist with its SPEF, and it sets the clocks propagated itself. A chip that
times the block by its Liberty view sees the block's real setup and hold
requirements at the pins instead, with the insertion delay included, and
the budgets are what those requirements were closed against.

The slice's budgets are internal to ``vbf_top``. They matter only to a
design that places ``vbf_slice`` directly:

============================================ =============== ===============
Slice ports                                  Input delay     Output delay
============================================ =============== ===============
``fe_data``, ``fe_strobe``                   0 to 4.5 ns
``vox_*``, ``cfg_*``, ``acq_*``,             0 to 6.0 ns
``slice_id``, ``scan_en``, ``scan_in``
``core_rst_n`` (``func``, ``idle``)          0 to 6.0 ns
``sum_data``, ``scan_out``                                   0 to 6.0 ns
============================================ =============== ===============

In ``shift`` the slice's ``core_rst_n`` is bounded by one period (40 ns)
instead. Every slice port is registered at the slice's edge, so the slice
has the rest of the cycle (10 ns less 0.3 ns of setup uncertainty) from its
pin to its port register. The Mothallah-VBF specification (Budgets)
derives the split and the 0.4 ns of slow-corner slack that the top's
boundary paths keep at freeze for the kit update.

Clock latency of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's Liberty views give its internal clock latency on ``core_clk`` as
``min_clock_tree_path`` and ``max_clock_tree_path``. The top's tree delivers
each slice's ``core_clk`` pin early by the maximum path, so that the slice's
registers share the mean arrival of the top's own registers (Mothallah-VBF
specification, Budgets). Anyone who places the slice must do the same. The
frozen views give, at 0.1 ns of clock slew and for a rising edge:

=================== ================ ================
Corner              Latest register  Earliest
=================== ================ ================
slow_1p08V_125C     1.717 ns         0.300 ns
typ_1p20V_25C       1.121 ns         0.210 ns
fast_1p32V_m40C     0.762 ns         0.154 ns
=================== ================ ================

These are the views that the top's sign-off read (layout of commit
``c012629``). ``eco/clock_latency.rpt`` gives the same figures for the ECO
views, and What the ECO changed below says how far they moved.

What the ECO changed
~~~~~~~~~~~~~~~~~~~~

The ECO replaced every banned instance and repaired timing under the new
capacitance (see Kit update below), with the clock trees of both levels
kept as frozen. The figures are those of the run records "Receive slice,
kit-update ECO" and "Top level, kit-update ECO". The whole sign-off runs of
those records were OPEN on the comparison with the frozen layout; once that
comparison could read the frozen start, both ECO levels gave SIGNOFF PASS
(run record "ECO sign-off against the frozen start").

=============================== ============ ============ ============ ============
Figure                          Slice,       Slice,       Top,         Top,
                                frozen       after ECO    frozen       after ECO
=============================== ============ ============ ============ ============
``sg13g2_inv_1``                1,784        0            4,575        0
``sg13g2_buf_1``                1,514        0            3,487        0
``sg13g2_a221oi_1``             182          0            123          0
``sg13g2_dlygate4sd1_1``,       0, 0, 0      0, 0, 0      36, 6, 9     0, 0, 0
``sd2_1``, ``sd3_1``
standard cells, fill aside      18,096       18,372       28,745       29,076
standard-cell area (sign-off)   353,383 um2  361,396 um2  491,358 um2  508,377 um2
hold cells (``hold*``)          688, 1.48%   760, 1.93%   192, 0.37%   363, 0.65%
=============================== ============ ============ ============ ============

The top's cell counts leave out the slices, and its frozen column is the
layout with the ``fe_`` port-buffer band (commit ``2318f92``).

The slice's views written from the ECO layout give a clock latency of
1.778 ns at slow, 1.159 ns at typical and 0.788 ns at fast (latest register,
0.1 ns of clock slew), between 26 and 61 ps more than the frozen views. The
top's ECO read these views and kept its tree, so the slice's registers now
sit that much later than the top's. Flat timing of the two ECO layouts gives
the ``fe_`` hold at the fast corner as +0.066 ns (+0.126 ns frozen), still
above its 0.05 ns margin, so no pad went on the ``fe_`` nets.

Outline and pins
----------------

The block is an exact 2:1 rectangle on the site grid, with a height that is a
multiple of 15.12 um. The first floorplan was about 4,260 x 2,130 um. The
outline was solved again at RTL freeze (commit ``6221480``) from the
synthesized areas, so that standard cells fill 52% of the area left to them
in the slice and in the top alike. The block and slice outlines under
Figures below are that solution (Mothallah-VBF specification, Floorplan).
The outline, the pins, the banks and the power grid do not change in the
ECO.

=================================== ======= ====== ==================================================
Ports                               Pins    Edge   Placement
=================================== ======= ====== ==================================================
``fe_data``, ``fe_strobe``          772     south  channel n and ``fe_strobe[k]`` under slice k
                                                   (n = 16k to 16k+15), straight below the slice's
                                                   own pin
``seq_*``                           7       west   in the top band
``host_*``                          36      north  in the gap between the two pairs of banks
``core_clk``, ``host_clk``,         4       north  with the ``host_`` pins
``core_rst_n``, ``host_rst_n``
``test_mode``, ``scan_en``,         86      north  in the gap between the two pairs of banks
``scan_in``, ``scan_out``
=================================== ======= ====== ==================================================

The exact positions and layers are in the LEF.

Power
-----

The block has one supply net, ``VDD``, and one ground, ``VSS``. The banks'
``VDD!`` and ``VDDARRAY!`` are both joined to ``VDD`` inside the block. The
supply pins are the block's TopMetal2 straps, which run east to west across
the whole block to its west and east edges. The chip grid must feed every
strap at both ends.

Inside the block TopMetal2 carries power only, and signals use every layer up
to TopMetal1. No chip signal can therefore be routed across the block.

The block's static IR drop budget is 3% per rail, 1.5% in the slices and
1.5% in the top, counted from the ends of the TopMetal2 straps. The chip
grid's own drop up to those ends comes on top of it.

Idle standard-cell power is budgeted at no more than 15% of full load at the
slow corner (Figures).

Clocks and resets
-----------------

=============== ========= ====================== ====================================
Clock           Period    Setup uncertainty      Notes
=============== ========= ====================== ====================================
``core_clk``    10 ns     0.3 ns                 gated inside the block between
                                                 compounds
``host_clk``    20 ns     0.6 ns                 asynchronous to ``core_clk``,
                                                 any rate up to 50 MHz
both, shift     40 ns     as above               scan shift at 25 MHz
=============== ========= ====================== ====================================

Hold uncertainty is 50 ps on both clocks. The block crosses between the two
clocks internally, so the chip needs no relation between them, and
``host_clk`` may run at any rate up to 50 MHz. Only the last pass's time
depends on that rate, and its limit of 32,832 cycles is stated for 50 MHz.
The block stops its own ``core_clk`` trees when it is idle. The chip can
leave both clocks running, and either clock can be stopped while the block
is idle and no packet or word is in flight.

``core_rst_n`` and ``host_rst_n`` are active low. Both are asserted
asynchronously and released through a two-flop synchronizer in the block, so
the chip needs no synchronizer of its own. Each must be held low for at least
three ``host_clk`` periods plus four ``core_clk`` periods (100 ns at 50 and
100 MHz), and both clocks must run while either reset is low. Either reset
can be asserted alone or both together, in any order. Each acts at once in
its own domain. The other domain's ports follow at the second edge of their
own clock: ``host_in_ready`` and ``host_out_valid`` after a core reset,
``seq_ready`` and ``seq_done`` after a host reset. The Mothallah-VBF
specification (Resets) says what each reset does and what becomes of a word
that moves before its port falls. A release takes effect two edges of each
domain's clock later. With ``test_mode`` high the synchronizers are bypassed
and the reset pins act on the flops directly. Releases 1.0 to 1.3 need only
40 ns of reset, and change those ports when the other domain's reset falls.

A core reset alone ends a slab packet early with no mark on ``host_out``,
while the host link carries on. The chip must tell the host of a core reset,
and the host then takes the first ``host_out`` word after the port has
fallen as a packet header.

Test
----

In functional use ``test_mode`` and ``scan_en`` are static and tied to 0. In
shift mode both are 1 and both clocks run at 25 MHz. ``test_mode`` forces
every clock gate open and bypasses the reset synchronizers. The timing modes
are ``func``, ``idle`` and ``shift``, and no separate capture mode is timed.

The block has 42 scan chains, each on one clock domain and at most 512 flops
long. They are stitched by location after placement, so their lengths are not
yet known.

============== ============ ==============================================
Chains         Clock        Contents
============== ============ ==============================================
0 to 31        core_clk     slice k, chain j at index 8k + j
32 to 39       core_clk     top core logic
40 to 41       host_clk     top host link
============== ============ ==============================================

Port budgets
------------

The block's timing assumes the following at its ports. Delays count from the
mean clock arrival at the block's registers. The Liberty views carry the
insertion delay from each clock pin to that arrival.

============== ========== ============== ============== ================================
Ports          Clock      Input delay    Output delay   Drive and load
============== ========== ============== ============== ================================
``fe_*``       core_clk   0 to 4.0 ns                   ``sg13g2_buf_4``, 10 fF
``seq_*``      core_clk   0 to 5.5 ns    0 to 5.5 ns    ``sg13g2_buf_4``, 10 fF
``host_*``     host_clk   0 to 9.0 ns    0 to 10.0 ns   ``sg13g2_buf_4``, 10 fF
all others                                              ``sg13g2_buf_4``, 10 fF
============== ========== ============== ============== ================================

The chip must keep to these figures:

- An input launched at a clock edge arrives at the pin no later than its
  input delay after the block's mean clock arrival, and changes no earlier
  than that arrival.
- An output's path from the pin to the chip's capture register, setup
  included, takes no longer than its output delay. The chip's capture covers
  its own hold, because the minimum output delay is 0.
- Every input is driven at least as strongly as by ``sg13g2_buf_4``, and
  every output sees at most 10 fF. A larger load needs a buffer beside the
  pin.
- The resets are asynchronous and have only their minimum length.
  ``test_mode`` and ``scan_en`` are static outside shift.

The slices' own port budgets are internal to the block (Mothallah-VBF
specification, Budgets).

Kit update
----------

The kit update arrives after the first sign-off and is applied by a script at
build time. The script writes an updated copy of the kit into the build
folder and leaves the installed kit untouched. The copy differs in two ways:

- The banned cells are removed from its Liberty and cell LEF, because of a
  Metal1 lithography hotspot. They are the delay cells
  (``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
  ``sg13g2_dlygate4sd3_1``), ``sg13g2_inv_1``, ``sg13g2_buf_1`` and
  ``sg13g2_a221oi_1``.
- Its RC rules have 12% more wire capacitance on Metal2 to Metal5 and 8% more
  on TopMetal1 and TopMetal2.

The ECO runs on the frozen routed databases of the slice and the top. It
replaces every banned instance, in the clock trees and scan chains as well,
and repairs setup and hold with allowed cells under the new capacitance.
Only the nets that it touches are routed again. ``sg13g2_a221oi_1`` has no
allowed cell of the same function, so each one becomes an
``sg13g2_a22oi_1`` followed by an ``sg13g2_nor2b_1``, and the ECO netlist is
proved equal to the frozen one. Because the outline, pins, banks and grid are
held, the chip floorplan is the same for both versions.

The chip's own logic must follow the same update: no banned cell anywhere,
and the block's ECO views timed with the updated RC rules.

In the build, ``make kit-eco`` writes the updated kit, and ``make eco-slice``
and ``make eco-top`` apply it to the frozen layouts with area recovery.
``make signoff-eco`` signs off both ECO levels and then runs the project's
checks on them. Neither level holds a banned cell, and sign-off's comparison
with the frozen layout passes at both levels (run record "ECO sign-off
against the frozen start"). ``make eco-except`` writes the points behind the
splits into the configurations' except lists, and ``make check-eco-except``
fails when a list no longer equals the trace.

Functional ECO (release 1.2)
----------------------------

Release 1.2 changes one register's logic in the top's output format, so
that a voxel whose accumulator value lies exactly halfway between two
output words goes to the even one (Mothallah-VBF specification,
Arithmetic). No port, pin, register, latency or throughput changes, and
the slices are untouched. The layout is the kit update's top with 30 cells
added beside the output format (290.2 um2) and 2 removed (21.8 um2), and the
nets of those cells routed again. Every start cell stays where it was. The
chip's view of the block changes in the netlist, the GDS and the parasitics
of the top only, and its LEF keeps the same outline, pins and supply pins.

The released ``rtl/``, ``tb/``, ``tests/cases/`` and ``design.json`` stay as
in release 1.1. The RTL change, the testbench's new output rule with its
rounding run, and the case files for the new rule are patches in ``eco/``,
which ``make eco2-source`` applies to a copy. ``make eco2-top`` builds the
patched top on the kit-update ECO's routed database
(``flow/eco/top_eco2.tcl``), and ``make signoff-top-eco2`` and ``make
checks-eco2`` sign it off and check it. The patched testbench fails on
release 1.1's RTL (``make check-eco2-bench-release11``), and CI runs the
patched revision's function checks beside release 1.1's.

Figures
-------

=============================== ============================== ==============================
Figure                          Value                          Source
=============================== ============================== ==============================
block outline                   4,324.32 x 2,162.16 um         outline at RTL freeze
slice outline                   1,027.20 x 1,685.88 um         outline at RTL freeze
placed cells                    29,121 at the top, 18,305 in   sign-off of each level
                                each slice
power at full load              235.0 mW                       sign-off, workload run,
                                                               typical corner
idle standard-cell power        11.6% of full load at the slow gate-level activity of the
                                corner (11.9% typical)         routed netlists
static IR drop                  0.48% (top), 0.03% (slice)     sign-off of each level
scan chain lengths              99 to 502 flops, 42 chains     scan shift check
timing at the ports             budgets above, met             sign-off of each level
=============================== ============================== ==============================

The figures are those of the frozen layouts rebuilt for release 1.1 under
the clock-path slew limit, signed off on the kit's Liberty with SIGNOFF
PASS at both levels (run record "Clock slew limit and the kit's Liberty").
The design after the ECO gives SIGNOFF PASS at both levels too, with its
utilization inside the window after area recovery (run record "Area
recovery after the kit update"). The top's trunk carries repeaters on its
legs over 700 um, which keep every clock pin inside the 0.2 ns limit, and
the slices' synchronized reset runs on a branch of its own (run record
"Trunk repeaters and the slices' reset branch"); every project check passes
at both versions.
