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

The design is **not signed off**. `vbf_slice` gives SIGNOFF PASS on its
routed layout. `vbf_top` gives SIGNOFF OPEN: every check passes but one
electrical item, the buffer at each of the 772 `fe_` ports, which the
sign-off command looks for at the top while the slice buffers each of these
inputs beside its own pin. That item stays open in `signoff/pending` with a
'tool:' reason, and the project's own check `make check-partition-buffers`
stands in for it. After the kit-update ECO the slice gives SIGNOFF OPEN on
one item, the frozen logic comparison, which cannot read the cells that the
update removed (`runs/slice-eco.rst`). After its own ECO the top gives
SIGNOFF OPEN on the same frozen logic item and on the slice's OPEN run
(`runs/eco-top.rst`).

## Targets and results

Figures come from the runs named in the last column; `runs/` has each record,
and `runs/signoff.csv` the recorded sign-off figures of both levels. The
routed figures are from the layouts of commit `c012629` with the RTL frozen at
`6221480`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner, 5% OCV | 10 ns | setup slack slice +1.532 ns, top +0.253 ns; hold slack +0.095 and +0.078 ns | whole sign-off of each level |
| Flat timing across the hierarchy | slack not negative, hold margins of the specification | setup +0.558 ns slow, `fe_` hold +0.072 ns fast, with sign-off's parasitics (max RC slow, min RC fast) in func, idle and shift | `make check-flat-timing`, `runs/flat-timing.rst` |
| Starting standard-cell utilization | 52% | slice 55.3%, top 56.6% after placement (the outline is sized to 52.0% and 51.9%) | `make check-utilization` |
| Plain channels between slices | at most 50 um | 40.32 um | `make check-channels` |
| Issue to slice adder register | at most 24 cycles | 23 cycles | `make check-latency` |
| Slab pass | at most 32,832 cycles | 32,804 cycles | testbench workload run |
| Idle standard-cell power | at most 15% of full load | 12.3% (gate-level activity of the routed netlists, typical corner, extracted parasitics) | `make check-power`, `runs/idle-power.rst` |
| Hold buffers | under 10% of cell area (4% frozen) | slice 1.48%, top 0.23% | `make check-hold` |
| Static IR drop | 3% per rail, 1.5% each level | slice 0.03%, top 0.48% | whole sign-off of each level |
| Cells | slice about 15,000, top about 16,000 | 13,858 and 20,350 at synthesis | sign-off `size`, FRAC_BITS study |
| Banned cells after the kit update | none | slice 0 (3,480 frozen), top 0 (8,236 frozen) | `make check-banned-cells`, ECO sign-off of each level |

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
  utilization, channels, hold cells, idle power, flat timing and the slice's
  port buffers. The clock-pin slew check is skipped with a printed reason,
  because no SDC sets a clock-path transition limit.
- Kit update (`flow/eco/`): `make kit-eco` writes the updated kit and
  `make eco-slice` applies it to the frozen slice, which then holds no
  banned cell and meets timing at every corner under the new capacitance
  (setup +0.667 ns, hold +0.070 ns); its netlist is proved equal to the
  frozen one. `make eco-top` does the same for the top with the ECO
  slice's views (setup +0.157 ns, hold +0.065 ns, clock trees as frozen),
  and `make check-flat-timing-eco` times both ECO levels flat.
- Open: the `fe_` port-buffer item above, the slice ECO's frozen logic
  item, the top ECO's frozen logic and levels items, and the hand-off
  views.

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
| `make checks` | the project's own checks (scan, reset, latency, utilization, channels, hold cells, idle power, clock slew, flat timing, partition port buffers) |
| `make signoff` | the whole sign-off of both levels, then the project's checks |
| `make checks-eco` | the same checks, the IR sum and the ECO's own checks on the ECO layouts of both levels, with the updated kit (`runs/eco-checks.rst`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, frozen and after the ECO, under `build/handoff` (integration notes, Hand-off) |
| `make cap-preview` | the frozen layouts timed flat and alone under the kit update's wire capacitance (after `make check-flat-timing`) |
| `bash .ci/run` | the landing checks |

Each flow stage writes a database under `build/` and is redone only when the
content of its inputs changes.
