# Osorno-TEQ

Osorno-TEQ is the fractionally spaced turbo equalizer and 32APSK demapper of a
DVB-S2X gateway receiver, built from RTL to GDS in ASAP7 at 1.125 GHz. Four
identical lanes each equalize one overlapping segment of a short frame, first
with a linear MMSE pass and then, once the LDPC decoder's LLRs return, with soft
interference cancellation. The top level distributes samples, merges LLRs,
loads coefficient sets, and holds a register ring node, the memory BIST
controller and an IEEE 1149.1 TAP.

![Routed top built with the flow of 180952b](runs/osorno_teq_final_180952b.png)

The routed top built in a clean clone of af03e90 with the flow of 180952b
(run record *Derated lane views and threshold swaps*), drawn by
`make top-final-picture`: the four hardened lanes, the two coefficient
SRAMs at the west end, the top's units in the channel below the lanes, and
its spare cells. The lane's own picture is `runs/teq_lane_final.png`.

## Status

Release 3.0 is the full-layer revision: revision 1's function (STATUS bit 1,
the a-priori framing error, REVISION 1) in the base RTL, 54 more clock gates
for power, and three RTL repairs: a register read that meets a core reset
keeps its read data, MBIST_RESULT takes done, busy and the fail vector
together from one synchronized handshake, and the gated-bank checks stay
quiet in test mode.

Both levels were built by the steps of `make signoff` in one clean clone of
af03e90 at eight threads: the lane at af03e90, the top with the flow of
e372ac0 up to its ECO's threshold swaps, which ran again with the flow of
180952b. The base fingerprint ran at 5080b9a and the views with the code of
10463cb. The commits after 180952b change the BIST and TAP sheet and the
views' code; the lane's views for the top written by 10463cb's code are
byte-identical to those that the top was built on.
Figures are from the run record *Derated lane views and threshold swaps*.

- **Lane: SIGNOFF PASS** (28 checks passed): setup +19.9 ps (func, SS),
  shift output +17.2 ps, hold +10.1 ps (FF), port skew 15.1 ps, clock slew
  51.1 ps, IR drop 0.43%, 46.55 mW at TT in pass 2 against the goal of
  47.3 mW (release 2.2: 49.83).
- **Top: SIGNOFF PASS** (29 checks passed): setup +4.8 ps (func, capture
  and BIST at SS, `smp_tdata[43]` into the distributor), shift output
  +124.1 ps, hold +9.8 ps (FF), clock slew 37.1 ps, port skew 32.7 ps
  (func, FF), slew at the lanes' inputs at most 77.3 ps of their 100 ps
  limit, IR drop 1.38%, DRC clean, 201.05 mW at TT in pass 2 against the
  goal of 208.2 mW (release 2.2: 219.2). Its figures are recorded in
  `runs/signoff.csv`.
- **Flat timing passes** (`make verify-sta`): setup +4.8 ps and hold
  +23.0 ps at SS, hold +11.3 ps at FF; lane 0's credit counter, which
  missed by 53.7 ps on the earlier build, reads +34.6 ps. The lane's views
  now carry setup and hold values derated and taken at a 100 ps input
  transition, a limit that each lane input carries for the top's repair.
- On the final netlists the scan shift simulation passes through the lane's
  16 chains and the top's 72, the BIST simulation reads a fail vector of 0000
  and, with lane 2's statistics SRAM faulted, 0100, and the four-state reset
  check passes. Floorplan, chain and SLVT checks pass (lane 23.9%, top
  13.6%). `make views` passes on this build.
- Every unit bench, the locked testbench (12 of 12) and the four-state reset
  check pass on the RTL; each of the three repairs has a unit-bench test that
  failed on the RTL before it.
- `signoff run --release` was not run, so release 3.0 is not released.
  **Release 2.2 stays the last released design.**

Open items stand under Open work below; `tb/pending` is empty.

## Targets

Release 3.0's column gives the sign-off of both levels built in one clean
clone of af03e90 (run record *Derated lane views and threshold swaps*).

| target | limit | release 2.2 | release 3.0 | run |
|---|---|---|---|---|
| power, lane, pass 2 at TT | 47.3 mW (release 3.0's goal) | 49.83 mW | 46.55 mW | lane sign-off |
| power, top with lanes | 208.2 mW (release 3.0's goal) | 219.2 mW | 201.05 mW | top sign-off |
| throughput, steady state | 1,700 cycles a frame | 1,700 | 1,700 (`bench_frame_cycles`) | bench, test=workload |
| a-priori path, read to scaled estimate | 11 cycles | 9 | 9 | RTL latencies |
| memory BIST, March C- on 14 SRAMs | 20,000 cycles, failing SRAM named | 2,654 on the netlists, 3,105 through the TAP | 3,105 through the TAP (bench) | bench tap_bist, bist_fault |
| lane setup, every mode and corner | 0 ps | +15.6 ps | +17.2 ps (shift output at SS) | lane sign-off |
| lane hold, every mode and corner | 0 ps | +7.0 ps (FF) | +10.1 ps (FF) | lane sign-off |
| lane clock slew at TT | 60 ps | 42.3 ps | 51.1 ps | lane sign-off |
| lane port skew | 44.45 ps | 36.7 ps | 15.1 ps (SS) | lane sign-off |
| top setup and hold | 0 ps | +12.9 ps, hold +11.1 ps (FF) | +4.8 ps (SS), hold +9.8 ps (FF) | top sign-off |
| top port skew, clock slew | 44.45 ps, 60 ps | 13.9 ps, 37.4 ps | 32.7 ps (FF), 37.1 ps | top sign-off |
| flat timing, both levels | 0 ps | SS +12.9 ps, FF hold +5.6 ps (realigned check on 2.2's build) | SS +4.8 ps, hold +23.0 ps; FF hold +11.3 ps | `make verify-sta` |
| static IR drop | lane 0.8%, top 1.6% | lane 0.33%, top 1.48% | lane 0.43%, top 1.38% | sign-off at each level |
| SLVT share | at most 32% a level | lane 24.8%, top 15.1% | lane 23.9%, top 13.6% | `scripts/slvt_share.tcl` |
| lane outline | 2:1 at 53%, die 24,000 to 24,400 um2 | 24,390 um2 | 24,390 um2 | lane sign-off |
| scan chains | 16 a lane, 8 at the top, within 5% | 16 of 474, 8 of 475 to 476 | lane 16 of 479 to 480, top 8 of 489 to 490 | `make lane-chains`, `make top-chains` |
| coverage | 90% lines and branches | top 98.4/98.1%, lane 97.8/97.7% | passes at both levels | sign-off coverage |
| mutants | sign-off's bars | pass | pass at both levels | sign-off mutants |
| sign-off | SIGNOFF PASS at both levels | both, with `--release` | PASS at both levels, `--release` not run | `make signoff`'s steps in a clean clone |

## Releases

| release | commit | change | verdict | build |
|---|---|---|---|---|
| 1.0 | f330928 | the lane | lane signed off | `make signoff` at f330928 |
| 2.0 | d074726 (files of cba23d2) | both levels | SIGNOFF PASS, both, `--release` | `make signoff` at d074726 |
| 2.1 | 241fc5c (row of c7dbbf6) | spare cells, REVISION ties, lanes that count a-priori beats | SIGNOFF PASS, both, `--release` | `make signoff` at 241fc5c |
| 2.2 | 6eff99e's ECO on 2.1, one run at 5f481e2 | revision 1 in metal | SIGNOFF PASS, ECO, `--release` | `make signoff` at 5f481e2 |
| 3.0 | not yet released (layout of af03e90 and 180952b, views at 10463cb) | revision 1 in the base RTL, clock gates, clock trees, three RTL repairs, derated lane views | SIGNOFF PASS at both levels, flat timing passes; `--release` not run | `make signoff`'s steps in a clean clone of af03e90 |

The runs of releases 2.0 to 2.2 are in the run record *Releases 2.0 to 2.2*.
Release 2.2's metal-only ECO (patch check, held-nets route, splice,
line-end extension, fingerprint check) ran on a layout at 5f481e2. Its
general scripts stay in `eco/`, outside make test and make signoff, and
`make eco-test` runs their tests on made cases; revision 1's patches
themselves are at 5f481e2.

## Open work

- Release 3.0 needs `signoff run --release` at both levels on this build.
- 2,650 HB4xp67 hold buffers stand in the top's netlist (none in the
  lane's), although `DONT_USE_CELLS` bars `*xp*` cells; sign-off passes with
  them. Which repair step picks them was not examined.
- The enable logic of the clock gates is not observed by scan, since
  `test_mode` opens every gate in capture (review row H14).
- The scan repeaters of lanes 2 and 3 are placed by the flow, but the router
  still picks their layers; the third ECO pass repeats lane 2's two slowest
  scan inputs.
- The top's third ECO pass of 287fb1d stopped with `RSZ-0074` on an
  earlier build; its cause was not found. This build's ECO, with the third
  pass of 2d04b78, ran its three passes without it.

## Build and test

```
make test                        # reference model, every testbench run on the RTL, unit benches
make unit-datapath unit-lane unit-top regs-unit  # unit benches
make ci                          # lock, design, bench, coverage and mutants, the lane through placement, early sign-off
make -j3 formal-mutants          # SBY proofs of the top's surviving mutants, and two controls that must fail
make signoff                     # both levels from a clean checkout to GDS, sign-off, the netlist checks and the views
make views                       # hand-off views of both levels into build/views
make power-breakdown LEVEL=teq_lane DIR=build/signoff/teq_lane   # power by group, unit, Vt and held registers
make verify-sta                  # flat timing of both levels with sign-off's parasitics
make eco-check-base              # a built base against the fingerprint in runs/
make eco-layout ECO_PATCH=FILE   # a metal-only ECO of a netlist patch on the built base's routed top
make eco-test                    # the metal-only ECO scripts' tests on made cases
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
