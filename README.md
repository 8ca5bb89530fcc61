# Osorno-TEQ

Osorno-TEQ is the fractionally spaced turbo equalizer and 32APSK demapper of a
DVB-S2X gateway receiver, built from RTL to GDS in ASAP7 at 1.125 GHz. Four
identical lanes each equalize one overlapping segment of a short frame, first
with a linear MMSE pass and then, once the LDPC decoder's LLRs return, with soft
interference cancellation. The top level distributes samples, merges LLRs,
loads coefficient sets, and holds a register ring node, the memory BIST
controller and an IEEE 1149.1 TAP.

![Routed lane](runs/teq_lane_final.png)

## Status

**Not signed off.** The lane, `teq_lane`, gives SIGNOFF PASS in all four
modes. The top, `osorno_teq`, misses by two items in the latest run, one
`make signoff` in a clean clone at commit f257772 (eight threads; started at
a5fd011 and run again at f257772 once it landed, make keeping the lane's
flow and rebuilding the top from its floorplan; `runs/top_closure.rst`,
section Clean checkout at f257772):

- setup -2.5 ps at SS in func, capture and bist, 2 endpoints (`llr_ready`
  into the LLR merger), on a path that carries a 44 ps hold buffer on the
  input;
- clock slew 91.5 ps at TT against 60 ps on 3 pins, the far end of one clock
  leaf 115 um long.

Every other check passes at the top: hold (+12.6 ps), shift output
(+28.0 ps), electrical (now with the lanes' input pins checked), port skew
(39.6 ps), DRC, LVS, routing, the static drop (1.48% VDD, 1.40% VSS), the
rtl equivalence, bench, coverage and mutants. The verdict line is
`SIGNOFF FAIL osorno_teq (not signed off): 25 passed; failed: clocks,
electrical; open: slack, record; not applicable: lock, frozen, antenna,
rebuilt, faults`, where electrical failed only on its stale row in
`signoff/pending` (removed). Each miss stands in `signoff/pending` with its
figure and cause. The project's own checks on that run's netlists pass:
floorplan, SLVT share, four-state reset, scan shift through all 72 chains,
BIST, and flat timing once its script read the parasitics before the SDC
(commit bbb4fb8; the recipe's own run of it, with the script before, missed
by 3.5 ps and 4.6 ps on port paths, and stopped the recipe, so `make views`
ran next by hand in the same clone).

What changed since release 1.0 (commit f330928): the top's post-route ECO
runs in two routed passes with placement estimates under each extraction
(commits 595dd90, a5fd011); the lane's Liberty views give their input pins
the cell libraries' 320 ps slew limit, without which the top's flow left
spine nets into lane 3 at up to 3.8 ns and sign-off had no limit there to
check; the ECO splits wide nets whose routed loads break the slew limit
(f257772), and leaves clock nets alone (0a3d8d9, after the clean run's ECO,
in which the split found nothing to cut; 6d369aa then made the split read
load slews directly, checked only in a harness, where it cut the same nets);
flat timing reads the parasitics
before the SDC as well, so that its port budgets refer to a register chosen
on the extracted tree (bbb4fb8).

![Routed top, clean run at f257772](runs/osorno_teq_final.png)

The routed top of that run (the flow's final picture, `make
top-final-picture`). Figures below come from the clean run at f257772 unless
a row names another; bench figures come from the sign-off runs.

## Release 1.0

Commit f330928, built and checked by one `make signoff` from a clean
checkout (`runs/top_closure.rst`, section Clean checkout at f330928). It is
still the last release; the figures in this section are its own, and the
later run in Status above supersedes them. What it delivers and what it does
not:

- `teq_lane`: SIGNOFF PASS, and `signoff run --release` PASS. Signed off.
- `osorno_teq`: not signed off. `signoff run --release` on it gives
  SIGNOFF FAIL (25 passed; failed: drc on its stale pending row, slack,
  electrical and record, since a release allows nothing open). Open, each
  with its best figure:
  - top setup: -9.8 ps at SS in func, capture and bist, 6 endpoints
    (`llr_ready` into the LLR merger); the two-pass ECO after the release
    gives +13.5 ps in a scratch build;
  - top shift output setup: -3.8 ps (lane 3's `scan_out[59]`); two-pass:
    +32.3 ps;
  - top hold: -25.1 ps at FF (54 endpoints at the coefficient port) and
    -2.2 ps at TT; two-pass: +11.3 ps;
  - top slew: 2 pins over 320 ps at SS, worst 357.6 ps; two-pass: 55 pins,
    worst 353.1 ps;
  - flat timing of both levels (`make verify-sta`): setup -6.2 ps at SS,
    hold -31.4 ps at FF, the top's own misses, and -5.9 ps at FF on lane 1's
    `bus_room` return, which the top's own run does not show;
  - the top's row in `runs/signoff.csv`, written once the top passes.
- Closed at the top in this release: DRC (the M7 piece behind the second
  build's one marker is gone), LVS, routing, the static drop (1.48% and
  1.40% against 1.6%), port skew (34.1 ps), clock slew (43.6 ps), the rtl
  equivalence, bench, coverage and mutants.
- Built from the release run's databases by `make views` (in the same
  clone): for each level its GDS, LEF, final netlist, Liberty and SPEF at SS,
  TT and FF, an SDC for each of func, shift, capture and bist (all eight read
  back alone with the same figures), the pin order and the scan chain lists,
  and the top's BIST and TAP sequence. They are generated, not committed.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| throughput, steady state | 1,700 cycles a frame | 1,700 (`bench_frame_cycles`) | bench, test=workload |
| a-priori path, statistics read to scaled estimate | 11 cycles | 9 cycles | RTL latencies, `teq_lane_pkg` |
| memory BIST, March C- on 14 SRAMs | 20,000 cycles, failing SRAM named | 2,654 cycles on the final netlists, fail vector 0000 clean and 0100 with lane 2's statistics SRAM faulty; 3,105 through the TAP on the RTL | `make verify-bist` (clean run), bench tap_bist |
| lane setup and hold, SS, TT, FF, every mode | 0 ps | setup +11.1 ps (shift SS), hold +12.1 ps | clean run and release, lane sign-off |
| top setup, every mode | 0 ps | -2.5 ps (func, capture and bist at SS, 2 endpoints, `llr_ready` into the LLR merger); shift output +28.0 ps | clean run |
| top hold | 0 ps | +12.6 ps (FF), +22.5 ps (TT), +28.5 ps (SS) | clean run |
| top port skew | 44.5 ps | 39.6 ps (shift, FF) | clean run |
| top clock slew at TT | 60 ps | 91.5 ps on 3 pins of one leaf (`clknet_leaf_124_clk_regs`), every other pin within | clean run |
| top slew and capacitance | Liberty and SDC limits, and 320 ps at the lanes' inputs | none over; worst 293.9 ps at FF, 16.2 fF | clean run |
| flat timing, both levels with parasitics | 0 ps | SS: setup +4.9 ps, hold +28.5 ps; FF: setup +209.0 ps, hold +11.5 ps (the recipe's run, with the script before bbb4fb8: SS setup -3.5 ps, FF hold -4.6 ps) | `make verify-sta`, clean run's netlists, script of bbb4fb8 |
| lane static IR drop at pass-2 power | 0.8% (its share) | 0.36% (49.9 mW) | lane sign-off |
| top static IR drop | 1.6% (its share) | 1.48% VDD, 1.40% VSS | clean run |
| lane size, `FF_TAPS` = 4 | 54,000 cells planned (corrected from 27,000, review row C2) | 54,071 logic cells, 57,665 synthesized, 64,317 placed | runs/lane_rebuild |
| lane outline and utilization | 2:1 at 53% | 220.86 x 110.43 um (die_area goal 24,000 to 24,400 um2: 24,390), 55.5% routed | lane sign-off |
| top size, own logic | about 12,000 cells planned; sign-off's bar 36,000 | 17,141 logic cells, 18,491 synthesized, 26,771 placed; 233,425 over both levels | clean run |
| power, pass 2 at TT | none set | lane 49.9 mW, top 219.0 mW | clean run |
| lane pins | long edge facing the spine, spine order | all on the south edge in order | `make check-floorplan` |
| lane routing layers | M1 to M6 | M1 to M6, no router marker, DRC and LVS pass | lane sign-off |
| top outline and channels | wide rectangle, channels at most 12 um | 980.64 x 136.62 um, channels 10.15 to 10.26 um | `make top-check-floorplan` |
| top pins | wide ports south in bus order, ring and TAP west | as required; `rst_n` west of the middle (review row C3) | `make top-check-floorplan` |
| top routing and DRC | M1 to M7, no violation | no router marker, DRC (258 rules) and LVS pass | clean run |
| SLVT share | at most 32% a level | lane 24.8%, top 15.3% of their routed cells | `scripts/slvt_share.tcl`, clean run |
| scan chains, lane | 16, within 5% | 16 of 474 flops, lockup latch at each end; shift passes on the final netlists | `make verify-scan` |
| scan chains, top | 8, within 5% | 8 of 475 to 476 flops, 2 lockup latches; all 72 chains shift on the final netlists | `make verify-scan` (clean run) |
| four-state reset | no control output unknown | passes on the RTL and the final netlists | `make verify-reset-rtl verify-reset` (clean run) |
| coverage | 90% lines and branches | 98.4% lines, 98.1% branches (top); 97.8% and 97.7% (lane) | sign-off coverage |
| mutants | sign-off's bars | pass at both levels; the top's three survivors proved equal to the RTL by SBY | sign-off mutants, `make formal-mutants` |
| bump pitch | 50 um checkerboard | 20 x 3 bumps at 50 um, checked by `scripts/bumps.tcl` | `make top-bumps` |
| sign-off | SIGNOFF PASS at both levels | lane PASS; top FAIL (clocks and slack; record open) | clean run; lane `--release` passes in the release |

The planned lane size of 27,000 cells was an estimate that the first
synthesis corrected: every tap count from 4 to 7 gave 56,000 to 61,000 cells,
so `FF_TAPS` is 4, the count nearest the plan, and the planned size is the
synthesized one.

## RTL freeze

The RTL is frozen at commit 1a1bcd0. The last changes came from the runs of
the first routed top: per-region reset copies and spine slices (review row
C4, report line `u_lane3/rst_n -235.8 ps` after global route), the LLR
merger's port logic at the middle (row C5, `u_llr_merger/llr_last -140.8 ps`
after the clock tree), and the lane room rule as assertions. Coverage and
mutants run in CI. A later RTL change needs a reason from a report, a review
or a failing test.

## Open work

- Top setup: -2.5 ps at 2 endpoints from `llr_ready`, through a 44 ps hold
  buffer on that input. The ECO's setup repair stops on `scan_out[59]`,
  whose budget in the flow's SDC is 110 ps tighter than in sign-off's shift
  mode; giving the flow sign-off's budget there is the next change, not yet
  made.
- Top clock slew: one leaf of 25 registers 115 um long reads 91.5 ps at TT
  (another reaches 104 um and passes). The tree's leaf reach is not limited
  (`CTS_CLUSTER_DIAMETER` is unset), and the cause has not been read; a copy
  of the leaf's buffer on the same input net would cut it in two at the same
  depth. Not written.
- The ECO's leaf balancing has no check on the slew of a net whose pads it
  removes: in a scratch run from the release's global placement it removed
  1,291 pads, left a leaf at 705 ps and ended with hold at -87.3 ps
  (stopped).
- The lane views' 5 ps of optimism at FF on clock-to-output against flat
  timing (lane 1's `bus_room` return, `runs/top_closure.rst`, section
  Fourth build) is covered only by the ECO's 15 ps hold margin.
- Flat timing and the top's own run refer the port budgets to different
  registers (flat picks from both levels' registers): on the `llr_ready`
  path flat reads +4.9 ps where sign-off reads -2.5 ps. Not aligned.
- A `--record` row for the top, once it passes; a new release.

Each item stands in `signoff/pending` with its figure where sign-off checks
it.

## Build and test

```
make test                               # reference model tests and every testbench run on the RTL
make unit-datapath unit-lane unit-top   # unit benches of the lane datapath, the lane and the top
make ci                                 # lock, design, bench, coverage and mutants, the lane through placement, early sign-off
make -j3 formal-mutants                 # SBY proofs that the top's three surviving mutants equal the RTL, and two controls that must fail
make signoff                            # every level from a clean checkout to GDS, the top's post-route ECO, sign-off, the netlist checks and the views
make views                              # hand-off views and files of both levels from their final databases, into build/views
```

`make signoff` took 3 h 14 min on eight threads to the top's sign-off verdict in the
release run (the top from its floorplan to its verdict took 2 h 35 min in the
latest run), and runs outside CI. It goes on to the checks and views whatever the
verdicts, and fails at its end unless both levels pass. Its failures stay listed in
`signoff/pending` until fixed.

Tools needed:

- `signoff`, the installed sign-off command
- OpenROAD-flow-scripts with OpenROAD and OpenSTA, platform asap7 (`FLOW_HOME`)
- Yosys with `read_slang`
- Verilator 5
- Icarus Verilog
- SymbiYosys (`sby`) with ABC's PDR engine
- Python 3 with pytest

## Repository

| folder | contents |
|---|---|
| `rtl/common` | wrappers for synchronizers, reset synchronizers, clock gates |
| `rtl/lane` | the lane partition `teq_lane` and its units |
| `rtl/top` | the top level `osorno_teq` and its units |
| `tb/` | the self-checking top-level testbench, and `tb/models` for the SRAM models |
| `model/` | Python reference model and the case generator |
| `tests/cases` | generated test inputs and expected outputs |
| `tests/unit` | unit benches of the RTL |
| `constraints/` | SDC for both levels and all four modes |
| `flow/` | Tcl flow library and ORFS configurations |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by sign-off |
| `scripts/` | the project's own short checks |
| `doc/` | specification, plan, interface, design review and integration notes |
| `runs/` | the run table, run records and layout pictures |
