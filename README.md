# Mothallah-VBF

Mothallah-VBF is the volumetric delay-and-sum beamformer block of a
row-column 3D ultrasound ASIC, built on IHP SG13G2 and clocked at 100 MHz.
For each transmit it stores 1,025 samples of each of its 64 receive channels.
Every voxel is the sum over the 64 channels of the sample at that channel's
round-trip delay, interpolated to an eighth of a sample. Up to 16 transmits
are compounded before each slab of 8,192 voxels goes to the host. Four identical receive
slices (`vbf_slice`, a hardened partition holding four sample banks) sit in
a row along the south edge. The top level (`vbf_top`) holds the host link,
the register file, the voxel sequencer, the transmit-delay pipeline, the
slice adder and a compound accumulator with four more banks.

![Routed top level: the four slices in a row along the south edge, the top's
banks on the north edge and its logic in the band between](doc/images/vbf_top_routed.png)

The current release is 1.3 (commit `6c69a48`). It adds revision B
(`vbf_slice_b`, `vbf_top_b`): release 1.2's function built again from
synthesis on the updated kit with spare cells at both levels, as a drop-in
for release 1.2 in the chip's next revision. Release 1.2 (commit `83f91f8`)
stays the chip's current revision: its top, `vbf_top_eco2`, rounds the
output word half to even by a functional ECO on the kit-update ECO's top,
with the kit-update ECO's slice. The release 1.3 run gave SIGNOFF PASS on
all seven configurations.

Since release 1.3, revision B mends how each clock domain's reset reaches
the other domain's ports: `host_in_ready`, `host_out_valid` and
`host_out_data` now change only at `host_clk` edges on a core reset, and
`seq_ready` and `seq_done` only at `core_clk` edges on a host reset
(specification, Resets). Its top was built again from synthesis with that
change, and both B levels give SIGNOFF PASS on the working build; no
release run has been made of them yet. The idle power target is now
measured at the slow corner on every layout. Revision B's top misses the
spare reach (Status).
The specification, interface, design review and integration notes
are in `doc/`, and the run records in `runs/`.

## Targets and results

Each figure comes from the run named in the last column. The whole
sign-off runs were recorded on the working build, with the slices at commits
`18928cc` (frozen) and `93c1857` (kit-update ECO) and the top at `14cdacc`
(frozen), `9f53bcd` (kit-update ECO) and `8b61a32` (functional ECO), and the
project's checks ran on the same layouts.
[`runs/signoff.csv`](runs/signoff.csv) holds the recorded sign-off figures
of all seven configurations, and the [index of run records](runs/README.rst)
names the record of each run. The release 1.3 run rebuilt every layout byte
for byte and gave the same figures. Its final DEFs equal the working build's
and, for the five earlier configurations, release 1.2's.

The revision B column comes from the whole sign-off runs of `vbf_slice_b`
and `vbf_top_b` with the reset change (recorded with `--record`) and `make
checks-b` on the working build, the layouts, runs and checks at commit
`2b8871c` (run record "Host link resets and idle power at the slow
corner"). Release 1.3's figures for revision B, before the reset change,
are in run record "Revision B". Idle power is judged at the slow corner on
every layout, with the typical figure beside it, from `make check-power`
and its ECO and B forms at commit `b91edad` or later on the same layouts.

| Target | Limit | Frozen | After the kit-update ECO | After the functional ECO (top) | Revision B | Run |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | slice PASS, top PASS | slice PASS, top PASS | PASS | slice PASS, top PASS | recorded whole runs at the commits above |
| Core clock, slow corner, 5% OCV, kit's Liberty | 10 ns | setup slack slice +1.371 ns, top +0.235 ns; hold +0.085 and +0.064 ns | setup +0.748 and +0.146 ns; hold +0.096 and +0.084 ns | setup +0.146 ns, hold +0.084 ns | setup +1.040 and +0.348 ns; hold +0.056 and +0.149 ns | whole sign-off |
| Flat timing across the hierarchy | slack not negative, 0.05 ns of hold at every slice boundary class | setup +0.368 ns slow; `fe_` hold +0.079 ns, broadcast +0.358 ns, `sum_` +0.066 ns fast | setup +0.286 ns slow; `fe_` hold +0.074 ns, broadcast +0.349 ns, `sum_` +0.225 ns fast | setup +0.287 ns slow; `fe_` hold +0.073 ns, broadcast +0.349 ns, `sum_` +0.224 ns fast | setup +0.271 ns slow; `fe_` hold +0.093 ns, broadcast +0.289 ns, `sum_` +0.300 ns fast | `make check-flat-timing`, `make check-flat-timing-eco`, `make checks-eco2` |
| Standard-cell utilization | 52% +- 5 points, at placement | slice 55.33%, top 55.4% after placement | frozen placement plus the cell area that the ECO adds: slice 56.58%, top 56.93% (routed 59.17% and 63.0%, no limit) | frozen placement plus the cell area that both ECOs add: 56.96% (routed 63.1%, no limit) | at placement with the spares: slice 56.48%, top 56.95% | `make check-utilization`, `make check-utilization-eco`, `make checks-eco2` |
| Clock-pin slew | 0.2 ns on every clock path | 0.158 ns worst (slice 0.158 ns, top 0.158 ns), every corner and mode | 0.173 ns worst (slice; top 0.167 ns) | 0.173 ns worst (the ECO slice) | 0.178 ns worst (top; slice 0.162 ns) | `make check-clock-slew`, `make check-clock-slew-eco`, `make checks-eco2` |
| The top's share of the slice boundary budgets | 5.6 ns (6.0 ns less 0.4 ns of reserve), slow | broadcast 4.132 ns, synchronized reset 2.606 ns, `sum_` returns 2.838 ns | 4.334, 2.700 and 2.897 ns | 4.333, 2.700 and 2.895 ns | 3.246, 2.849 and 2.907 ns | `make check-top-share`, `make check-top-share-eco`, `make checks-eco2` |
| Plain channels between slices | at most 50 um | 40.32 um | 40.32 um | 40.32 um | 40.32 um | `make check-channels` |
| Issue to slice adder register | at most 24 cycles | 23 cycles | 23 cycles (ECO netlists) | 23 cycles (netlists) | 23 cycles (netlists) | `make check-latency` |
| Slab pass | at most 32,832 cycles | 32,804 cycles | 32,804 cycles | 32,804 cycles | 32,804 cycles | testbench workload run in sign-off |
| Idle standard-cell power | at most 15% of full load, slow corner | 11.6% (8.345 of 71.739 mW); typical 11.9% | 11.5% (8.487 of 73.685 mW); typical 11.8% | 11.5% (8.487 of 73.698 mW, patched testbench); typical 11.8% | 12.1% (8.887 of 73.412 mW, revision B's testbench); typical 12.4% | `make check-power`, `make check-power-eco`, `make checks-eco2`, `make checks-b` |
| Hold buffers | under 10% of cell area (4% frozen) | slice 1.86%, top 0.40% | 2.30% and 0.78% | 0.78% | 2.24% and 1.75% | `make check-hold`, `make check-hold-eco` |
| Static IR drop | 3% per rail, 1.5% each level | summed 0.499% and 0.502% | summed 0.503% and 0.506% | summed 0.503% and 0.506% | summed 0.509% and 0.508% | sign-off `ir`, `make check-ir-sum` |
| Banned cells after the kit update | none | present in both levels | 0 and 0 | 0 | 0 and 0 | `make check-banned-cells` |
| Strict antenna deck | ratio 220 may stand | no gate fails, none stands between 200 and 220, both levels | the same, both levels | the same | the same, both levels | `make check-antenna-strict`, `make check-antenna-strict-eco` |
| Cells at synthesis | slice about 15,000, top about 16,000 | 13,858 and 20,350 | 14,345 and 20,507 on the updated kit | 20,694 (patched RTL, updated kit) | 13,749 and 20,667 (high effort, updated kit, reset change) | sign-off `size` |
| Spare cells | every logic cell within 150 um of a cluster | none | none | none | slice 34 clusters, reach 136.5 um, 1.60% of cell area; top 18 clusters and 29 band spares, reach 286.8 um (miss), 0.68% | `make check-spares-b` |

## Status

All seven configurations give SIGNOFF PASS with the release bars in the
release 1.3 run, `lock` passing in each. Since then revision B's top has
been built again with the reset change, and both B levels give SIGNOFF PASS
in whole runs on the working build (run record "Host link resets and idle
power at the slow corner"); no release run has been made of that change.
The project's checks pass on the frozen layouts, after the kit update,
after the functional ECO and on revision B, but for revision B's spare
reach at the top (below). The
RTL, frozen at commit `6221480`, passes every testbench run, as do the
netlists of both levels (sign-off `gatesim`), and coverage and mutants pass
at both levels. Both levels go from synthesis through scan, clock trees,
routing and fill to GDS with no routing or DRC violation. The kit's extra
DRC rules (862) leave no marker that sign-off counts on any of the four top
GDS files, revision B's included.

These items are open or known limitations, and the design review lists
every finding with its status:

- Revision B's top misses the spare reach: its farthest logic cell is
  286.8 um from a cluster against 150 um, and 27.76% of its logic cells lie
  beyond 150 um. With the reset change the utilization window (57.0% at
  placement, spares counted) leaves room for 18 clusters, where about 55
  would reach everywhere (release 1.3 had 25). `make check-spares-b` fails
  on it, so `make checks-b` and `make signoff` do too, and CI runs only the
  slice's spare check with the damaged inputs of both levels (run record
  "Host link resets and idle power at the slow corner", Layout).
- The reset change needs each reset to last three `host_clk` plus four
  `core_clk` periods (100 ns at 50 and 100 MHz, against 40 ns before), and
  no shorter reset is tested. Releases 1.0 to 1.3 keep the old behaviour,
  in which a host that captures `host_in_ready` through part of its budget
  can count a word that the block dropped; release 1.2, the chip's current
  revision, holds no spares for a metal fix (specification, Resets).
- Revision B's top closes sign-off timing with settings of its own: its
  routed repair extracts with the tech LEF's cut resistances and aims for
  0.5 ns of setup, and two clock buffers are resized on the routed design
  for sign-off's port-register skew (run record "Host link resets and idle
  power at the slow corner", Timing of the rebuilt top).
- The idle power check's slow analysis scales the extracted capacitance by
  sign-off's 1.12 rather than reading it from sign-off, and its parasitics
  keep the flow's via resistances.
- Releases 1.0 to 1.2 hold no spare cells, so a fix of those releases
  cannot be made in metal alone (integration notes, Hand-off).
- Whether revision B's spare mix and density serve a fix of release 1.2's
  size is left to the next release's metal-only ECO (design review).
- The rounding run checks the full scale of a 16-transmit compound at shift
  9 only and that of one transmit at shifts 10 to 15, since seven more
  16-transmit compounds would take the testbench far past its 40 s (run
  record "Functional ECO: convergent rounding", What went unchecked).
- Sign-off's `electrical` check applies no clock-path transition limit, so
  the project's clock-pin slew check is the only judge of that limit (run
  record "Clock slew limit and the kit's Liberty").

## Releases

| Release | Commit | What it was | Run record |
| --- | --- | --- | --- |
| 1.0 | `a401ef8` | The frozen design and its kit-update ECO. SIGNOFF PASS on all four configurations, and every project check passed but the ECO top's utilization (57.4%). | [ECO sign-off against the frozen start](runs/eco-signoff.rst), Release run |
| 1.1 | `4d8e67c` | Every layout rebuilt under the 0.2 ns clock-path slew limit and the frozen levels signed off on the kit's own Liberty, with repeaters on the top's trunk, a reset branch into the slices and area recovery in the kit-update ECO. SIGNOFF PASS on all four configurations and every project check passing. | [Trunk repeaters and the slices' reset branch](runs/top-trunk-reset.rst), Release 1.1 run |
| 1.2 | `83f91f8` | The functional ECO that rounds half to even (`vbf_top_eco2`). SIGNOFF PASS on all five configurations with the lock judged and passing, and every project check passing. | [Functional ECO: convergent rounding (release 1.2)](runs/functional-eco.rst), Release 1.2 run |
| 1.3 | `6c69a48` | Revision B (`vbf_slice_b`, `vbf_top_b`) with spare cells on the updated kit. SIGNOFF PASS on all seven configurations with the lock judged and passing; every project check passing but the B top's spare reach (255.1 um, a listed miss). | [Revision B](runs/revision-b.rst), Release 1.3 run |

How each release run was made is given in the index of run records
(Release runs).

## Building and testing

The project needs the machine's installed tools: the sign-off command
`signoff`, the synthesis, place-and-route, equivalence and simulation tools,
OpenROAD for pictures, Verilator, Python 3 and the IHP SG13G2 kit under
`$PDK_ROOT`. The flow's own tools, their versions, commands and options are
in [`tools/`](tools/README.rst). The RTL is in `rtl/`, the bit-exact
reference model in `model/`, the self-checking testbench in `tb/`, the
layout scripts in `flow/` and the constraints in `constraints/`.

| Command | What it does |
| --- | --- |
| `make place-slice` | slice from RTL to detailed placement |
| `make place-top` | top to detailed placement, with the slice's abstract |
| `make route-slice gds-slice` | slice through routing and GDS |
| `make route-top gds-top` | top through routing and GDS |
| `make b-source` | revision B's sources: the functional ECO's patched copy with the reset patches of `eco/` applied, and the top's constraints with the revision's lines |
| `make b-layouts` | both levels of revision B, from synthesis to GDS, with their spares |
| `make check-b-bench-release12` | revision B's testbench on release 1.2's RTL, where its `cutreset` run must fail |
| `make checks-b` | the project's checks on revision B, with the spare check |
| `make checks` | the project's own checks on the frozen layouts (scan, reset, latency, utilization, channels, hold cells, idle power, clock slew, flat timing, the top's share, supply feeds, IR sum, strict antenna deck) |
| `make signoff` | every layout, both ECOs' and revision B's included, then the whole sign-off of all seven configurations, one at a time, with the project's checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars and cannot record) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, frozen, after the kit-update ECO, after the functional ECO and of revision B, with the patches, the changed masks and the spare-cell maps, under `build/handoff` (integration notes, Hand-off) |
| `bash .ci/run` | the landing checks |

Each flow stage writes a database under `build/` and is redone only when
the content of its inputs changes. The targets that build and check the ECO
levels are given in the integration notes (Kit update, Functional ECO), and
those of single runs, such as the kit's extra DRC rules, in the index of run
records.
