# Brenner-AMM active-message dispatch matcher

Brenner-AMM is the active-message dispatch matcher of a PGAS network chip. It takes requests from four
128-bit fabric ports, checks each header, and steers each request by its window ID through a 4-to-8
crossbar to one of eight identical slices. A slice matches the handler ID and address range against its
region table, applies fence and put-after-put order per window, serializes conflicting atomics, and parks
blocked requests in linked per-window queues that completions release. Dispatches return through an
8-to-4 crossbar to four dispatch channels. The block is built in ASAP7 at 800 MHz for the long-life grade,
as two levels: `amm_slice`, hardened once and placed eight times, and `amm_top`.

![Placed top, R-16](runs/images/amm_top_placed_r16.png)

The placed top of run R-16, on the mended dispatch crossbar (commit a1305d4), with the eight slices
(abstracts) in two rows around the spine and the register port's column to the south. R-16 is the last
top that was routed, taken through its ECO stage and signed off; no picture of its routed top was made.

The design is **not signed off**. What is closed and what is open is listed under *Status* below, and
every miss stands in [signoff/pending](signoff/pending) with its figure. The figures below come from
the runs named in each row, at the commits that the run records give.

## Targets and results

Each figure names the run that produced it, and each run's record in [runs/](runs/runs.rst) gives its
commit. Slacks rest on typical-only memory views derated 10%, so they are estimates. The slice of record
is R-13, which `make` built in a clean checkout (runs/r13_release.rst) and which passed `signoff run
--record` (SIGNOFF PASS); R-15 built it again on another machine with the same result. The top's figures
are those of R-16 (runs/r16_top.rst), the last top that was laid out to the end: commit a1305d4, on the
mended dispatch crossbar and R-15's routed slice views with their derate margins, routed without router
violations, taken through its ECO stage and its final stage, and through `signoff run --only` in two
runs, drc alone and every other check, so it has no sign-off verdict. R-16's figures are worse than those
of R-11, the last top on the RTL before the dispatch crossbar change, and the cause is the ECO stage's slew
repair (*Status*). R-17 ran R-16's ECO and final stages again with the ECO stage of commit 341644f, but its
results were lost with the machine before they were read (runs/r17_top_eco.rst).

| target | required | measured | run |
|---|---|---|---|
| throughput, four requests a cycle to four slices | >= 4,000 per 1,000 cycles | 4,000 | bench, workload run (R-1) |
| ingress to dispatch latency, not parked | <= 12 cycles | 10 | bench, workload run (R-1) |
| uniformly random windows | reported | 3,520 per 1,000 cycles | bench, random run (R-1) |
| slice cells | about 22,000 | 21,334 synthesized; 31,113 placed and routed in R-13 (sign-off); R-7, counted by origin: 31,216 (2,954 hold buffers, 4,482 placement buffers, 2,725 slew, capacitance, long-wire and setup repair cells, 948 clock tree cells, 178 port buffers, 149 tie cells) | R-7 (`scripts/count_cells.py`) |
| top's own cells | about 18,000 | 29,447 synthesized: dispatch crossbar 14,257 (its 32 landing entries of 128 bits are 4,096 flops), request crossbar 7,034, ingress ports 4,784, completion crossbar and ports 1,956, register port 855 | R-3 (`scripts/count_cells.py`) |
| slice setup / hold slack, all corners and modes | >= 0 | +107.7 ps (SS, func) / +6.0 ps (FF), met (R-7: +105.2 / +7.5 ps) | R-13 sign-off run |
| top setup / hold slack | >= 0 | setup -82.1 ps (SS, func, 204 of 19,747 endpoints, TNS -3.811 ns), behind the dispatch readies and the request crossbar's spine; hold -7.1 ps at SS on 3 endpoints and -4.6 ps at FF on 5, both modes; flat timing equals sign-off (-82.14 ps, -7.14 ps, -4.64 ps); missed (R-11 on the RTL before the dispatch change: -13.6 ps / -4.0 ps, flat -34.85 ps) | R-16, `signoff run --only`, `make flat-timing-all` |
| slice utilization | 53% (routed) | 51.86%, met (R-7: 51.93%) | R-13 (`check_targets.py`) |
| die area | slice <= 13,618 um2, top <= 201,246 um2 | slice 13,617.7 um2 (100.872 x 135 um), met; top 511.92 x 393.12 um (201,246 um2), routed | R-7, R-16 |
| channels between slices | <= 12 um | 11.88 um, routed top | R-3 |
| SLVT share | <= 35% of cells | slice 6.05%, top 8.72%, both routed | R-13, R-3 |
| data slew | <= 60 ps | slice: no pin over, met (R-7, R-13); top: 102 pins over at SS, 15 at TT, 16 at FF, worst 106.2 ps at a clock repeater's input, then the ECO stage's wire buffers, missed (R-11: 66 at SS, 24 at TT, 23 at FF, worst 152.2 ps) | R-7, R-16 |
| clock slew at every clock-tree pin | <= 40 ps at SS, TT and FF in both modes | slice: no pin over, met (R-7 worst 34.7 ps; R-13 `check_clock_slew.tcl` passes all six runs, sign-off 24.0 ps); top: 4 pins over at SS and 2 at TT and FF, worst 106.2 ps at `clock_repeater_10138810/A`, missed (R-11: 15 at SS, worst 69.7 ps) | R-7, R-16 (`check_clock_slew.tcl`) |
| port skew at port registers | <= 62.5 ps | top: 63.0 ps at SS, 2 of 1,376 port registers over, missed (R-11: 121.9 ps, 512 over) | R-16, `signoff run --only` |
| clock trunks on M5-M6 (slice), M6-M7 (top) | no exceptions | slice: 55 segments off M5-M6 in R-13, the longest 3.55 um of M2 (R-7: 134; R-10: 55); top: 151 off M6-M7, the longest 3.9 um of M4 (R-11: 197); missed | R-7, R-10, R-16 |
| static IR drop | 0.5% slice + 1.5% top | slice 0.318% (R-13; R-7 0.32%), met; top VDD 1.16%, VSS 1.40%, met; slice and top together 1.72% against 2% (`check_targets.py ir-split`) | R-13, R-16 `signoff run --only` |
| scan shift through every chain | pass | slice: 4 chains pass; top: 37 chains pass in R-3, not run on R-16 | R-13 (R-7), R-3 |
| four-state simulation, no control output unknown after reset | pass | pass | CI |
| all modes and corners closed at both levels, hand-off views | exit criteria | slice: SIGNOFF PASS (R-13 with `--record`, and R-7), every mode and corner closed, its trunk layers missed; top: 24 check groups passed with drc (416 of 2,080 windows), grid and ir among them; slack, clocks and electrical miss, record has no row; hand-off views built from R-7 and R-11 (RTL before the dispatch change), none from R-16 | R-7, R-11, R-16 |

## RTL freeze

The RTL is frozen at commit 0d2d279 (tracker entries set to 24). Later RTL changes need a reason from a
report, a review or a failing test. Changes since the freeze:

| commit | change | reason |
|---|---|---|
| 78c3721 | the window-state assertion is armed once a reset has been seen | the top's gate-level simulation stopped at 1 ns in all 22 runs on power-up register contents (R-3 sign-off run); the synthesized slice netlist is unchanged apart from source-line attributes |
| 70c58c6 | the dispatch crossbar leaves a slice whose word waits on a stalled channel out of the choice of heads, from a registered stall of the cycle before | a failing case against the specification's rule on stalled channels: with one channel held, the other slices got 2,625 of 3,000 dispatches in 1,000 cycles; the `dispatch_stall` run now counts 3,000 |

The slices of record (R-7, and now R-13) are routed on the specification's 53% outline of 100.872 x
135 um (core 99.792 x 133.92 um), which the locked limits hold as a die area. The top on that slice is
511.92 x 393.12 um (specification, *Sizes as built*), routed in R-11.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers for the memories, clock gate and synchronizers |
| `tb/` | the self-checking top-level testbench and the register-file macro model |
| `model/` | the reference model (`amm_model.py`) and the Murphi protocol models (`murphi/`) |
| `tests/cases/` | directed cases generated by `scripts/gen_cases.py` from the reference model, and the timing-model margin case (`view_margins/`) |
| `constraints/` | SDC by level and mode; `flow/common/longlife.tcl` applies the long-life derates |
| `flow/` | the Tcl flow library (setup, floorplan, pins, power grid, scan) per level, on OpenROAD-flow-scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes and the worst-slack note (reStructuredText) |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS is
signed off. It also uses Yosys (with its built-in slang front end), Verilator, Icarus Verilog, OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME` (ASAP7 platform), KLayout and Python 3. `make model` installs
the Debian package `rumur` when it is missing.

## Test command

    make test

This is what continuous integration runs (`.ci/run`). It runs, each as one check with its log under
`build/ci/`: the lock, design, testbench, mutant and coverage checks of `signoff` at both levels; the slice
flow through global placement with its gate checks (unconstrained endpoints, constraints that match nothing,
macro legality, unconnected supplies); the slice's detailed placement, with the floorplan and scan check,
`signoff run --early` and the scan shift simulation on it; views of the globally placed slice with their
derate margins, and the margin case that holds such a view to its netlist (`scripts/check_view_margins.py`);
the top's synthesis on the views and `signoff run --early` of the top; and the four-state simulation of the
top. The top's floorplan check (`make top-floorplan-settings`) builds a scratch floorplan from the top's
settings alone and holds it to the monitor keep-out (no cell, and no wire or via below M6) and to each port's
edge, layers and side of the keep-out, then runs the bad settings in `tests/cases/top_floorplan/`, each of
which must fail on its own check. The ECO stage's figures check (`scripts/check_eco_figures.py`) runs on
its cases in `tests/cases/eco_figures/`, each of which must give the verdict that the case list names. The
checks that do not wait for each other run side by side, in the order that `mk/test.checks` gives. A check
that fails prints the end of its log, and the checks after it do not run and count as failed. The run ends with a table of the checks and their times and a line `N passed, N failed`.

`CI_JOBS` sets the threads that the checks share, all cores by default, so on a shared machine you set it
lower (`make test CI_JOBS=6`). The flow keeps its own thread counts: eight per stage, and 13 for the top's
detailed route and ECO stages (`amm_top_ARGS.route` and `amm_top_ARGS.eco` in `mk/top.mk`), which count in
those stages' manifests only.

`make signoff` builds both levels to GDS from a clean checkout, ECO stages included, runs `signoff` on
each, builds the hand-off views, then runs the project's own checks (clock-net layers, clock slew per pin,
scan shift at both levels, the four-state simulation, flat timing per corner and mode on the top's hand-off
SDC, utilization, channels, SLVT share, the IR split, and the top's floorplan check on its placed and final
databases, `make check-floorplan-top`). `SIGNOFF_ARGS=--record` gives both sign-off runs
`--record`. It takes hours and runs outside CI. After detailed routing, an ECO stage
(`flow/common/eco.tcl`) extracts the routed database, reads the constraints on that extraction, repairs
slew, capacitance, hold and setup on it, and routes the changed nets again (run E-1), with every net that
has a non-default rule, since the router cannot read back where it narrowed such a net at its pins (R-10's
record). The constraints count the port budgets from the register nearest the mean clock arrival, chosen
when they are read, so the top's tree stage repairs timing in a second session that reads them on the
finished tree (`flow/amm_top/tree_repair.tcl`), and the ECO stage reads them after the extraction (R-12's
record).

`make handoff` builds, for each level from its routed database, the GDS, the LEF abstract with the monitor
keep-out left open, Liberty models at the slow, typical and fast corners in each mode, the gate-level and LVS
netlists, one SPEF and an SDC for each mode and corner, under `build/handoff/` with a manifest of sizes,
checksums and the commit. Each SDC is read back without the sign-off helper and held to the worst slack of
the original constraints. [doc/integration.rst](doc/integration.rst) says how to use them. Other targets:
`make worst-slack` (the note of worst slack per corner), `make model` (protocol models, outside CI),
`make slice-final`, `make top-final`.

## Status

Closed: the specification, interface, review and integration documents; the protocol models; the RTL of
both levels with its testbench, coverage and mutants above their bars at both levels; the slice routed to
GDS on its 53% outline with SIGNOFF PASS (R-7, R-13 with `--record`, R-15, R-18, R-19), setup, hold, data slew and
clock slew met at every corner and mode, 51.86% utilization and its four scan chains flushed; channels
(11.88 um) and the top's SLVT share (8.72%) in R-3; in R-16's routed top, the sign-off deck (no judged
marker in 416 of 2,080 windows), the routing check, the supply grid and the static drop (VDD 1.16%, VSS
1.40%; slice and top together 1.72% against 2%), the top floorplan check on its placed and final
databases and the rails check. CI passed 17 of 17 at commit 228488e in 27 min 35 s on four threads, beside
the slice's sign-off run and two scratch ECO trials (and at dcfe3ba in 23 min 35 s on six); after it only
records, documents and the pending list changed.

The top on the mended dispatch crossbar, R-16 (commit a1305d4, runs/r16_top.rst), is the last top that was
laid out to the end. Before its ECO stage, read on its extraction with the slow corner alone as sign-off
loads it, it missed setup by -34.6 ps at the ingress 0 port registers, and the dispatch-ready paths read
+32.6 ps. Its ECO stage's slew repair then split long nets on those paths into chains of small repeaters,
and its setup repair, which keeps them, ended at -77.2 ps on its estimate; the setup repair also resized a
hold buffer on the fast corner's worst hold path after the hold repair. So R-16 signs off worse than R-11,
the last top on the RTL before the dispatch change (setup -13.6 ps and flat timing -34.85 ps, hold
-4.0 ps, 66 slew pins at SS, 15 clock pins over 40 ps), and every one of its misses stands in
[signoff/pending](signoff/pending).

The ECO stage is mended in two steps. Commit 341644f repairs hold after setup, and gave each slew-missing
net within 100 ps of a setup miss one BUFx12f beside its driver; R-17 ran that stage on R-16's route, but
its results were lost with the machine before they were read (runs/r17_top_eco.rst). Commit 51121e0
repairs each such net by choice instead (`flow/common/eco_slew_choice.tcl`): every candidate (nothing,
one buffer of three sizes, repair_design on the net alone, the timer-driven rebuffering) is built, timed
and taken back, and the one with the fewest pins over 48 ps that keeps the net's setup slack is built
again. Commit 997e888 repairs setup to 20 ps of slack after that choice and gives every net still over a
limit a second choice on the slack that the repair leaves; it writes each corner's slew count, setup and
hold on the stage's extractions before and after it to `5_4_eco_figures.tsv`, which `make check-eco-top`
judges (a slack that ends below zero and below its figure before the stage fails). Commit dcfe3ba adds a
second round (`ECO_ROUNDS=2`, `flow/common/eco_rounds.mk`): where the extraction after the route reads such
a slack, the stage repairs setup and hold alone on that extraction, routes and extracts again. No top has
run through any of these yet.

R-18 (runs/r18_top.rst) builds both levels again on a new machine, from commit 341644f for the slice and
9cf5a8a for the top. Its slice signed off again with R-13's figures (SIGNOFF PASS, setup +107.66 ps, hold
+6.04 ps). Its top repeats R-16 through the stages read so far, and was stopped in its tree stage's timing repair.

R-19 (runs/r19_both.rst) builds both levels again on another new machine, the slice from commit 997e888
and its ECO stage with the file of dcfe3ba, whose slice path is unchanged. Its slice repeats R-18: the
same ECO figures, the same four functional views to the byte (sha256), and SIGNOFF PASS again with setup
+107.66 ps and hold +6.04 ps. Its top reached detailed placement on those views (WNS +0.7 ps at the slow
corner on placement estimates, as R-16), and its tree stage has not been run; the build goes on from there.
The last finished layout of the top therefore stays R-16, of commit a1305d4.

Open, each with its figure in [signoff/pending](signoff/pending):

* the top's setup, hold, data slew, clock slew, port skew and clock trunk layers, at R-16's figures above
  and in the targets table, until a top built with the mended ECO stage is signed off;
* the slices' shift-mode checks at the top: the top's sign-off times the slices in its shift mode by their
  functional views, which hold `scan_en` at 0 and have no check on it. The slice's shift-mode views are
  built (`build/amm_slice/final_views/shift/`) and feed the top's shift-mode hand-off model, but sign-off
  takes a block's Liberty by corner only, so flat timing judges those paths;
* the slice's clock trunk layers: 55 segments off M5-M6 in R-13, the slice of record, the longest 3.55 um
  of M2 (R-7: 134). R-13 passes every other check of `signoff run --record` and every other project
  check on the slice (clock slew, scan shift, utilization, SLVT share, rails);
* the top's scan flush and hand-off views, which were not run on R-16; the hand-off views of record are
  R-11's, on the RTL before the dispatch crossbar change;
* the top's record row: no sign-off run of the top has been made with `--record`.

Run time: a top from synthesis to its final stage takes about seven hours on this machine at the flow's
thread counts (R-16: synthesis to placement 948 s, tree stage 7,806 s, global route 6,158 s, detailed route 5,177 s at
13 threads, ECO stage 5,636 s, final stage 642 s), and its sign-off about an hour (every check but drc
1,615 s at nine workers, drc 3,190 s at six beside it). The slice takes two to three hours to GDS and its
views (R-15: 8,073 s to GDS; R-18: 10,232 s and R-19: 14,664 s beside other runs), and its sign-off run about 26 minutes at four workers. A whole build of both levels with the top's sign-off therefore does not fit one working session, and a
build without the last build folder starts from the slice's synthesis.

Release 1.0 has not been made. Once the top is built and signed off, `make signoff SIGNOFF_ARGS=--record`
at the release commit runs the sign-off of both levels, the hand-off and the project's own checks on it,
and the README will then name that commit and the block's state.
