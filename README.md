# Osorno-TEQ

Osorno-TEQ is the fractionally spaced turbo equalizer and 32APSK demapper of a
DVB-S2X gateway receiver, built from RTL to GDS in ASAP7 at 1.125 GHz. Four
identical lanes each equalize one overlapping segment of a short frame, first
with a linear MMSE pass and then, once the LDPC decoder's LLRs return, with soft
interference cancellation. The top level distributes samples, merges LLRs,
loads coefficient sets, and holds a register ring node, the memory BIST
controller and an IEEE 1149.1 TAP.

![Routed lane of the gated build at b1c761f](runs/teq_lane_final.png)

The routed lane of the gated build at b1c761f (run record *Power recovery*,
section Lane without insertion balancing), drawn by `make
lane-final-picture`: units in colour, the three SRAMs, and the 26 spare
groups on their grid.

## Status

Release 3.0 is the full-layer revision: revision 1's function (STATUS bit 1,
the a-priori framing error, REVISION 1) in the base RTL, and at least 5% less
power at both levels. **It is not signed off. Release 2.2 stays the last
signed-off release.** What stands, from the runs of this revision (run record
*Power recovery*):

- Revision 1 is ordinary RTL in the splitter and the register block, and the
  locked testbench passes all 12 runs on it.
- 54 clock gates (15 in each lane beside its 42 older ones, 39 at the top)
  hold 1,455 more flops in each lane and 2,713 at the top. Each gated bank
  has a check that fails on a wrong enable, clock or dropped gate.
- Both gated lanes meet the power goal: 46.05 mW (d8a5cce) and 46.22 mW
  (b1c761f) at TT in pass 2, against 47.3 and release 2.2's 49.83. Neither
  passes sign-off, both because of the clock tree: the builder counts a
  clock gate as a macro sink. With its insertion balancing the gated banks
  came early and one scan path missed hold by 7.4 ps at FF (and two spare
  flops the clock slew limit, with BUFx6f leaves); without it the port
  registers spread 52.3 ps around their mean (limit 44.45) and the shift
  output missed by 103 ps. The lane's gates are to come off the builder's
  tree as the top's do.
- The gated top's flow closes through global route (setup +0.8 ps, hold
  +10.0 ps) with its gates hung on the register tree, but its post-route ECO
  left the gated registers up to 120 ps late once it removed the leaves'
  pads. The ECO's balancing now counts them, which brought the trial's
  timing after the clock pass to release 2.2's (setup -30.6 ps, hold
  -24.2 ps), but its setup repair then stopped with `GRT-0703`, whose cause
  is not yet found. The candidate top (on the first gated lane's views) ran
  the same ECO without it, to setup +21.3 ps and hold +13.7 ps in the flow's
  view after its second pass, with its clock latency about 200 ps above
  release 2.2's; the session ended there, so the top has no final database
  and no sign-off.
- `runs/signoff.csv` still holds release 2.2's rows. `tb/pending` lists the
  lane's two tree misses, record at both levels and the top's power goal.

Open items stand in `tb/pending` and under Open work below.

## Targets

Release 3.0's column gives the sign-off of the gated lane built at b1c761f,
and of the first gated lane (d8a5cce) where the two differ; the top has no
release 3.0 figures until it is built to sign-off.

| target | limit | release 2.2 | release 3.0 | run |
|---|---|---|---|---|
| power, lane, pass 2 at TT | 47.3 mW (this revision) | 49.83 mW | 46.22 mW (d8a5cce: 46.05) | lane sign-off, b1c761f |
| power, top with lanes | 208.2 mW (this revision) | 219.2 mW | not yet built | |
| throughput, steady state | 1,700 cycles a frame | 1,700 | 1,700 (`bench_frame_cycles`) | bench, test=workload |
| a-priori path, read to scaled estimate | 11 cycles | 9 | 9 | RTL latencies |
| memory BIST, March C- on 14 SRAMs | 20,000 cycles, failing SRAM named | 2,654 on the netlists, 3,105 through the TAP | 3,105 through the TAP on the RTL (bench) | bench tap_bist, bist_fault |
| lane setup, every mode and corner | 0 ps | +15.6 ps | +43.9 ps in func at SS; shift output -103.3 ps (d8a5cce: +32.9, +49.7) | lane sign-off, b1c761f |
| lane hold, every mode and corner | 0 ps | +7.0 ps (FF) | +4.8 ps (d8a5cce: -7.4 ps at FF on one scan path) | lane sign-off, b1c761f |
| lane clock slew at TT | 60 ps | 42.3 ps | 45.1 ps (d8a5cce, BUFx6f leaves: 65.1 ps) | lane sign-off, b1c761f |
| lane port skew | 44.45 ps | 36.7 ps | 52.3 ps at SS (d8a5cce: 18.2 ps) | lane sign-off, b1c761f |
| top setup and hold | 0 ps | +12.9 ps, hold +11.1 ps (FF) | global route +0.8 ps, hold +10.0 ps (trial on 2.2's lane views) | run record, gated top |
| top port skew, clock slew | 44.45 ps, 60 ps | 13.9 ps, 37.4 ps | not yet built | |
| flat timing, both levels | 0 ps | SS +12.9 ps, FF hold +5.6 ps (realigned check on 2.2's build) | not yet built | `make verify-sta` |
| static IR drop | lane 0.8%, top 1.6% | lane 0.33%, top 1.48% | lane passes | lane sign-off, b1c761f |
| SLVT share | at most 32% a level | lane 24.8%, top 15.1% | lane 23.4% (d8a5cce) | power breakdown |
| lane outline | 2:1 at 53%, die 24,000 to 24,400 um2 | 24,390 um2 | 24,390 um2 | lane sign-off, b1c761f |
| scan chains | 16 a lane, 8 at the top, within 5% | 16 of 474, 8 of 475 to 476 | lane 16 of 480 | `make lane-chains` |
| spare groups and REVISION ties | release 2.1's grid and count | 26 a lane, 20 at the top, 16 ties | 26 a lane (650 cells) | lane picture |
| coverage | 90% lines and branches | top 98.4/98.1%, lane 97.8/97.7% | top 98.55/98.41%, lane 97.90/97.95% | sign-off coverage |
| mutants | sign-off's bars | pass | top 28/30 and 19/20, lane 28/30 and 20/20 | sign-off mutants |
| flow margins, setup and hold | kept | lane 0 and 20 ps, top 0 and 10 ps | unchanged | flow configurations |
| sign-off | SIGNOFF PASS at both levels | both, with `--release` | not yet | |

## Releases

| release | commit | change | verdict | build |
|---|---|---|---|---|
| 1.0 | f330928 | the lane | lane signed off | `make signoff` at f330928 |
| 2.0 | d074726 (files of cba23d2) | both levels | SIGNOFF PASS, both, `--release` | `make signoff` at d074726 |
| 2.1 | 241fc5c (row of c7dbbf6) | spare cells, REVISION ties, lanes that count a-priori beats | SIGNOFF PASS, both, `--release` | `make signoff` at 241fc5c |
| 2.2 | 6eff99e's ECO on 2.1, one run at 5f481e2 | revision 1 in metal | SIGNOFF PASS, ECO, `--release` | `make signoff` at 5f481e2 |
| 3.0 | not yet released | revision 1 in the base RTL, clock gates, clock trees | not signed off | |

The runs of releases 2.0 to 2.2 are in the run record *Releases 2.0 to 2.2*.

## Open work

- The lane's clock gates off the builder's macro tree and on the register
  tree, as at the top; then the lane's sign-off with `--record`.
- The gated top's post-route ECO to its end (`GRT-0703` stopped it on the
  trial without scan repeaters, not on the candidate), the top's latency,
  then its sign-off with `--record`; then one `make signoff` from a clean
  checkout with an empty build folder and `signoff run --release` at both
  levels, and release 3.0's base fingerprint.
- The enable logic of the clock gates is not observed by scan, since
  `test_mode` opens every gate in capture (review row H14).
- The older gates of release 2.x (canceller, demapper, FFE, gain, LLR FIFO,
  filter and demap sets) have no check beside them.
- The scan repeaters of lanes 2 and 3 are placed by the flow, but the router
  still picks their layers (about half of lane 2's return on M2).

## Build and test

```
make test                        # reference model, every testbench run on the RTL, unit benches, ECO script tests
make unit-datapath unit-lane unit-top regs-unit  # unit benches
make ci                          # lock, design, bench, coverage and mutants, the lane through placement, early sign-off
make -j3 formal-mutants          # SBY proofs of the top's surviving mutants, and two controls that must fail
make signoff                     # both levels from a clean checkout to GDS, sign-off, the netlist checks and the views
make views                       # hand-off views of both levels into build/views
make power-breakdown LEVEL=teq_lane DIR=build/signoff/teq_lane   # power by group, unit, Vt and held registers
make verify-sta                  # flat timing of both levels with sign-off's parasitics
make eco-check-base              # a built base against the fingerprint in runs/
make eco-layout ECO_PATCH=FILE   # a metal-only ECO of a netlist patch on the built base's routed top
make spare-area                  # spare groups, cells and area of each level
```

`make signoff` rebuilds every level from a clean checkout and runs sign-off,
the project's netlist checks and the views; it fails at its end unless both
levels pass. At release 2.2 it took 3 h 32 min on eight threads for the base.
It runs outside CI. A lane's detailed route needs about 20 GB, so two routes
side by side with a top's ECO overran the machine's 47 GB once.

Tools needed:

- `signoff`, the installed sign-off command
- OpenROAD-flow-scripts with OpenROAD and OpenSTA, platform asap7 (`FLOW_HOME`)
- Yosys with `read_slang`
- Verilator 5 and Icarus Verilog
- SymbiYosys (`sby`) with ABC's PDR engine
- Python 3 with pytest, and KLayout's Python module (`PYTHON_EXE`)

## Repository

| folder | contents |
|---|---|
| `rtl/` | the lane `teq_lane`, the top `osorno_teq` and their units; wrappers in `rtl/common` |
| `tb/` | the locked top-level testbench and its SRAM models, and `tb/pending` |
| `model/`, `tests/` | the reference model, generated cases, unit benches and the ECO scripts' made cases |
| `constraints/` | SDC for both levels and all four modes |
| `flow/`, `eco/` | the flow's Tcl and ORFS configurations; the metal-only ECO scripts |
| `signoff/`, `designs/` | sign-off configurations with the locked limits, and the design descriptions |
| `scripts/` | the project's own checks: floorplan, SLVT share, bumps, netlist checks, power breakdown |
| `doc/` | specification, plan, interface, design review and integration notes |
| `runs/` | the run table, run records, `signoff.csv` and layout pictures |
