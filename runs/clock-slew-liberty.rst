Clock slew limit and the kit's Liberty
======================================

Two findings on release 1.0 changed the frozen layouts, the only changes to
them since that release. The frozen configurations were signed off on the
OpenROAD platform's copy of the cell Liberty (revision 0.1.3), while the
flow synthesizes, repairs and writes its views with the kit's own
(revision 0.1.4). And no SDC stated a clock-path transition limit, so the
project's clock-slew check printed a skip. Both ECO levels were then built
again from the new frozen layouts.

Sign-off on the kit's Liberty
-----------------------------

Each corner of ``signoff/vbf_slice.toml`` and ``signoff/vbf_top.toml`` now
names the kit's Liberty (commit ``d84a15f``). On the release layouts,
``signoff run ... --only corners,parasitics,slack,clocks,electrical``
gave:

=========== ================== ================== ======================================
Level       Setup, slow        Hold, fast         Verdict of the checks run
=========== ================== ================== ======================================
slice       +1.199 ns          +0.064 ns          all pass
top         -0.017 ns          +0.068 ns          slack fails in ``func`` and ``idle``
=========== ================== ================== ======================================

The one failing path is ``scan_en`` into ``u_slice0``::

   6.0000    9.2202 ^ input external delay
   0.1494    9.4205 ^ rebuffer3507/X (sg13g2_buf_16)
   ...       (eight sg13g2_inv_16 stages, rebuffer12244 to rebuffer12286)
   0.1005   10.2152 ^ fanout13310/X (sg13g2_buf_16)
   0.1083   10.3235 ^ fanout13535/X (sg13g2_buf_16)
            10.3267 ^ u_slice0/scan_en (vbf_slice)
            10.3095   data required time
            -0.0172   slack (VIOLATED)

The budget counts from the mean register arrival (3.22 ns at slow), while
the slice captures on its early clock pin (0.97 ns), so the top's tree has
about 1 ns. The routed-stage repair had taken this path to +0.197 ns on the
flow's extraction and stopped; sign-off's maximum RC reads it about 0.21 ns
later. The cause is the chain, not the budget: its last stages drive little
but the slice pin. The kit-update ECO had already met the same path by
moving each slice's pin to the earliest stage of its chain within 300 um.
The frozen top now does that at global route (``flow/top/shortcut.tcl``,
shared with the ECO), and its routed-stage repair takes the same don't-use
list as the other stages (commit ``ba94279``). On the release floorplan the
frozen top then gave +0.332 ns of setup in the flow and +0.187 ns at
sign-off (hold +0.072 ns), and its 51 delay cells were gone: hold repair
put in 293 buffers (2,235 um2, 0.46% of cell area) where it had put
192 cells (1,827 um2), and the cell area fell from 491,358 to 488,357 um2.

Clock-path slew limit
---------------------

The specification budgets the bank clock slew at 0.2 ns. A transition
limit cannot be put on a pin in the constraints (the timer refuses
``set_max_transition 0.2 [get_pins */A_CLK]`` with STA-0100), so both
SDCs state ``set_max_transition 0.2 -clock_path [all_clocks]`` in every
mode (commit ``2374d79``). The clock-slew check now fails without a
limit, runs every level, corner and mode before it judges, and reads
sign-off's parasitics of each corner (commit ``440bce3``).

Worst clock-pin slew on the release layouts with the limit added, on
sign-off's parasitics (the three modes agree):

=========== ================= =============== =============== ==========================
Level       slow              typical         fast            bank pins, slow
=========== ================= =============== =============== ==========================
slice       0.312 ns, 8 over  0.189 ns        0.115 ns        0.058 ns
top         0.369 ns, 17 over 0.272 ns, 4     0.231 ns, 1     0.042 ns
ECO slice   0.340 ns, 8 over  0.206 ns, 4     0.124 ns        0.061 ns
ECO top     0.404 ns, 22 over 0.301 ns, 5     0.249 ns, 2     0.044 ns
=========== ================= =============== =============== ==========================

Every pin over the limit is a trunk buffer's input; the bank and register
clock pins meet it at every corner. The tree builder reads the limit (its
leaves aim at 180 ps in place of 200 ps), so every layout changed. A
rebuild without the two SDC lines gave the release DEFs back byte for byte,
so the limit is the only cause. The slice's tree latency fell from 1.66 to
1.73 ns to 1.47 to 1.53 ns, its skew from 75 to 59 ps, and its bank lead
from 1.25 to 1.41 ns to 1.10 to 1.26 ns at slow, still inside the 1.0 to
1.5 ns window.

Sign-off's ``electrical`` check passes with or without the limit: its
effective SDC carries ``set_max_transition -clock_path 0.2``, but the timer
applies no clock-path limit (a 0.1 ns limit in OpenROAD also lists no
violator). The project's clock-slew check is therefore the only judge of
this limit.

The top's trunks
----------------

On the rebuilt top (commit ``7355d18`` with the fix above), the slice meets
the limit at every corner (0.158 ns at slow), but seven inputs of the top's
trunk buffers do not, all at slow, up to 0.238 ns
(``clkbuf_1_0__f_core_clk/A``). Their nets run 1.0 to 1.35 mm from one
``sg13g2_buf_16`` or ``buf_8`` to the next, from the root gates under the
``core_clk`` pin towards the far slices and banks, and at that length the
wire sets the slew whatever the driver. Two fixes were tried on the top's
tree stage and taken back:

- ``repair_clock_nets -max_wire_length 600`` after the tree put 25
  repeaters on 12 nets, but it left the slices' clock leads spread from
  0.99 to 1.68 ns, tree-stage hold repair put in 1,430 buffers, and global
  routing overflowed beside ``u_slice1`` (GRT-0116).
- ``clock_tree_synthesis -distance_between_buffers 600`` balanced the tree
  (registers -0.081 to +0.044 ns of the mean), but the tree-stage repair
  then rebuilt the ``scan_en`` paths into the slices (WNS -0.297 ns, 3,511
  buffers in, 2,493 out, 5,484 cells resized), and the route ended with an
  antenna violation on the ``seq_start`` port net.

The top's clock-slew miss stayed listed at this point. A wider routing
rule on the long trunk nets was the third attempt and was taken back; trunk
repeaters, the fourth, keep every clock pin inside the limit, and the top
was built and signed off again (run record "Trunk repeaters and the slices'
reset branch").

Whole runs of the frozen levels
-------------------------------

On the rebuilt layouts, with the configurations and constraints of commit
``18928cc``, one at a time under the project's lock and with ``--record``:

=========== ================ ======= ==============================================
Level       Run (UTC)        Verdict Figures
=========== ================ ======= ==============================================
vbf_slice   19:52 to 20:20   PASS    29 passed; setup +1.371 ns, hold +0.085 ns,
                                     cell area 355,129 um2, 51.56 mW
vbf_top     20:20 to 20:51   PASS    30 passed; setup +0.241 ns, hold +0.077 ns,
                                     cell area 490,538 um2, 234.8 mW
=========== ================ ======= ==============================================

The project's checks on the same layouts (``make check-routed-parasitics``
and ``make -k checks``) all passed but the clock-pin slew of the top:
scan through 8 and 42 chains, no unknown after reset, 23 cycles from issue
to the adder, utilization 55.33% and 55.4%, channels 40.32 um, hold cells
1.86% and 0.15%, idle power 11.9%, no feed difference, summed drop 0.499%
and 0.502%, no antenna fault on the strict deck. Flat timing passed then on
the platform's Liberty (+0.523 ns of setup at slow, ``fe_`` hold +0.137 ns
at fast); it now reads the kit's, as sign-off does, and gives +0.344 ns of
setup at slow and ``fe_`` hold +0.095 ns, broadcast hold +0.334 ns and
``sum_`` hold +0.165 ns at fast (commit ``a74ca26``).

The kit's extra DRC rules at the top
------------------------------------

Both top configurations leave the kit's extra rules out for run time (a
release of over 10,000 cells does too). ``make drc-extra-top`` runs
sign-off's drc check alone on the frozen top's GDS from a copy of the
configuration with the rules on. The first run (19:53 to 22:38, four
threads, beside the whole runs of the other configurations) ended in ERROR
after 9,885 s: four of the six groups of extra rules were killed by the
kernel for memory, each at about 16 GB. What finished found no marker::

   PASS gds/wires   0 shapes of the database are missing from the GDS
   PASS gds/cells   0 cells differ between the GDS and the database
   ERROR run        klayout exited with -9: no output; see .../drc/extra4.log

   front.lyrdb 0 items, wells.lyrdb 0, extra1.lyrdb 0, extra5.lyrdb 0

The target now runs two groups at a time (``DRC_EXTRA_THREADS``), and the
frozen top's run was started again alone at 22:47; the ECO top's run waits
for it. Neither has a verdict in this record.
