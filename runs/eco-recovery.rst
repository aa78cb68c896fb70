Area recovery after the kit update
==================================

After the kit-update ECO the top's standard-cell utilization, judged on its
frozen placement with the ECO's change of cell area added, is 57.8% (slice
56.65%) against the specification's 52% +- 5 points. The top holds about
6,400 ``rebuffer`` cells of the frozen flow's timing repair, and the swaps of
the kit update made every ``buf_1`` and ``inv_1`` a ``_2`` cell that cannot
shrink. The top needs about 6,700 um2 less cell area than the ECO left.

Candidates
----------

``make recovery-candidates`` (``scripts/recovery_candidates.tcl``, commit
``33ded45``) reads each ECO level's final database with sign-off's
parasitics of its ECO configuration, max RC at slow in one session and min
RC at fast in another. It lists every buffer that timing or slew repair
put in, every inverter pair and every combinational cell that a smaller
allowed size could replace, outside the protected parts: the clock trees,
the cones into and out of the bank pins, the cones between the ports or
slice pins and their registers, tie cells, and the port and fanout
buffers. For each it gives the worst setup slack at slow at the driver of
the net that the change merges and at every load of that net, the worst
hold slack at fast on the same pins, the estimated delay change (the
driver's drive resistance into the added load), the merged net's estimated
slew and load, and the area. On the build of the release (``a401ef8``)::

   Area-recovery candidates of vbf_top_eco on sign-off's parasitics
   class                    candidates   area um2 setup fits   area um2  all fit   area um2
   repair buffers                 2456    22335.9       2387    21704.6      619     5636.1
   load and slew buffers           471     4364.6        436     4009.0       47      426.3
   inverter pairs                  920    11685.8        672     8387.0      164     1241.5
   oversized cells                 480     1787.4        466     1722.1      171      629.6
   total                          4327    40173.7       3961    35822.7     1001     7933.5
     repair buffers          fanout 1270, load 9, setup 69, slew 637
   flow extraction against sign-off, 20 setup endpoints at slow: +0.050 to +0.335 ns kinder
   target 6700 um2: reachable with the candidates that fit every limit (7933 um2)

"Setup fits" keeps 0.5 ns at slow after the estimated delay change. "All
fit" also keeps 0.05 ns of hold at fast, 0.6 ns of slew, 0.3 pF of load
and the library's fanout limit of 8. Setup binds little: most repair
buffers split a fanout or a long wire, and removing one breaks the fanout
or slew limit. In the slice 84 candidates fit every limit (684 um2).

Recovery in the ECO
-------------------

Both ECO scripts now run the recovery after the swaps and splits and before
their repairs (``flow/eco/recover.tcl``). The frozen layout is routed, so
every net but the split ones still has its wires: the step extracts them
with the updated rules and tries the candidates in a fixed order (repair
buffers, load and slew buffers, inverter pairs, oversized cells, each by
name). A change is made, timed and kept only if every pin of it keeps
0.5 ns of setup plus the flow's offset to sign-off's max RC (0.34 ns at the
top, 0.10 ns in the slice, the worst over sign-off's own worst endpoints),
hold keeps 0.13 ns or loses nothing, slew stays under 0.6 ns at the pins
and at the loads' outputs, the load under 0.3 pF and the fanout at 8 at
most. Buffers go through ``remove_buffers`` by name, inverter pairs are
collapsed by database edits and sizes change through ``replace_cell``. The
protected cells and nets are marked don't-touch for the step and released
after it.

Two effects of the first attempts shaped the step. The extraction rules,
once read, change the estimates that the later repairs see, so the whole
trial is taken back and the kept changes are made again. The repairs then
judge slew on global routes, which read more wire capacitance than the
extraction, and ``repair_design`` buffered 466 nets again. The kept
changes are therefore estimated on global routes once more, and those
whose net the repair would buffer again are dropped. The slice's setup
repair after the recovery changes only the cells of failing paths, where
its sizing of every cell for slack and area upsized 60 cells and cost hold
buffers; at the top that repair brought 380 hold buffers on global routes
of the release layouts and was left out at first. A
change that misses a guard on the final route goes to the level's
exclusion list (``make recovery-exclusions``); 24 oversized cells and
rebuffers of the top were excluded after the first clean run.

Each level writes ``reports/recovery.rpt``. For the top, on commit
``4e0bb71`` (``make eco-slice views-slice-eco eco-top``)::

   class                    considered  accepted  freed um2  rejected, by reason
   repair buffers                 2260       422     3833.8  fanout 1204, hold 41, load 3, repaired on global routes 347, setup 85, slew 158
   load and slew buffers           448        45      408.2  fanout 24, hold 1, repaired on global routes 98, setup 47, slew 233
   inverter pairs                  882        88      645.9  changed 2, fanout 218, gone 40, load 148, repaired on global routes 56, setup 174, slew 156
   oversized cells                 457       309     1168.5  gone 2, repaired on global routes 16, setup 2, slew 128
   total                          4047       864     6056.5
   cell area before the recovery 503084.1 um2, after it 497027.7 um2, final 499694.8 um2
     worst setup slack through changed nets    0.846 ns (sign-off estimate 0.506 ns)
     worst hold slack through changed nets     0.144 ns
     changes that miss a guard                     0
     hold into the bank pins, slow             0.884 ns
     hold into the bank pins, fast             0.394 ns
     top's share into the slices  setup slow    0.324 ns
     top's share into the slices  hold  fast    0.157 ns
     top's share from the slices  setup slow     0.91 ns
     top's share from the slices  hold  fast    0.339 ns

The paths into the slices are those of the ECO before the recovery, since
their nets are protected: the worst is still ``scan_en`` into
``u_slice0/scan_en``, 0.324 ns on the flow's extraction. In the slice 51
of 741 candidates were kept (404.6 um2), and every guard holds (setup
through changed nets 0.651 ns, bank hold 0.957 and 0.390 ns).

Results
-------

Utilization is the frozen placed cell area plus the ECO's final cell area
less the frozen final cell area (fill and decap left out), over the rows,
computed by a short script on ``7_dpl.odb`` and both ``final.odb`` files
before ``make check-utilization-eco`` took this measure (the project's check
gives the same figures on the same layouts):

=================== ============= ============= ============= =============
Level               ECO before    attempt 1     attempt 2     attempt 3
=================== ============= ============= ============= =============
top, final area     505,100 um2   499,045 um2   499,341 um2   499,695 um2
top, utilization    57.82%        57.08%        57.12%        57.16%
slice, utilization  56.65%        56.57%        56.57%        56.57%
=================== ============= ============= ============= =============

Attempt 1 tried the changes on extraction alone (the 466 nets buffered
again and 380 hold buffers of the limited setup repair at the top, five changes
missing the setup guard); attempt 2 dropped the changes over the slew limit
on global routes; attempt 3, the committed step, also drops those that the
slew repair buffers again and excludes the 24 that missed a guard. The top
stays 0.16 points over the window's 57%: about 1,300 um2 more must go.

What limits it: the library's fanout limit of 8 (1,204 repair buffers split
a fanout), the protected cones (2,171 ``rebuffer`` cells lie between the
slice pins and their registers and 528 in the bank cones), and the slew
repair on global routes, which buffers 512 more merged nets again.

Checks on the layouts of ``4e0bb71``:

=========================================== ==================== ====================
Check                                       ECO before           after the recovery
=========================================== ==================== ====================
``make equiv-slice-eco``                    proved               proved
``make equiv-top-eco``                      proved               proved
``make check-eco-except``                   321 and 554 points   321 and 554 points
slice setup, sign-off slow                  +0.667 ns            +0.646 ns
slice hold, sign-off fast                   +0.070 ns            +0.072 ns
top setup, sign-off slow                    +0.157 ns            +0.150 ns
top hold, sign-off fast                     +0.065 ns            +0.063 ns
top setup / hold, typical                   +1.421 / +0.180 ns   +1.415 / +0.182 ns
standard-cell power, full load              87.923 mW            87.906 mW
standard-cell power, idle                   10.588 mW (12.0%)    10.588 mW (12.0%)
=========================================== ==================== ====================

The sign-off figures after the recovery come from ``signoff run
signoff/vbf_slice_eco.toml --only parasitics,corners,slack,electrical -j 4``
and the same for the top (SIGNOFF PARTIAL, every item of the four checks
passed), worst of the three modes. Power is ``make check-power-eco`` on the
gate-level activity of the workload and idle runs at the typical corner;
the check extracts the ECO layouts itself at nominal RC and does not read
sign-off's parasitics, so the folders of the ``--only`` runs change
nothing there. The "before" column is the release run's. The recovered
cells were off the clock trees, so full load falls by 0.017 mW only. Both detailed routes came out with no
marker, antenna violation or wiring fault, and the top's clock trees as
frozen.

On the rebuilt layouts
----------------------

The frozen layouts were then built again under the clock-path slew limit
and with the top's ``scan_en`` fix (run record "Clock slew limit and the
kit's Liberty"), and both ECOs with them, the recovery included and the
exclusion lists emptied (``make eco-slice views-slice-eco eco-top``, commit
``886007c``). The ECO top started at 57.28% without recovery. With it, the
recovery freed 4,790 um2 at the top, but the final cell area came out only
1,045 um2 below the ECO without recovery: the setup repair before the
route, with WNS already at +0.344 ns against its 0.3 ns margin, resized 329
cells (324 up) on paths that met. The fourth attempt (commit ``93c1857``)
gives the top's setup repair the same limit to failing paths as the
slice's. Hold padding stayed small here (57, 8 and 60 buffers in the three
hold rounds)::

   class                    considered  accepted  freed um2  rejected, by reason
   repair buffers                 1816       195     1774.5  fanout 1257, hold 13, load 5, repaired on global routes 190, setup 10, slew 146
   load and slew buffers           418        64      580.6  fanout 4, load 4, repaired on global routes 93, setup 31, slew 222
   inverter pairs                  786        65      486.3  changed 5, fanout 225, gone 25, load 156, repaired on global routes 47, setup 107, slew 156
   oversized cells                 668       460     1948.7  gone 10, repaired on global routes 36, setup 1, slew 161
   total                          3688       784     4790.0
   cell area before the recovery 501093.7 um2, after it 496303.7 um2, final 497851.4 um2
     worst setup slack through changed nets    1.028 ns (sign-off estimate 0.688 ns)
     worst hold slack through changed nets     0.159 ns
     changes that miss a guard                     0
     hold into the bank pins, slow             0.888 ns
     hold into the bank pins, fast             0.406 ns
     top's share into the slices  setup slow    0.333 ns
     top's share into the slices  hold  fast    0.123 ns
     top's share from the slices  setup slow    1.144 ns
     top's share from the slices  hold  fast    0.282 ns

The slice kept 54 of 747 candidates (419.1 um2), with setup through
changed nets at 0.740 ns and bank hold at 1.004 and 0.402 ns. No change
missed a guard at either level, so both exclusion lists are empty.
``make check-utilization-eco`` then gives:

=================== ================ ================ ================
Level               frozen placed    ECO, no recovery ECO, recovered
=================== ================ ================ ================
slice               55.33%           56.64%           56.58%
top                 55.4%            57.28%           56.75%
=================== ================ ================ ================

Both levels are inside the 52% +- 5 window. Both ECO netlists were proved
equal to their frozen ones again (``make equiv-slice-eco equiv-top-eco``),
``make check-eco-except`` matches 321 and 554 points, and sign-off's
``--only frozen`` passed on both (321 and 554 changes allowed).

Whole runs and checks of the recovered ECO
------------------------------------------

Both ECO levels were signed off whole on these layouts, with the
configurations of commit ``93c1857``, one at a time under the project's
lock and with ``--record``:

=============== ================ ======= ==============================================
Configuration   Run (UTC)        Verdict Figures
=============== ================ ======= ==============================================
vbf_slice_eco   20:57 to 21:23   PASS    30 passed; setup +0.748 ns, hold +0.096 ns,
                                         cell area 362,797 um2, 51.97 mW
vbf_top_eco     21:23 to 21:50   PASS    31 passed, levels reading the slice ECO's
                                         PASS; setup +0.230 ns, hold +0.088 ns,
                                         cell area 501,120 um2, 236.9 mW
=============== ================ ======= ==============================================

Sign-off read the top's worst path 0.10 ns later than the flow did
(+0.230 ns against +0.333 ns), inside the 0.34 ns offset that the
recovery allows for.

``make checks-eco`` on the same layouts:

=================================== ======================= =========================
Check                               Frozen (release 1.1)    After the ECO
=================================== ======================= =========================
scan shift, chains                  8 and 42 pass           8 and 42 pass
unknown control outputs after reset 0                       0 (netlists)
issue to adder register             23 cycles               23 cycles (netlists)
utilization                         55.33% and 55.4%        56.58% and 56.75%
standard-cell power, full load      86.368 mW               88.568 mW
standard-cell power, idle           10.290 mW (11.9%)       10.436 mW (11.8%)
hold cells                          1.86% and 0.15%         2.30% and 0.26%
summed IR drop, VDD and VSS         0.499% and 0.502%       0.503% and 0.506%
flat ``fe_`` hold, fast             +0.095 ns               +0.085 ns
clock-pin slew, slow                0.158 and 0.238 ns      0.173 and 0.264 ns
banned cells                        present                 0 and 0
=================================== ======================= =========================

Power is that of the gate-level workload and idle runs at the typical
corner, on the check's own nominal extraction. The ECO's full load is
2.2 mW above the frozen design's, from the ``_2`` swaps and the added
capacitance; on the release layouts the recovery itself moved it by
0.017 mW only (table above), since its cells were off the clock trees.

Two checks failed on the first pass. The clock-pin slew fails at the top,
at slow on eight trunk inputs and at typical on one, which is the listed
miss of the run record "Clock slew limit and the kit's Liberty". Flat
timing failed on its count of ``fe_`` ports that reach a register (764 and
756 of 772): the count took the start of the worst path into each register,
and a sample register behind an enable also takes ``fe_strobe``, whose path
became the worst into up to 16 of them after the ECO. The check now traces
each port on its own (commit ``9dcbb9a``), with a bad input that cuts
``fe_data[0]`` and must fail. On the same layouts it gives 772 of 772 and
passes, with ``fe_`` hold +0.085 ns, broadcast +0.345 ns and ``sum_``
+0.188 ns at fast, and +0.244 ns of setup at slow.

The top's share of the slice budget
-----------------------------------

The recovery leaves the nets between the top's boundary registers and the
slice pins alone, but flat timing judges only the whole path. ``make
check-top-share`` (``scripts/top_share.tcl``, commit ``916395b``) reads the
top's sign-off netlist and parasitics at slow with the slice's views, and
takes for each slice input pin the latest arrival less the mean ``core_clk``
register arrival, which is where the slice's 6.0 ns input budget counts
from. The specification keeps 0.4 ns of that in reserve, so the limit is
5.6 ns. ``func`` and ``idle`` agree::

   frozen   broadcast: 436 pins, worst share 4.200 ns at u_slice3/vox_half[3], limit 5.600 ns
            reset: 4 pins, worst share 6.065 ns at u_slice0/core_rst_n, limit 5.600 ns
   ECO      broadcast: 436 pins, worst share 4.426 ns at u_slice3/vox_half[2], limit 5.600 ns
            reset: 4 pins, worst share 5.655 ns at u_slice0/core_rst_n, limit 5.600 ns

The broadcast keeps over 1.1 ns of the share after the ECO. The
synchronized reset does not, and it did not before the ECO either: its path
from the top's reset synchronizer to ``u_slice0`` takes 6.065 ns in the
frozen top, more than the 6.0 ns with which the slice is signed off. Both
levels pass sign-off and flat timing, because the slice's own reset paths
are short, but the split of the budget is not kept. This was listed here,
and its fix belongs to the top's reset distribution, outside the ECO: the
slices' reset now has a branch of its own at the top, which takes 2.606 ns
of the share frozen, and the check measures the ``sum_`` returns as well
(run record "Trunk repeaters and the slices' reset branch"). A limit of 1 ns makes
the check fail (``make check-top-share-bad``).
