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

**Release 1.0 is commit `a401ef8`.** One `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of it, with an empty build folder, rebuilt every level
from the RTL to GDS, the kit update and both ECO levels included, and gave
SIGNOFF PASS under the release bars for all four configurations
(`vbf_slice`, `vbf_top`, `vbf_slice_eco`, `vbf_top_eco`), with
`signoff/pending` empty and no `tb/pending` (`runs/eco-signoff.rst`).
Neither ECO level holds a banned cell. Every project check passed on the
frozen design, and every one on the ECO design but one: the top's
utilization after the ECO, taken on its frozen placement with the updated
kit's cells, is 57.4% against the specification's 52% +- 5 points. No ECO
step can change that figure, since the outline is fixed and the ECO places
only its own new and resized cells, so it stays a listed miss and
`make signoff` ends with an error on that check alone. By the project's own
bar the design after the ECO is therefore signed off by the sign-off
command but not on every project target. `make handoff` builds every view
of both levels, frozen and after the ECO, at the release commit.

## Targets and results

Figures come from the runs named in the last column; `runs/` has each record
and `runs/signoff.csv` the recorded sign-off figures of all four
configurations. Every figure below was given again by the release run,
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
`a401ef8` with an empty build folder (`runs/eco-signoff.rst`), which rebuilt
the frozen layouts of commit `2318f92` (RTL frozen at `6221480`) and their
ECO byte for byte as the earlier clean runs of `87512e9` (frozen,
`runs/closure.rst`) and `1497c58` (ECO, `runs/eco-checks.rst`) had.

| Target | Limit | Frozen | After the ECO | Run |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS, release bars | slice PASS, top PASS | slice PASS, top PASS | `make signoff SIGNOFF_FLAGS=--release` at `a401ef8`, `runs/eco-signoff.rst` |
| Core clock, slow corner, 5% OCV | 10 ns | setup slack slice +1.532 ns, top +0.070 ns; hold +0.095 and +0.098 ns | setup +0.667 and +0.157 ns; hold +0.070 and +0.065 ns | whole sign-off |
| Flat timing across the hierarchy | slack not negative, 0.05 ns of hold at every slice boundary class | setup +0.395 ns slow; `fe_` hold +0.126 ns, broadcast +0.353 ns, `sum_` +0.241 ns fast | setup +0.355 ns slow; `fe_` hold +0.066 ns fast | `make check-flat-timing`, `make check-flat-timing-eco`, `runs/flat-timing.rst` |
| Starting standard-cell utilization | 52% +- 5 points, at placement | slice 55.3%, top 55.7% after placement (outline sized to 52.0% and 51.9%) | the frozen placement with the ECO's cells: slice 56.37%, top 57.4%, a listed miss (routed 58.95% and 63.4%, no limit) | `make check-utilization`, `make check-utilization-eco`, `runs/eco-signoff.rst` |
| Plain channels between slices | at most 50 um | 40.32 um | 40.32 um | `make check-channels` |
| Issue to slice adder register | at most 24 cycles | 23 cycles | 23 cycles (ECO netlists) | `make check-latency` |
| Slab pass | at most 32,832 cycles | 32,804 cycles | 32,804 cycles | testbench workload run in sign-off |
| Idle standard-cell power | at most 15% of full load | 12.2% | 12.0% | `make check-power`, `runs/idle-power.rst` |
| Hold buffers | under 10% of cell area (4% frozen) | slice 1.48%, top 0.37% | 1.93% and 0.65% | `make check-hold`, `make check-hold-eco` |
| Static IR drop | 3% per rail, 1.5% each level | slice 0.030%, top 0.474%, summed 0.500% and 0.502% | slice 0.030%, top 0.48%, summed 0.507% and 0.510% | sign-off `ir`, `make check-ir-sum`, `runs/ir-drop.rst` |
| Banned cells after the kit update | none | slice 3,480, top 8,236 | 0 and 0 | `make check-banned-cells` |
| Cells | slice about 15,000, top about 16,000 | 13,858 and 20,350 at synthesis; 18,097 and 29,347 placed | 14,345 and 20,507 at synthesis on the updated kit; 18,373 and 29,678 placed | sign-off `size` |

## Status

- Specification, interface, design review table and integration notes are
  in `doc/`. The RTL is frozen at commit `6221480`, and the specification
  derives the die outline (4,324.32 x 2,162.16 um, slices of
  1,027.20 x 1,685.88 um) from 52% utilization at freeze.
- RTL (`rtl/`), bit-exact reference model (`model/`) and self-checking
  testbench (`tb/`): all nine runs pass on the RTL and on both netlists
  (sign-off `gatesim`); coverage and mutants pass at both levels.
- Layout (`flow/`, `constraints/`): both levels go from synthesis through
  scan, clock trees, routing, fill and GDS with no routing or DRC violation.
- The project's own checks (`make checks`) all pass on the routed layouts:
  scan shift through all 42 chains, the four-state reset check, latency,
  utilization, channels, hold cells, idle power on gate-level activity, flat
  timing on sign-off's parasitics with the boundary hold margins, the slice's
  supply feeds, the summed IR drop of both levels and the strict antenna
  deck. The clock-pin slew check is skipped with a printed reason, because
  no SDC sets a clock-path transition limit.
- Kit update (`flow/eco/`): `make kit-eco` writes the updated kit,
  `make eco-slice` and `make eco-top` apply it to the frozen layouts, and
  `make signoff-eco` signs both off and runs the project's checks on them
  (`make checks-eco`). Neither level holds a banned cell, each ECO netlist
  is proved equal to its frozen one, and sign-off's comparison with the
  frozen layout passes at both levels, with the removed cells read only for
  the start and the points behind the `a221oi` splits traced and excepted
  (`make eco-except`, `make check-eco-except`).
- Hand-off (`make handoff`): GDS, LEF, Liberty of each corner, netlist, SPEF
  of each corner and SDC of each mode for both levels, frozen and after the
  ECO, with the kit-update script (integration notes, Hand-off).
- Open: the top's utilization after the ECO (57.4% on the placement with
  the updated kit's cells, 0.4 points over the window; a listed miss, see
  `runs/eco-signoff.rst`), the kit's extra DRC rules at the top (turned off
  for their run time, as a release of over 10,000 cells does), and the 51
  delay cells of the frozen top's routed-stage repair (replaced by the ECO).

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
| `make signoff` | every layout, the ECO's included, then the whole sign-off of both levels and of both ECO levels, one at a time, with the project's checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `SIGNOFF_FLAGS=--release` applies the release bars, and cannot record) |
| `make checks-eco` | the same checks, the IR sum and the ECO's own checks on the ECO layouts of both levels, with the updated kit (`runs/eco-checks.rst`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, frozen and after the ECO, under `build/handoff` (integration notes, Hand-off) |
| `make cap-preview` | the frozen layouts timed flat and alone under the kit update's wire capacitance (after `make check-flat-timing`) |
| `bash .ci/run` | the landing checks |

Each flow stage writes a database under `build/` and is redone only when the
content of its inputs changes.
