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
modes. The top, `osorno_teq`, misses by two setup items in the latest run, one
`make signoff THREADS=8` in a clean clone of commit 343fdbe (started at
6028e98; the clone pulled 5328709 and 343fdbe while the lane's flow was in
placement, before any stage of the top; `runs/top_closure.rst`, section
Clean checkout at 343fdbe):

- setup -5.7 ps at SS in func, capture and bist, 10 endpoints (20.9 ps in
  all), `llr_ready` into the LLR merger, the worst with its capture
  register clocked 88 ps ahead of the register that the port budgets refer
  to;
- shift output setup -4.3 ps at SS, lane 3's last lockup latch to
  `scan_out[60]` over the top's return to the west edge.

Every other check passes at the top: the clock slew now (35.7 ps at TT
against 60; 91.5 ps in the run before), hold (+10.5 ps at FF), electrical
(worst 319.2 ps at SS against 320 ps, one buffer input in the distributor),
port skew (40.9 ps against 44.45), DRC, LVS, routing, the static drop (1.48%
VDD, 1.40% VSS), the rtl equivalence, bench, coverage and mutants. The
verdict line is `SIGNOFF FAIL osorno_teq (not signed off): 26 passed;
failed: clocks; open: slack, record; not applicable: lock, frozen, antenna,
rebuilt, faults`, where clocks failed only on its stale row in
`signoff/pending` (removed). Each miss stands in `signoff/pending` with its
figure and cause.

The project's own checks on that run's netlists all pass: floorplan, SLVT
share (24.8% and 14.7%), four-state reset, scan shift through all 72
chains, BIST, and flat timing (SS: setup +6.7 ps, hold +21.0 ps; FF: setup
+199.1 ps, hold +5.5 ps), and the recipe's `make views` built every view
and hand-off file of both levels, each of the eight SDCs reading back alone
with the figures it was written with. Flat timing reads +6.7 ps on the setup
paths where sign-off reads -5.7 ps at the top: the two refer the port budgets
to different registers. The recipe ended with its own failure, as it must
while the top fails sign-off.

What changed since the run before (commit f257772): the flow's SDC times the
lanes' lockup-latch paths to `scan_out` in shift mode's window (5328709),
which the flow had given 110.5 ps less; the tree's hook moves a flop more than 60 um from its leaf's driver onto the
nearest leaf (5328709), and drives the loads of a tree net more than 60 um
from its driver through tree buffers at most 60 um apart (343fdbe), which
closed the clock slew (35.7 ps at the registers) and took the worst slew on
a clock net at TT from 284 ps to 90.4 ps (a root repair buffer's net that
drives pad buffers). The run's ECO repair then stalled on `scan_en`'s path
through each lane's scan-out gate, which the flow still gave 110.5 ps less
than shift mode; commit a1da65d, after the run, gives that path shift
mode's window too, and commit 3b22156 limits the far-sink rule to flops and
clock gates. On scratch databases built from that run's detailed route,
the ECO with a1da65d left -4.4 ps and -6.2 ps, and one more pass that
repairs setup alone on its routed wires passed every slack item of
sign-off's timing checks (setup +9.9 ps, shift output +12.6 ps, hold
+10.5 ps; `runs/top_closure.rst`, section A setup-only pass); commit
42ea6ef makes that pass the ECO's third. None of the three commits has been
through a clean run, and the top is not signed off until one passes.

![Routed top, clean run at 343fdbe](runs/osorno_teq_final.png)

The routed top of that run (the flow's final picture, `make
top-final-picture`). Figures below come from the clean run at 343fdbe unless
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
| top setup, every mode | 0 ps | -5.7 ps (func, capture and bist at SS, 10 endpoints, `llr_ready` into the LLR merger); shift output -4.3 ps (lane 3's latch to `scan_out[60]`) | clean run |
| top hold | 0 ps | +10.5 ps (FF), +18.9 ps (TT), +31.0 ps (SS) | clean run |
| top port skew | 44.5 ps | 40.9 ps (SS) | clean run |
| top clock slew at TT | 60 ps | 35.7 ps, no pin over | clean run |
| top slew and capacitance | Liberty and SDC limits, and 320 ps at the lanes' inputs | none over; worst 319.2 ps at SS (`u_distributor/place5431/A`), 14.4 fF | clean run |
| flat timing, both levels with parasitics | 0 ps | SS: setup +6.7 ps, hold +21.0 ps; FF: setup +199.1 ps, hold +5.5 ps (lane 1's edge into its BIST slice) | `make verify-sta`, clean run |
| lane static IR drop at pass-2 power | 0.8% (its share) | 0.36% (49.9 mW) | lane sign-off |
| top static IR drop | 1.6% (its share) | 1.48% VDD, 1.40% VSS | clean run |
| lane size, `FF_TAPS` = 4 | 54,000 cells planned (corrected from 27,000, review row C2) | 54,071 logic cells, 57,665 synthesized, 64,317 placed | runs/lane_rebuild |
| lane outline and utilization | 2:1 at 53% | 220.86 x 110.43 um (die_area goal 24,000 to 24,400 um2: 24,390), 55.5% routed | lane sign-off |
| top size, own logic | about 12,000 cells planned; sign-off's bar 36,000 | 17,141 logic cells, 18,491 synthesized, 27,289 placed; 233,425 over both levels | clean run |
| power, pass 2 at TT | none set | lane 49.9 mW, top 220.3 mW | clean run |
| lane pins | long edge facing the spine, spine order | all on the south edge in order | `make check-floorplan` |
| lane routing layers | M1 to M6 | M1 to M6, no router marker, DRC and LVS pass | lane sign-off |
| top outline and channels | wide rectangle, channels at most 12 um | 980.64 x 136.62 um, channels 10.15 to 10.26 um | `make top-check-floorplan` |
| top pins | wide ports south in bus order, ring and TAP west | as required; `rst_n` west of the middle (review row C3) | `make top-check-floorplan` |
| top routing and DRC | M1 to M7, no violation | no router marker, DRC (258 rules) and LVS pass | clean run |
| SLVT share | at most 32% a level | lane 24.8%, top 14.7% of their routed cells | `scripts/slvt_share.tcl`, clean run |
| scan chains, lane | 16, within 5% | 16 of 474 flops, lockup latch at each end; shift passes on the final netlists | `make verify-scan` |
| scan chains, top | 8, within 5% | 8 of 475 to 476 flops, 2 lockup latches; all 72 chains shift on the final netlists | `make verify-scan` (clean run) |
| four-state reset | no control output unknown | passes on the RTL and the final netlists | `make verify-reset-rtl verify-reset` (clean run) |
| coverage | 90% lines and branches | 98.4% lines, 98.1% branches (top); 97.8% and 97.7% (lane) | sign-off coverage |
| mutants | sign-off's bars | pass at both levels; the top's three survivors proved equal to the RTL by SBY | sign-off mutants, `make formal-mutants` |
| bump pitch | 50 um checkerboard | 20 x 3 bumps at 50 um, checked by `scripts/bumps.tcl` | `make top-bumps` |
| sign-off | SIGNOFF PASS at both levels | lane PASS; top FAIL (slack; record open) | clean run; lane `--release` passes in the release |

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

- One `make signoff` from a clean checkout with commits a1da65d, 3b22156 and
  42ea6ef, whose setup-only third ECO pass closed both setup misses on a
  scratch database (below).
- Top setup: -5.7 ps at SS on the `llr_ready` paths into the LLR merger.
  The port budgets refer to the register nearest the mean arrival of all
  the clock's registers (689.7 ps at SS), while the port registers' own
  mean is 647.2 ps, and the worst capture register is clocked at 601.8 ps;
  a 37 ps hold buffer sits behind the input buffer. The setup-only pass
  reached +9.9 ps on a scratch database by resizing; balancing the port
  registers' leaves to the reference, which would remove the cause, is not
  written.
- Top shift output: -4.3 ps at SS from lane 3's last lockup latch to
  `scan_out[60]`; the top's return took 679.5 ps where the run before took
  542.3 ps on the same kind of path. The ECO's repair never reached it,
  having stalled on `scan_en`'s path through the lane's scan-out gate;
  commit a1da65d gives that path shift mode's window in the flow. A scratch
  ECO with it on the same detailed route reached the latch's path and
  stopped at -8.8 ps in the flow; sign-off then read -6.2 ps on the shift
  output and -4.4 ps on the `llr_ready` paths (`runs/top_closure.rst`,
  section The ECO again with a1da65d), and the setup-only pass after it
  +12.6 ps. Two stages of the return take 119 and 122 ps each over long
  wires; the plan's repeater spacing for this return (BUFx12f every 100 to
  130 um, on M4 and M6) is left to `repair_design` and not enforced by the
  flow.
- The ECO's leaf balancing set its routed target at 685.2 ps in the clean
  run at 343fdbe (582.9 ps in the run before) and added 355 pads; clock
  power rose from 5.1 to 6.5 mW. The target came from `wire6598`, a BUFx16f
  repair buffer on a clock leaf net that drives flops of its own: the
  balancing counts any driver of register clock pins as a leaf, and that
  one, moved by the far-sink rule, was the latest (re-read on the run's
  pre-ECO extraction). Keeping such buffers out of the target is not
  written. The balancing still has no check on the slew of a net whose pads
  it removes.
- The far-sink rule moved whatever hung on a leaf net more than 60 um from
  its driver; in the clean run it moved that BUFx16f repair buffer with its
  loads, not only flops. Commit 3b22156 limits it to flops and clock
  gates, checked at the tree stage only (`runs/top_closure.rst`).
- The ECO's third pass repairs setup only and does not repair hold after
  its resizing; in the scratch run hold stayed at +10.5 ps, and sign-off's
  hold check is what guards it.
- The worst electrical pin reads 319.2 ps at SS against 320 ps
  (`u_distributor/place5431/A`): it passes with 0.8 ps to spare.
- The lane views' 5 ps of optimism at FF on clock-to-output against flat
  timing (lane 1's `bus_room` return, `runs/top_closure.rst`, section
  Fourth build) is covered only by the ECO's 15 ps hold margin.
- Flat timing and the top's own run refer the port budgets to different
  registers (flat picks from both levels' registers). Not aligned.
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
release run, and 3 h 41 min in the latest, which shared the machine with two
scratch runs for its first two hours; it runs outside CI. It goes on to the checks and views whatever the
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
