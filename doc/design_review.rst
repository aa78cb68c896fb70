Mothallah-VBF design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show, each with its failing case. Rows 1 to 16 are
that review's findings. Rows 17 to 21 come from a second list of cases that
arrived later. Rows 22 to 25 come from a review of the design as it stood at
RTL freeze, of the top's port buffers and of the kit-update ECO. Rows 26 to
29 come from a review of the area recovery planned for the ECO after
release 1.0, and rows 30 to 33 from a review of release 1.0 itself. Rows 34
to 37 come from a review of the functional ECO planned for release 1.2
(convergent rounding), and rows 38 and 39 from a review of release 1.1.
Rows 40 to 45 come from a review of the plan for revision B (release 1.3),
which also tried a spare flop with its clock tied on the installed timer.
The plan was
fixed as stated in the Fix column, and the specification carries every fix
(section names in parentheses).

Testbench runs are those of the top-level testbench. The Status column gives
the state of the covering test or script at the commit that last changed
this table: a testbench run "passes" when it passed on the RTL of that
commit, and other figures name their run in the run records.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 17 9

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Hold at the ``fe_`` inputs. The clock enters the top on the north edge
       and runs about 2 mm to ``u_slice0`` and 1.6 mm down its column to the
       ``fe_`` registers. With a minimum input delay of 0, all 772 ``fe_``
       bits miss hold by that trunk latency (about 1 ns fast, 2 to 3 ns
       slow). The top cannot pad them because its pins lie under the slices,
       and buffers after the kit update (2.3 times the area of delay cells)
       would break the 10% hold budget on their own.
     - serious
     - One mean clock arrival for the whole design. The top's tree reaches
       each slice's clock pin early by the slice's internal latency, and the
       slice's SDC gives ``core_clk`` the trunk's source latency, so only the
       residual skew is padded (Budgets). Capture on the falling edge was
       not taken, because it leaves about 0.45 ns of setup on the 4.0 ns
       budget.
     - flat timing across the hierarchy (slow and fast, hold on every
       ``fe_`` bit), hold-buffer area
     - passes on the routed levels with the top's ``fe_`` port buffers: flat ``fe_`` hold +0.095 ns fast (min RC) and +0.349 ns slow (max RC) on the release 1.1 layouts, against a margin of 0.05 ns; ECO layouts under row 24
   * - 2
     - Top utilization. With a 4,310 x 2,156 um die and 1,030 x 1,670 um
       slices, the top keeps 0.75 to 1.36 mm2 for about 0.34 mm2 of cells
       (27 to 45%) while the slice sits near 52%.
     - serious
     - The outline is solved with the slice's width and height as unknowns,
       so that both levels reach 52%. First estimate 4,260 x 2,130 um with
       1,017 x 1,662 um slices, solved again at RTL freeze. If no solution
       exists, the floorplan is revisited and the best figures recorded
       (Floorplan).
     - standard-cell utilization, both placed levels, in CI
     - passes at placement (slice 55.3%, top 55.4% with the ``fe_`` band row, release 1.1 layouts)
   * - 3
     - Last word of the sample window. With 1,024 samples stored, word 255
       waits for sample 1024, which never arrives, so indices 1020 to
       1023.75 read the previous transmit's word, or X after a reset.
     - serious
     - An acquisition takes 1,025 strobes. An index below 0 or with an
       integer part above 1023 masks the channel (Acquisition, Arithmetic).
     - ``window`` (indices -0.25, 0, 1022.75, 1023, 1023.25, 1024)
     - passes (window run)
   * - 4
     - Compound of length 1 after one of length 2. If the first transmit
       only writes, nothing is sent and the host waits forever. If the last
       one only adds, it adds the stale sums of the earlier compound.
     - serious
     - The old value is 0 on the first transmit and read from the bank on
       the others. The sum is written back on every transmit but the last,
       and the last one sends. L runs from 1 to 16 (Arithmetic).
     - ``compound`` (lengths 1, 2 and 16 back to back)
     - passes (compound run)
   * - 5
     - Read responses and voxel words in one output FIFO. A register read in
       the last pass with ``host_out_ready`` low takes the place counted for
       a voxel in flight, and that voxel is lost. Even with room, a bare
       response word between voxel words shifts every later voxel by one.
     - serious
     - ``host_out`` carries framed packets, a slab packet with its header and
       read responses with theirs. Responses wait in their own queue until
       the slab packet ends, and a full queue holds ``host_in_ready`` low
       (interface description, Ordering). Row 20 completes this fix.
     - ``packets``, ``stall``
     - passes (packets and stall runs)
   * - 6
     - Host reset alone in the middle of a packet. A write header has
       reached the decoder when ``host_rst_n`` is asserted. After release
       the next header is taken as the missing data word, and framing stays
       wrong from then on.
     - serious
     - The host reset, passed into the core domain, clears the decoder and
       the response queue. A write takes effect only when its data word is
       decoded (Resets).
     - ``resets`` (each domain at every word of a packet and in each cycle
       of a crossing)
     - passes (resets run)
   * - 7
     - A stalled slot replays a voxel through the delayed issue counter, so
       its sum is added and sent twice.
     - minor
     - A valid bit travels down the pipeline with every voxel, so a stalled
       slot writes and sends nothing (Compound sequence).
     - ``stall``
     - passes (stall run)
   * - 8
     - ``seq_start`` can fall in any of the four cycles of a strobe period,
       which moves sample 0 by up to 0.75 sample between compounded
       transmits.
     - minor
     - Counting starts at the first strobe at or after the window opens
       (Acquisition). Row 18 corrects the remaining phase.
     - ``phases``
     - passes (phases run)
   * - 9
     - A register written during a pass changes the datapath between voxels.
       The element mask spans four words, so a pass can see half of an
       update.
     - minor
     - The datapath reads shadow copies that are loaded when a compound is
       armed (Compound sequence).
     - ``midwrite``
     - passes (midwrite run)
   * - 10
     - The root gates' opening latency can lose the first samples after
       idle, and closing at the end of issue loses the voxels in flight.
     - minor
     - The gates open when a compound is armed, ``seq_ready`` rises only once
       they are open, and they close when the last voxel word is in the
       output FIFO (Compound sequence, steps 2 and 7).
     - ``idle``, idle power
     - idle run passes; idle power 11.6% of full load at the slow corner on gate-level activity of the frozen routed netlists, 12.1% on revision B's (run record "Host link resets and idle power at the slow corner")
   * - 11
     - ``sg13g2_a221oi_1`` is banned by the kit update, and no allowed cell
       has its function.
     - minor
     - The ECO splits it into ``sg13g2_a22oi_1`` and ``sg13g2_nor2b_1``.
     - equivalence of the ECO netlist with the frozen one
     - passes: 182 splits in the slice and 123 at the top, each ECO netlist proved equal to the frozen one (``make equiv-slice-eco``, ``make equiv-top-eco``)
   * - 12
     - The plan misquoted the bank's timing. The 0.97 ns setup is on
       ``A_MEN`` and ``A_WEN``, hold reaches 1.38 ns at a 0.6 ns clock slew,
       and a 1 ns clock lead at slow shrinks to about 0.45 ns at fast.
     - minor
     - Corrected figures. The bank clock leads by 1.0 to 1.5 ns at slow with
       a slew of at most 0.2 ns, and the read path and the hold into the
       bank keep at least 0.3 ns at every corner (Budgets).
     - sign-off timing at the slow and fast corners, with the bank paths
       quoted in the run records
     - passes: bank read path 2.50 ns slow, hold into the banks 0.34 ns fast (slice) and 0.372 ns (top, the flow's report) on the release 1.1 layouts
   * - 13
     - Each delay cell that the kit update removes costs about 2.3 times its
       area in buffers.
     - minor
     - All hold cells together stay under 4% of cell area in the frozen
       design (Budgets).
     - hold-buffer area, frozen and ECO layouts
     - passes on the routed levels: 1.86% (slice), 0.15% (top); ECO 2.30% (slice) and 0.26% (top)
   * - 14
     - A 101 um band along the slice's south edge cannot hold the 960 input
       and staging flops with their load multiplexers at 52%.
     - minor
     - The write staging sits in the south end of the logic column
       (Floorplan).
     - placement density map of the slice
     - passes: the 769 staging cells of the routed slice lie 8 to 389 um above its south edge (median 151 um), measured on its final DEF
   * - 15
     - The outline was sized from a netlist before the scan swap, which adds
       14.5 um2 to each flop.
     - minor
     - Sizing counts every flop as its scan twin (Floorplan).
     - standard-cell utilization on the scan-swapped placement
     - passes at placement
   * - 16
     - 4,310 x 2,156 um is not exactly 2:1.
     - minor
     - An exact 2:1 outline on the site grid (Floorplan).
     - floorplan check in CI
     - passes in CI
   * - 17
     - The transmit delay includes the distance from the virtual source to
       the aperture. Take a source 10 mm behind the aperture and a voxel
       20 mm deep below source and element. The element fires at
       ``seq_start``, so the echo returns after 40 mm, at sample 649. The
       plan adds 30 mm and 20 mm and reads sample 812, 162 samples late.
       ``WINDOW`` cannot remove it because it also delays the capture, and
       the error differs between sources, so compounded transmits miss each
       other too.
     - serious
     - ``seq_start`` is defined as the firing of the first element, and every
       source has a signed time correction ``CORR`` that is added to the
       transmit delay (Arithmetic). In the example CORR is -10 mm, so the
       delay comes to 40 mm, sample 649 counted from ``seq_start``.
     - ``workload`` (each source with ``CORR`` set to minus its distance to
       the aperture)
     - passes (workload run)
   * - 18
     - The phase between the window opening and the strobe is lost. In
       transmit A the window opens on a strobe, in transmit B one cycle
       after one, so B's sample 0 is taken 3 cycles late. An echo 400 cycles
       after the opening lies at index 100 in A and 99.25 in B, but both
       read index 100. The 30 ns error is 54 degrees at 5 MHz and changes
       from transmit to transmit.
     - serious
     - Each slice records its strobe phase phi_k and subtracts it, in
       quarter samples, from the gather index of the following pass
       (Acquisition, Arithmetic).
     - ``phases`` (each phase, and slices with different phases)
     - passes (phases run)
   * - 19
     - A core reset alone cuts a packet. The host sends a write, and
       ``core_rst_n`` is pulsed after its header has been accepted. The host
       sees only back-pressure and holds the data word valid. When
       ``host_in_ready`` rises, the cleared decoder takes that word as a
       header, and if its bits 15 to 14 are ``10`` the next packet's header
       is written to a register.
     - serious
     - The input framer on ``host_clk`` marks the first word of every packet
       and is cleared only by ``host_rst_n``. After a core reset the decoder
       drops words until a marked first word (Resets).
     - ``resets`` (core reset after a write header, data word held valid);
       ``cutreset`` in revision B's testbench
     - passes (resets run); with the host capturing ``host_in_ready`` through 4 ns, the ``cutreset`` run fails on release 1.2's RTL, whose host link releases 1.0 to 1.3 share, since the pin falls between ``host_clk`` edges, and revision B, whose ports follow the other domain's reset at the second edge of their own clock, passes it (run record "Host link resets and idle power at the slow corner")
   * - 20
     - Read responses and the slab header take output FIFO room that issued
       voxels need. The last pass starts with ``host_out_ready`` low and 8
       free words, and the sequencer, counting voxels only, issues 8. Before
       the slab header is written a queued response takes 2 words and the
       header 1, so 8 voxels meet 5 places. The slice pipeline cannot stop,
       and 3 voxels are lost.
     - serious
     - Before the first voxel of the last pass is issued, the block finishes
       a response already begun, writes the slab header and holds further
       responses until the slab packet ends. A voxel is then issued only at
       a slot boundary where the FIFO has room for it and for every voxel in
       flight (Compound sequence, step 6).
     - ``stall`` (heavy back-pressure, a read in the first cycles of the
       last pass)
     - passes (stall run)
   * - 21
     - The throughput figure leaves out the readout pass. ``pass_cycles``
       ran from the end of acquisition to ``seq_ready``, which the last pass
       never raises, and only that pass can stall. With an 8-word FIFO and a
       place freed about 35 cycles after issue, it would take
       8,192 x 35 / 8 = 35,840 cycles against 32,832 while the figure still
       passed.
     - serious
     - ``pass_cycles`` covers both passes. The last one ends when its last
       voxel word is transferred on ``host_out`` with ``host_out_ready``
       held high (Compound sequence, Throughput).
     - ``workload`` (``FIGURE pass_cycles``)
     - passes (workload run, 32,804 cycles)
   * - 22
     - The ``fe_`` port-buffer band pushed the slices north. A band row with
       a 10 um keep-out moves them by 3.78 + 10 = 13.78 um, which takes
       4,304 x 13.78 = 59,311 um2 of rows from the top band and gives back
       15,532 um2 under the slices, so the top goes from 56.6% to 59.9%
       placed, beyond its floorplan window. A band abutting the slices puts
       its rail on the slices' own.
     - serious
     - One full-width band row taken from the south core margin, a row below
       the slices, so the slices stay where the outline put them. Its rails
       are fed from the TopMetal1 straps in the channels and at the ends of
       the core (Floorplan).
     - top utilization and floorplan checks, sign-off's grid, routing and
       electrical checks
     - passes: slices at 11.34 um as at RTL freeze, top 55.4% placed on the release 1.1 layouts (window 47 to 57%), sign-off grid, routing and electrical pass on the routed top
   * - 23
     - The frozen-layout table of the ECO sign-off could not hold logic,
       macros or the grid as planned. Each ``a221oi`` split adds a cell and a
       net, so logic and netlist fail on it, placement fails on every
       removed cell, no kept item covers the macros, and the kept layers
       compare signal wires too, so Metal5 in the slice and TopMetal1 at the
       top cannot be listed.
     - serious
     - The ECO configurations keep ports, pins, pin order, outline, clock
       tree and logic, with the points behind the split instances
       excepted by name, and
       compare only the layers without signals (TopMetal1 in the slice,
       TopMetal2 at the top), starting from the frozen database. A project
       check compares the macro origins and the supply shapes on Metal1,
       Metal5 and TopMetal1 with the frozen database.
     - the ECO configurations' frozen check and the macro and supply check,
       each seen to fail on a bad input
     - slice ECO and top ECO: macro and supply check passes; sign-off's frozen check passes at both levels, the removed cells read only for the start and the points behind the splits (321 and 554, traced from the split cells) excepted; ``make check-eco-except`` fails on a list one point off
   * - 24
     - The top ECO could sign off with banned cells in every slice. The top
       sees a slice only through its views and GDS, so with the frozen
       slice's views about 565 ``buf_1`` hold cells a slice pass unseen. The
       slice's clock latency also moves under the new capacitance, against
       a flat ``fe_`` hold of 3 ps.
     - serious
     - The slice ECO signs off first, its views are written from the ECO
       slice one corner a session, and the top ECO names those views, that
       GDS and the slice ECO's sign-off report. Flat timing after the ECO
       uses the updated rules at max and min RC, ``fe_`` hold is padded at
       the top's port buffers, and a project check finds no banned cell in
       either final netlist (Budgets, Kit update in the integration notes).
     - banned-cell check, flat timing on the ECO layouts, the top ECO's
       levels check
     - slice ECO: no banned cell left, SIGNOFF PASS; top ECO: no banned cell among 65,817 instances, flat ``fe_`` hold +0.085 ns fast after the ECO against 0.05 ns (release 1.1), SIGNOFF PASS with the levels check reading the slice ECO's PASS
   * - 25
     - The hold-cell budget assumed delay cells that the frozen design does
       not use. The flow keeps delay cells out from synthesis on, and hold
       repair inserts ``buf_1``, which grows 1.25 times to ``buf_2``, not 2.3
       times.
     - minor
     - The budget is stated for ``buf_1`` hold cells, counted by the names
       that hold repair gives them (Budgets).
     - hold-buffer area on the frozen and ECO layouts
     - passes: frozen 1.86% (slice) and 0.15% (top) of cell area, ECO 2.30% and 0.26%; the rebuilt frozen top holds no delay cell (row 33)
   * - 26
     - Removals accepted on global routes would fail at sign-off. Global
       routes read the accumulator's clock branch 0.3 to 0.4 ns late, and
       the flow's extraction reads the top's worst path about 0.23 ns kinder
       than sign-off's maximum RC, so a removal kept at +0.5 ns on global
       routes lands near zero and the final repair puts the buffer back.
     - serious
     - Global routes only shortlist. Each change is timed on the frozen
       layout's extracted wires with the updated rules and kept with 0.5 ns
       of setup beyond the flow's measured offset to sign-off (Kit update).
     - the recovery report of each ECO level on extracted wires, the whole
       sign-off of both ECO levels
     - passes: the top kept 784 of 3,688 candidates (4,790 um2) with at least 1.028 ns of setup through every changed net on the flow's extraction (0.688 ns less the measured offset) and none missing a guard after the final route; both ECO levels give SIGNOFF PASS (setup +0.748 and +0.230 ns)
   * - 27
     - The hold guard left out the bank hold budget. Paths into the
       accumulator banks are budgeted at 0.3 ns of hold at every corner,
       and removing a buffer on an address, data, mask or enable net takes
       30 to 60 ps, which breaks the budget while sign-off's 0 ns still
       passes.
     - serious
     - The cones into the bank pins are kept out of recovery, and the bank
       hold is reported on the ECO layout (Kit update).
     - the recovery report's bank-pin hold, the bank-path report of the ECO
       top
     - passes at slow and fast: hold into the bank pins after recovery 0.888 and 0.406 ns at the top, 1.004 and 0.402 ns in the slice, on the flow's extraction; the typical corner is not reported
   * - 28
     - A removal was judged only through the removed cell. A buffer that
       shields a critical net puts its side loads back on the driver, and
       fanout buffers exist for a fanout limit that no size changes.
     - serious
     - A change is judged at its driver over every load of the merged net,
       with the slew, load and fanout limits, and fanout buffers are not
       candidates (Kit update).
     - the recovery report by class, sign-off's electrical check
     - passes: each candidate judged at its driver and every load of the merged net, 1,257 of the top's repair buffers kept for the fanout limit; sign-off's electrical check passes on both ECO levels
   * - 29
     - Nothing held the top to its share of the slice-boundary budget.
       Removing repeaters on the 2.2 mm ``vox_``, ``cfg_``, ``acq_`` runs or
       the ``sum_`` returns could use 8 of the 9.7 ns and still show 0.5 ns
       of slack.
     - serious
     - The cones between the top's boundary registers and the slice pins
       are kept out of recovery (Kit update).
     - the recovery report's boundary figures, flat timing of the ECO
       design by boundary class
     - passes: the boundary nets are untouched by recovery; on the rebuilt layouts flat timing of the ECO design passes every class (``fe_`` hold +0.074 ns, broadcast +0.349 ns, ``sum_`` +0.225 ns fast; setup +0.286 ns slow), and ``make check-top-share-eco`` gives the top 4.334 ns of the 5.6 ns on ``vox_``, ``cfg_`` and ``acq_``, 2.700 ns on the synchronized ``core_rst_n`` (6.065 ns before the top's reset branch) and 2.897 ns on the ``sum_`` returns (run record "Trunk repeaters and the slices' reset branch")
   * - 30
     - The bank clock slew budget of 0.2 ns was stated in no SDC, so the
       clock-slew check printed a skip and nothing held the trees to it.
     - serious
     - Both SDCs limit every clock path to 0.2 ns in every mode, and the
       check fails without a limit (Clocks).
     - clock-pin slew on the frozen and ECO layouts at every corner and
       mode
     - passes: with repeaters on the top's trunk legs over 700 um (the fourth attempt; two earlier fixes and a wider routing rule were taken back), the worst clock pin reads 0.158 ns frozen and 0.173 ns after the ECO at slow, every level, corner and mode (run records "Clock slew limit and the kit's Liberty" and "Trunk repeaters and the slices' reset branch")
   * - 31
     - The frozen levels were signed off on the platform's Liberty
       (revision 0.1.3), while the flow implements with the kit's (0.1.4).
       On the kit's, the frozen top missed setup by 0.017 ns on
       ``scan_en`` into ``u_slice0``.
     - serious
     - Every configuration names the Liberty that the flow implements
       with. The top drives each slice's ``scan_en`` pin from the earliest
       stage of its chain within reach (Test).
     - whole sign-off of both frozen levels
     - passes: on the kit's Liberty both frozen levels give SIGNOFF PASS, slice +1.371 ns and top +0.241 ns of setup (the top was -0.017 ns before the fix)
   * - 32
     - The kit's extra DRC rules had never run at the top, because both top
       configurations leave them out for run time.
     - minor
     - They run once on each top GDS, each in a run of its own
       (``make drc-extra-top``, ``make drc-extra-top-eco``,
       ``make drc-extra-top-eco2``).
     - sign-off's drc check with the extra rules on
     - passes: 862 rules and no marker on the rebuilt frozen top's GDS (3,700 s) and on the rebuilt ECO top's (4,152 s), one rule group at a time (run record "Trunk repeaters and the slices' reset branch"), and on the functional ECO's top (3,012 s, ``make drc-extra-top-eco2``, run record "Functional ECO: convergent rounding")
   * - 33
     - The frozen top's routed-stage repair set no don't-use list, so it
       left 51 delay cells that the other stages keep out.
     - minor
     - The routed-stage repair takes the same don't-use list.
     - the frozen top's netlist, hold-buffer area
     - passes: no delay cell in the rebuilt frozen top; hold cells 0.15% of its cell area
   * - 34
     - A define in the RTL and a new output rule in the locked testbench
       would break release 1.1. The workload runs at ``OUT_SHIFT`` 3, where
       A = 20 (2.5) gives 2 under the new rule while the testbench and the
       locked expected file give 3, so about one voxel in 16 fails. Editing
       the testbench fails the lock, and a define in the design description
       would compare release 1.1's netlists with half-even RTL.
     - serious
     - ``rtl/``, ``tb/``, ``tests/cases/`` and ``design.json`` stay as in
       release 1.1. The RTL change, the testbench's new rule with its
       rounding run, and the case files that the model writes for the new
       rule are patches in ``eco/`` that make applies to a copy, and
       ``vbf_top_eco2`` has its own design description (Functional ECO).
     - sign-off's lock and release 1.1's four configurations at the new
       head; the patched testbench run on release 1.1's RTL
     - passes: the patched testbench fails on release 1.1's RTL (rounding run 19,200 errors, workload 400, ``make check-eco2-bench-release11``) and passes on the patched RTL; in the release 1.2 run (commit ``83f91f8``) the lock passes and release 1.1's four configurations give SIGNOFF PASS on layouts byte-equal to release 1.1's
   * - 35
     - The patch might not fit the area left after the kit-update ECO. The
       top is at 56.93%, 521 to 602 um2 under the window's 57%, a cone with
       its own 16-way selects costs 420 to 450 um2, and buffers on the
       loaded accumulator bits add up to 145 um2. The kit-update ECO's
       recovery has already taken what its guards allow.
     - serious
     - The patch is sized from both revisions' synthesis on the updated
       kit before any layout. The cone reuses the routed nets of the same
       function, the shifter's bit 0 and the existing select of bit S-1
       among them, and keeps every tapped net within the fanout limit.
     - the sizing in the run record, ``make check-utilization-eco`` on
       ``vbf_top_eco2``
     - passes: the cone adds 30 cells (290.2 um2) and removes 2 (21.8 um2), +268.5 um2 net against 577.6 um2 of headroom; ECO utilization 56.96% (run record "Functional ECO: convergent rounding")
   * - 36
     - The frozen comparison as first written fails on layers and
       placement. The router moves neighbouring wires and trunk legs, so
       Metal5 and TopMetal1 cannot be listed, and a start cell that repair
       resizes or legalization moves counts against placement.
     - serious
     - TopMetal2 alone is kept under layers. Unchanged cells are locked
       while the new ones are legalized, and the except list is written
       from the ECO script's record of removed, resized and moved cells and
       the changed register, each with its reason.
     - sign-off's frozen check of ``vbf_top_eco2``, ``make
       check-eco2-except``
     - passes: SIGNOFF PASS of ``vbf_top_eco2`` with placement and logic kept, 2 removed cells and 1 register under except, no start cell moved or resized
   * - 37
     - Clamp edges above SHIFT 8 cannot be reached. The sums of 16
       transmits lie between -16,777,216 and 16,769,024, and clamping at
       SHIFT 9 needs a sum beyond -16,777,472 or 16,776,960.
     - minor
     - The rounding run checks the clamp edges at SHIFT 1 to 8 (compounds
       of 1, 1, 1, 1, 2, 3, 5 and 9 transmits) and full-scale values at
       SHIFT 9 to 15, and the specification states that the clamp cannot
       act above SHIFT 8 (Arithmetic).
     - the patched testbench's rounding run
     - passes: the rounding run checks 32 cases a shift at every shift from 1 to 15 and passes on the patched RTL; the full scale of 16 transmits is checked at shift 9 only, at 10 to 15 that of one transmit (bench time)
   * - 38
     - Release 1.1's release run did not judge sign-off's lock item,
       because its clean checkout lay away from the locked files, where the
       item is not applicable.
     - minor
     - The release run is made from a clean checkout placed where the lock
       is found, so that the lock is judged in the same run.
     - the release run of release 1.2
     - passes: the release 1.2 run from a clean checkout of ``83f91f8`` beside the locked files judged the lock in all five configurations, and it passed (run record "Functional ECO: convergent rounding", Release 1.2 run); the release 1.3 run of ``6c69a48`` judged it in all seven, passing (run record "Revision B", Release 1.3 run)
   * - 39
     - Neither level holds spare cells, so no later fix can be made in
       metal alone, and the top after both ECOs has little area left for
       them.
     - minor
     - None in releases 1.0 to 1.2. Revision B implements both levels
       again with spares (rows 40 to 45).
     - rows 40 to 45
     - closed by revision B for the chip's next revision; releases 1.0 to 1.2 keep the limitation
   * - 40
     - A spare flop with its clock tied is an unclocked register. A
       ``dfrbpq_1`` with its clock on a ``tielo`` gives one unclocked
       register pin in ``check_setup``, which no constant or case analysis
       clears. The slice's placement stage stops on any such finding, and
       sign-off's ``constrained`` item fails in every mode at both levels.
     - serious
     - Each spare flop is an ordinary sink of the nearest gated clock
       branch, with D tied low and its reset held asserted, in every other
       cluster. The spare check accepts a flop's clock pin on a clock net
       and nothing else of a spare (Revision B).
     - the placement stage's ``check_setup`` after the spares, sign-off's
       ``constrained`` item of ``vbf_slice_b`` and ``vbf_top_b``, the spare
       check
     - passes: 17 spare flops in the slice and 13 at the top, each on a gated clock branch; the placement stage's ``check_setup`` found nothing and ``constrained`` passes in every mode of both B runs (SIGNOFF PASS, run record "Revision B")
   * - 41
     - The 150 um reach cannot be met for the ``fe_`` port buffers. The top
       has no rows between the band row and the band above the slices, so
       the 772 port buffers lie at least 1,701 um from any cluster, and
       their flat hold is the thinnest margin of the design.
     - serious
     - Once the port buffers are fixed at the clock-tree stage, single
       spares with their tie cells go into the band's gaps about every
       150 um. The reach rule covers the logic outside the band.
     - the spare check at the top, with the band's spares apart; flat
       timing of revision B
     - passes: 29 band spares at the top, ``buf_2`` and ``inv_2`` in turn, each with its tie cell in the next gap; flat ``fe_`` hold of revision B +0.090 ns against 0.05 ns (``make checks-b``)
   * - 42
     - The slice's reach and the area budget do not agree. A cluster with
       its tie cells is about 190 um2, a reach of 100 um over the slice's
       logic column needs about 42 of them (2.3% of its cell area), and the
       revision may already be near the window's 57% without spares.
     - serious
     - A reach of 150 um at both levels and a flop in every other cluster.
       Where they conflict the window holds, then the reach, and area is
       recovered at its cause in three attempts before a reach miss is
       listed with its figure.
     - the spare check's reach and area, the utilization at placement of
       both B levels
     - slice passes: 34 clusters, reach 136.5 um, 1.60% of cell area, 56.48% at placement; top open (miss): with the reset change the window leaves room for 18 clusters, reach 286.8 um with 27.76% of its logic cells beyond 150 um, 56.95% at placement (run record "Host link resets and idle power at the slow corner")
   * - 43
     - The floorplan and scan check rejects unscanned flops, so any spare
       flop fails it as a flop not swapped and off every chain.
     - minor
     - The checks leave the spares out by name, and the spare check fails
       on a spare in a chain.
     - the floorplan and scan check of both B levels in CI, the spare
       check's damaged inputs
     - passes: ``make check-placement-b`` with the spares left out by name; ``make check-spares-b-bad`` fails a spare flop put on a scan net and one named in a chain at both levels
   * - 44
     - The slice's testbench runs on the released top. The slice
       configuration's bench is the top-level testbench on ``rtl/top``,
       which rounds half up, so the patched testbench fails there (400
       workload errors, as on release 1.1's RTL).
     - minor
     - Both B design descriptions take the testbench and the top-level RTL
       from release 1.2's patched copy.
     - the function checks of ``vbf_slice_b``
     - passes: the whole run of ``vbf_slice_b`` on the patched testbench passes ``design``, ``bench`` (13 items), ``coverage`` and ``mutants``, and CI runs these checks
   * - 45
     - Spare density against a fix of release 1.2's size. That patch added
       30 cells, and within 150 um of a cell lie one or two clusters of
       about 12 gates.
     - minor
     - None in this release beyond a second ``a21oi`` in each cluster, since
       ``a21oi`` and ``a21o`` made a third of that patch. The next release's
       metal-only ECO uses the spares of ``vbf_top_b`` and shows whether the
       mix and density serve.
     - the next release's metal-only ECO
     - open
