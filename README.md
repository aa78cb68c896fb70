# Mothallah-VBF

Mothallah-VBF is the volumetric delay-and-sum beamformer of a row-column 3D
ultrasound ASIC, on IHP SG13G2 at 100 MHz. It stores 1,025 samples of each of
64 receive channels per transmit, sums the 64 channels at every voxel's
round-trip delay with eighth-sample interpolation, compounds up to 16
transmits and sends each 8,192-voxel slab to the host. Four identical receive
slices (`vbf_slice`, a hardened partition with four sample banks each) sit
along the south edge, and the top level (`vbf_top`) holds the host link,
register file, voxel sequencer, transmit-delay pipeline, slice adder and a
compound accumulator with four more banks.

![Routed top level: the four slices in a row along the south edge, the top's
banks on the north edge and its logic in the band between](doc/images/vbf_top_routed.png)

**Release 1.2 is commit `83f91f8`** (`runs/functional-eco.rst`, section
"Release 1.2 run"). It rounds the output word half to even (convergent
rounding) instead of half up, as a functional ECO on the kit-update ECO's
final top, configuration `vbf_top_eco2`. The released `rtl/`, `tb/`,
`tests/cases/` and `design.json` are unchanged. The RTL change, the
testbench's new rule with its rounding run and the new case files are
patches in `eco/` that make applies to a copy. The patch adds 30 cells and
removes 2 (+268.5 um2), and no start cell moves. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of `83f91f8`, placed beside
the locked files so that sign-off's `lock` item was judged, with an empty
build folder and an empty HOME, exited 0 after 2 h 45 min: SIGNOFF PASS with
the release bars on all five configurations, `lock` passing in each, and
every project check passing on the frozen, the kit-update ECO and the
functional ECO layouts. `make handoff` then wrote all 81 files, with
the views of the functional ECO, its patches and its changed masks, and the
MANIFEST names `83f91f8`. Release 1.1 was commit `4d8e67c` (`runs/top-trunk-reset.rst`) and release
1.0 commit `a401ef8` (`runs/eco-signoff.rst`).

## Targets and results

Figures come from the runs named in the last column; `runs/` has each record
and `runs/signoff.csv` the recorded sign-off figures of all five
configurations. The recorded whole sign-off runs were made on the working
build, the slices at commits `18928cc` (frozen) and `93c1857` (ECO), the top
at `14cdacc` (frozen), `9f53bcd` (ECO) and `8b61a32` (functional ECO), and
the project's checks on the same layouts. The release run rebuilt every
layout byte for byte (final DEFs equal to the working build's and, for the
four earlier configurations, to release 1.1's) and gave the same figures.

| Target | Limit | Frozen | After the kit-update ECO | After the functional ECO (top) | Run |
| --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | slice PASS, top PASS | slice PASS, top PASS | PASS | whole runs with `--record`, `runs/clock-slew-liberty.rst`, `runs/eco-recovery.rst`, `runs/top-trunk-reset.rst`, `runs/functional-eco.rst` |
| Core clock, slow corner, 5% OCV, kit's Liberty | 10 ns | setup slack slice +1.371 ns, top +0.235 ns; hold +0.085 and +0.064 ns | setup +0.748 and +0.146 ns; hold +0.096 and +0.084 ns | setup +0.146 ns, hold +0.084 ns | whole sign-off |
| Flat timing across the hierarchy | slack not negative, 0.05 ns of hold at every slice boundary class | setup +0.368 ns slow; `fe_` hold +0.079 ns, broadcast +0.358 ns, `sum_` +0.066 ns fast | setup +0.286 ns slow; `fe_` hold +0.074 ns, broadcast +0.349 ns, `sum_` +0.225 ns fast | setup +0.287 ns slow; `fe_` hold +0.073 ns, broadcast +0.349 ns, `sum_` +0.224 ns fast | `make check-flat-timing`, `make check-flat-timing-eco`, `make checks-eco2` |
| Standard-cell utilization | 52% +- 5 points, at placement | slice 55.33%, top 55.4% after placement | frozen placement plus the cell area that the ECO adds: slice 56.58%, top 56.93% (routed 59.17% and 63.0%, no limit) | frozen placement plus the cell area that both ECOs add: 56.96% (routed 63.1%, no limit) | `make check-utilization`, `make check-utilization-eco`, `make checks-eco2` |
| Clock-pin slew | 0.2 ns on every clock path | 0.158 ns worst (slice 0.158 ns, top 0.158 ns), every corner and mode | 0.173 ns worst (slice; top 0.167 ns) | 0.173 ns worst (the ECO slice) | `make check-clock-slew`, `make check-clock-slew-eco`, `make checks-eco2` |
| The top's share of the slice boundary budgets | 5.6 ns (6.0 ns less 0.4 ns of reserve), slow | broadcast 4.132 ns, synchronized reset 2.606 ns, `sum_` returns 2.838 ns | 4.334, 2.700 and 2.897 ns | 4.333, 2.700 and 2.895 ns | `make check-top-share`, `make check-top-share-eco`, `make checks-eco2` |
| Plain channels between slices | at most 50 um | 40.32 um | 40.32 um | 40.32 um | `make check-channels` |
| Issue to slice adder register | at most 24 cycles | 23 cycles | 23 cycles (ECO netlists) | 23 cycles (netlists) | `make check-latency` |
| Slab pass | at most 32,832 cycles | 32,804 cycles | 32,804 cycles | 32,804 cycles | testbench workload run in sign-off |
| Idle standard-cell power | at most 15% of full load | 11.9% (10.322 of 86.616 mW) | 11.8% (10.467 of 88.834 mW) | 11.8% (10.468 of 88.849 mW, patched testbench) | `make check-power`, `make checks-eco2` |
| Hold buffers | under 10% of cell area (4% frozen) | slice 1.86%, top 0.40% | 2.30% and 0.78% | 0.78% | `make check-hold`, `make check-hold-eco` |
| Static IR drop | 3% per rail, 1.5% each level | summed 0.499% and 0.502% | summed 0.503% and 0.506% | summed 0.503% and 0.506% | sign-off `ir`, `make check-ir-sum` |
| Banned cells after the kit update | none | present in both levels | 0 and 0 | 0 | `make check-banned-cells` |
| Strict antenna deck | ratio 220 may stand | no gate fails, none stands between 200 and 220, both levels | the same, both levels | the same | `make check-antenna-strict`, `make check-antenna-strict-eco` |
| Cells at synthesis | slice about 15,000, top about 16,000 | 13,858 and 20,350 | 14,345 and 20,507 on the updated kit | 20,694 (patched RTL, updated kit) | sign-off `size` |

## Status

- Specification, interface, design review table and integration notes are
  in `doc/`. The RTL is frozen at commit `6221480`, and the specification
  derives the die outline (4,324.32 x 2,162.16 um, slices of
  1,027.20 x 1,685.88 um) from 52% utilization at freeze.
- RTL (`rtl/`), bit-exact reference model (`model/`) and self-checking
  testbench (`tb/`): all runs pass on the RTL and on both netlists
  (sign-off `gatesim`); coverage and mutants pass at both levels.
- Layout (`flow/`, `constraints/`): both levels go from synthesis through
  scan, clock trees, routing, fill and GDS with no routing or DRC violation.
- The project's own checks (`make checks`, `make checks-eco`,
  `make checks-eco2`) pass on the routed layouts, frozen, after the kit
  update and after the functional ECO: scan shift through all 42 chains,
  the four-state reset check, latency, utilization, channels, hold cells,
  idle power on gate-level activity, the clock-pin slew, flat timing on
  sign-off's parasitics with the boundary hold margins, the top's share of
  the slice boundary budgets, the slice's supply feeds, the summed IR drop
  and the strict antenna deck.
- Kit update (`flow/eco/`): `make kit-eco` writes the updated kit,
  `make eco-slice` and `make eco-top` apply it to the frozen layouts with
  area recovery (`make recovery-candidates` reports the candidates), and
  `make signoff-eco` signs both off and runs the project's checks on them
  (`make checks-eco`). Neither level holds a banned cell, each ECO netlist
  is proved equal to its frozen one, and sign-off's comparison with the
  frozen layout passes at both levels (`make eco-except`,
  `make check-eco-except`).
- Functional ECO (`eco/`, `flow/eco/eco2.mk`, `flow/eco/top_eco2.tcl`):
  `make eco2-source` applies the patches to a copy, `make eco2-top` builds
  the patched top on the kit-update ECO's routed database,
  `make signoff-top-eco2` signs it off and `make checks-eco2` runs the
  project's checks on it. The patched testbench fails on release 1.1's RTL
  (`make check-eco2-bench-release11`), and CI runs the patched revision's
  function checks beside release 1.1's.
- Hand-off (`make handoff`): GDS, LEF, Liberty of each corner, netlist, SPEF
  of each corner and SDC of each mode for both levels, frozen, after the
  kit-update ECO and after the functional ECO, with the kit-update script,
  the patches, the functional ECO's script and the list of changed masks
  (integration notes, Hand-off).
- Sign-off's `electrical` check does not apply a clock-path transition
  limit (its timer ignores it), so the project's clock-pin slew check is the
  only judge of that limit.
- The kit's extra DRC rules (`make drc-extra-top`, `make drc-extra-top-eco`,
  `make drc-extra-top-eco2`)
  passed on the frozen, the kit-update ECO's and the functional ECO's top
  GDS: 862 rules, no marker that sign-off counts (`runs/top-trunk-reset.rst`,
  `runs/functional-eco.rst`).
- Known limitation: neither level holds spare cells, so no later fix can be
  made in metal alone, and the top after both ECOs has about 300 um2 left
  inside its utilization window (integration notes, Hand-off).
- Open: the rounding run checks the full scale of a 16-transmit compound at
  shift 9 only, and at shifts 10 to 15 the full scale of one transmit, since
  seven more 16-transmit compounds would take the testbench far past its
  40 s. The ten bench runs take 34 s on an idle machine and went over 40 s
  once on a loaded one, where sign-off printed a note.

## Building

The project needs the machine's installed tools: the sign-off command
`signoff`, the synthesis, place-and-route, equivalence and simulation tools
named in `tools/README.rst`, OpenROAD for pictures, Verilator, Python 3 and
the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
| --- | --- |
| `make place-slice` | slice from RTL to detailed placement |
| `make place-top` | top to detailed placement, with the slice's abstract |
| `make route-slice gds-slice` | slice through routing and GDS |
| `make route-top gds-top` | top through routing and GDS |
| `make checks` | the project's own checks (scan, reset, latency, utilization, channels, hold cells, idle power, clock slew, flat timing, supply feeds, IR sum, strict antenna deck) |
| `make signoff` | every layout, both ECOs' included, then the whole sign-off of all five configurations, one at a time, with the project's checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `SIGNOFF_FLAGS=--release` applies the release bars, and cannot record) |
| `make checks-eco` | the same checks, the IR sum and the ECO's own checks on the ECO layouts of both levels, with the updated kit (`runs/eco-checks.rst`) |
| `make recovery-candidates` | the area-recovery candidates of both ECO levels by class, on sign-off's parasitics (`runs/eco-recovery.rst`) |
| `make eco2-top`, `make signoff-top-eco2`, `make checks-eco2` | the functional ECO of release 1.2 on the kit-update ECO's top, its whole sign-off and the project's checks on it (`runs/functional-eco.rst`) |
| `make drc-extra-top`, `make drc-extra-top-eco`, `make drc-extra-top-eco2` | the kit's extra DRC rules on the frozen, ECO and functional ECO top GDS, each in a run of its own (over an hour each) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, frozen, after the kit-update ECO and after the functional ECO, with the patches and the changed masks, under `build/handoff` (integration notes, Hand-off) |
| `make cap-preview` | the frozen layouts timed flat and alone under the kit update's wire capacitance (after `make check-flat-timing`) |
| `bash .ci/run` | the landing checks |

Each flow stage writes a database under `build/` and is redone only when the
content of its inputs changes.
