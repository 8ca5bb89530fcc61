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

**Not signed off.** Release 1.0 is commit f330928, built by one
`make signoff` from a clean checkout with an empty build folder (eight
threads, 3 h 14 min to the top's verdict, then the recipe's remaining checks and views by
hand with the same commands, because the recipe stopped at the top's failing
verdict; commit a826725 fixes that). The lane, `teq_lane`, gives SIGNOFF
PASS in all four modes, and `signoff run --release` passes on it. The top,
`osorno_teq`, gives SIGNOFF FAIL: drc failed only on its stale row in
`signoff/pending` (its one marker is gone, and the row is removed), and
slack, electrical and the record are open:

- setup -9.8 ps at SS (6 endpoints, `llr_ready` into the LLR merger), shift
  output -3.8 ps (lane 3's `scan_out`), hold -25.1 ps at FF (54 endpoints at
  the coefficient port) and -2.2 ps at TT (3 endpoints);
- 2 pins over the slew limit, worst 357.6 ps against 320 ps.

Every other check passes at the top, among them routing, DRC, LVS, the
static drop, port skew, clock slew, the rtl equivalence and the bench. Each
miss stands in `signoff/pending` with its figure and cause.

After the release, commit 595dd90 makes the top's post-route ECO two routed
passes (clock leaves first, then the repairs on the wires of the first
pass). On the second build's routed database, which reads the same as the
release run's before the ECO, sign-off's timing checks then pass in every
mode and corner (setup +13.5 ps, hold +11.3 ps), with 55 pins over the slew
limit (worst 353.1 ps). That ran in a scratch work area, stage by stage; it
has not been run from a clean checkout, and no whole sign-off run has read
it (records in `runs/top_closure.rst`, section Third build).

Figures below come from the release run unless a row names another; bench
figures come from the sign-off runs.

## Release 1.0

Commit f330928, built and checked by one `make signoff` from a clean
checkout (the run above). What it delivers and what it does not:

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
| memory BIST, March C- on 14 SRAMs | 20,000 cycles, failing SRAM named | 2,654 cycles on the final netlists, fail vector 0000 clean and 0100 with lane 2's statistics SRAM faulty; 3,105 through the TAP on the RTL | `make verify-bist` (release run), bench tap_bist |
| lane setup and hold, SS, TT, FF, every mode | 0 ps | setup +11.1 ps (shift SS), hold +12.1 ps | release run, lane sign-off |
| top setup, every mode | 0 ps | -9.8 ps (func SS, 6 endpoints, `llr_ready` into the LLR merger), shift output -3.8 ps (1 endpoint); two-pass ECO: +13.5 ps, shift +32.3 ps | release run; two-pass: scratch, runs/top_closure |
| top hold | 0 ps | -25.1 ps at FF (54 endpoints, coefficient port), -2.2 ps at TT (3 endpoints); two-pass ECO: +11.3 ps | release run; two-pass: scratch, runs/top_closure |
| top port skew | 44.5 ps | 34.1 ps | release run |
| top clock slew at TT | 60 ps | 43.6 ps | release run |
| top slew and capacitance | Liberty and SDC limits | 2 pins over 320 ps at SS, worst 357.6 ps, none over capacitance; two-pass ECO: 55 pins, worst 353.1 ps | release run; two-pass: scratch |
| flat timing, both levels with parasitics | 0 ps | SS: setup -6.2 ps, hold +10.4 ps; FF: setup +201.2 ps, hold -31.4 ps | `make verify-sta`, release run |
| lane static IR drop at pass-2 power | 0.8% (its share) | 0.36% (49.9 mW) | lane sign-off |
| top static IR drop | 1.6% (its share) | 1.48% VDD, 1.40% VSS | release run |
| lane size, `FF_TAPS` = 4 | 54,000 cells planned (corrected from 27,000, review row C2) | 54,071 logic cells, 57,665 synthesized, 64,317 placed | runs/lane_rebuild |
| lane outline and utilization | 2:1 at 53% | 220.86 x 110.43 um (die_area goal 24,000 to 24,400 um2: 24,390), 55.5% routed | lane sign-off |
| top size, own logic | about 12,000 cells planned; sign-off's bar 36,000 | 17,141 logic cells, 18,491 synthesized; 233,425 over both levels | release run |
| power, pass 2 at TT | none set | lane 49.9 mW, top 218.9 mW | release run |
| lane pins | long edge facing the spine, spine order | all on the south edge in order | `make check-floorplan` |
| lane routing layers | M1 to M6 | M1 to M6, no router marker, DRC and LVS pass | lane sign-off |
| top outline and channels | wide rectangle, channels at most 12 um | 980.64 x 136.62 um, channels 10.15 to 10.26 um | `make top-check-floorplan` |
| top pins | wide ports south in bus order, ring and TAP west | as required; `rst_n` west of the middle (review row C3) | `make top-check-floorplan` |
| top routing and DRC | M1 to M7, no violation | no router marker, DRC (258 rules, on the 278 of 1,386 windows that the deck drew) and LVS pass; the M7 piece behind ECO 2's one marker is removed by the grid's hook | release run |
| SLVT share | at most 32% a level | lane 24.8%, top 15.7% of their routed cells | `scripts/slvt_share.tcl`, release run |
| scan chains, lane | 16, within 5% | 16 of 474 flops, lockup latch at each end; shift passes on the final netlists | `make verify-scan` |
| scan chains, top | 8, within 5% | 8 of 475 to 476 flops, 2 lockup latches; all 72 chains shift on the final netlists | `make verify-scan` (release run) |
| four-state reset | no control output unknown | passes on the RTL and the final netlists | `make verify-reset-rtl verify-reset` (release run) |
| coverage | 90% lines and branches | 98.4% lines, 98.1% branches (top); 97.8% and 97.7% (lane) | sign-off coverage |
| mutants | sign-off's bars | pass at both levels; the top's three survivors proved equal to the RTL by SBY | sign-off mutants, `make formal-mutants` |
| bump pitch | 50 um checkerboard | 20 x 3 bumps at 50 um, checked by `scripts/bumps.tcl` | `make top-bumps` |
| sign-off | SIGNOFF PASS at both levels | lane PASS, and `--release` passes; top FAIL (slack, electrical and record open) | release run |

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

- Top slack and slew. The release's ECO repairs in one pass, and the nets
  that its clock leaf balancing changes are timed with wire-load models
  there: the coefficient port's capture clock read 326 ps at FF to the
  repairs and 398 ps once routed, hence the hold miss. The two-pass ECO
  (commit 595dd90) closes the timing on the same routed design, but leaves
  slew on nets that its own edits changed (a 145-load net in the demap
  SRAM's wrapper, BUFx2 repeaters on the `scan_out` return). Placement
  estimates under the ECO's extraction and a second `repair_design` after
  hold repair are the next change; a run of it was stopped unfinished and
  the change is not in the flow.
- A `make signoff` from a clean checkout on the two-pass ECO, a whole
  sign-off run on it, and a `--record` row for the top once it passes. The
  ECO script was simplified after its scratch run (commit 8642a67, a log-only
  snapshot removed); that text has run only in a harness on a routed
  database with the detailed router stubbed, not as a full ECO.
- Flat timing on the release's netlists: its misses are the top's own
  but one, lane 1's `bus_room` return at FF (-5.9 ps flat), where the lane's
  view and the flat netlists part and the cause is not yet read
  (`signoff/pending`, verify-sta).

Each item stands in `signoff/pending` with its figure.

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
release run, and runs outside CI. It goes on to the checks and views whatever the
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
