# Brenner-AMM active-message dispatch matcher

Brenner-AMM is the active-message dispatch matcher of a PGAS network chip. It takes requests from four
128-bit fabric ports, checks each header, and steers each request by its window ID through a 4-to-8
crossbar to one of eight identical slices. A slice matches the handler ID and address range against its
region table, applies fence and put-after-put order per window, serializes conflicting atomics, and parks
blocked requests in linked per-window queues that completions release. Dispatches return through an
8-to-4 crossbar to four dispatch channels. The block is built in ASAP7 at 800 MHz for the long-life grade,
as two levels: `amm_slice`, hardened once and placed eight times, and `amm_top`.

![Routed top, R-3](runs/images/amm_top_routed.png)

The routed top of run R-3, its cells coloured by unit, with the eight slices in two rows around the spine
and the monitor keep-out on the south edge.

The design is **not signed off**. What is closed and what is open is listed under *Status* below, and
every miss stands in [signoff/pending](signoff/pending) with its figure. The figures below come from
the runs named in each row, at the commits that the run records give.

## Targets and results

Each figure names the run that produced it, and each run's record in [runs/](runs/runs.rst) gives its
commit. Slacks rest on typical-only memory views derated 10%, so they are estimates. The slice of record
is R-7. The last routed top is R-3, built on the first routed slice's views before the closure fixes; T-2,
a trial top on R-4's views with those fixes, routed with no violations. R-9 placed the top on R-7's views
and the locked outline and built its tree with the mended clock repair (C-3); it was stopped after global
routing for R-11, which goes on from R-9's placement with the clock-gate skew pass. R-11's global routing
had no overflow and ended its repair at -20.2 ps of setup on 3 endpoints and +0.012 ps of hold (R-9: -41.5
ps and +0.050 ps); its detailed routing was stopped with the session, before it ended. R-10, a slice run with the current flow, routed with no
violations and stopped in its ECO stage.

| target | required | measured | run |
|---|---|---|---|
| throughput, four requests a cycle to four slices | >= 4,000 per 1,000 cycles | 4,000 | bench, workload run (R-1) |
| ingress to dispatch latency, not parked | <= 12 cycles | 10 | bench, workload run (R-1) |
| uniformly random windows | reported | 3,520 per 1,000 cycles | bench, random run (R-1) |
| slice cells | about 22,000 | 21,334 synthesized, 31,216 placed and routed (2,954 hold buffers, 4,482 placement buffers, 2,725 slew, capacitance, long-wire and setup repair cells, 948 clock tree cells, 178 port buffers, 149 tie cells) | R-7 (`scripts/count_cells.py`) |
| top's own cells | about 18,000 | 29,447 synthesized: dispatch crossbar 14,257 (its 32 landing entries of 128 bits are 4,096 flops), request crossbar 7,034, ingress ports 4,784, completion crossbar and ports 1,956, register port 855 | R-3 (`scripts/count_cells.py`) |
| slice setup / hold slack, all corners and modes | >= 0 | +105.2 ps (SS, func) / +7.5 ps (FF), met | R-7 sign-off run |
| top setup / hold slack | >= 0 | -122.9 ps (SS, func) / -59.9 ps (FF), missed; T-2 after global routing, flow's own mode: setup -13.4 ps, hold +0.01 ps; R-9 after global routing, flow's own mode: setup -41.5 ps on 5 dispatch load-gate enables, hold +0.05 ps; R-11 after its tree, flow's own mode: setup -34.6 ps on 32 endpoints, hold +0.01 ps (a fresh read of its database: -27.8 ps / -46.3 ps); R-11 after global routing, flow's own mode: setup -20.2 ps on 3 endpoints, hold +0.012 ps | R-3 sign-off run; T-2; R-9; R-11 |
| slice utilization | 53% (routed) | 51.93%, met | R-7 (`check_targets.py`) |
| die area | slice <= 13,618 um2, top <= 201,246 um2 | slice 13,617.7 um2 (100.872 x 135 um), met; top 511.92 x 393.12 um (201,246 um2) placed, not yet routed | R-7, R-8 |
| channels between slices | <= 12 um | 11.88 um, routed top | R-3 |
| SLVT share | <= 35% of cells | slice 6.06%, top 8.72%, both routed | R-7, R-3 |
| data slew | <= 60 ps | slice: no pin over, met; top: 2,740 pins over at SS, missed | R-7, R-3 |
| clock slew at every clock-tree pin | <= 40 ps at SS, TT and FF in both modes | slice: no pin over, worst 34.7 ps, met; top: 2,192 over at SS, worst 257.1 ps, missed (R-3); R-9's tree: no net over 32 ps after 18 rounds of repair, and after the tree stage 1 pin over 40 ps (46.2 ps) on the placement estimate, not yet routed | R-7, R-3, R-9 |
| clock trunks on M5-M6 (slice), M6-M7 (top) | no exceptions | slice: 134 segments off M5-M6 (R-7), 67 in R-10's routed slice before its ECO stopped; top: 311 off M6-M7; missed | R-7, R-10, R-3 |
| static IR drop | 0.5% slice + 1.5% top | slice 0.32%, top 1.23%, 1.55% together, met; the top was built on an older slice | R-7, R-3 |
| scan shift through every chain | pass | slice: 4 chains pass; top: 37 chains pass | R-7, R-3 |
| four-state simulation, no control output unknown after reset | pass | pass | CI |
| all modes and corners closed at both levels, hand-off views | exit criteria | slice: SIGNOFF PASS, every mode and corner closed, its trunk layers missed; top missed; `make handoff` built on R-4 and R-3 copies only | R-7, R-3 |

## RTL freeze

The RTL is frozen at commit 0d2d279 (tracker entries set to 24). Later RTL changes need a reason from a
report, a review or a failing test. Changes since the freeze:

| commit | change | reason |
|---|---|---|
| 78c3721 | the window-state assertion is armed once a reset has been seen | the top's gate-level simulation stopped at 1 ns in all 22 runs on power-up register contents (R-3 sign-off run); the synthesized slice netlist is unchanged apart from source-line attributes |

The slice of record (R-7) is routed on the specification's 53% outline of 100.872 x 135 um (core 99.792
x 133.92 um), which the locked limits hold as a die area. The top's die on that slice is 511.92 x 393.12 um
(specification, *Sizes as built*) and has not been built yet.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers for the memories, clock gate and synchronizers |
| `tb/` | the self-checking top-level testbench and the register-file macro model |
| `model/` | the reference model (`amm_model.py`) and the Murphi protocol models (`murphi/`) |
| `tests/cases/` | directed cases generated by `scripts/gen_cases.py` from the reference model |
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
`signoff run --early` and the scan shift simulation on it; views of the globally placed slice, the top's
synthesis on them and `signoff run --early` of the top; and the four-state simulation of the top. The
checks that do not wait for each other run side by side, in the order that `mk/test.checks` gives. A check
that fails prints the end of its log, and the checks after it do not run and count as failed. The run
ends with a table of the checks and their times and a line `N passed, N failed`.

`CI_JOBS` sets the threads that the checks share, all cores by default, so on a shared machine you set it
lower (`make test CI_JOBS=6`). The flow keeps its own thread counts: eight per stage, and 13 for the top's
detailed route and ECO stages (`amm_top_ARGS.route` and `amm_top_ARGS.eco` in `mk/top.mk`), which count in
those stages' manifests only.

`make signoff` builds both levels to GDS from a clean checkout, ECO stages included, runs `signoff` on
each, then the project's own checks (clock-net layers, clock slew per pin, scan shift at both levels, the four-state
simulation, flat timing per corner and mode, utilization, channels, SLVT share and the IR split). It takes
hours and runs outside CI, and it ends by building the hand-off views. After detailed routing, an ECO stage
(`flow/common/eco.tcl`) extracts the routed database, repairs slew, capacitance, hold and setup on it, and
routes the changed nets again (run E-1), with every net that has a non-default rule, since the router
cannot read back where it narrowed such a net at its pins (R-10's record).

`make handoff` builds, for each level from its routed database, the GDS, the LEF abstract with the monitor
keep-out left open, Liberty models at the slow, typical and fast corners, the gate-level and LVS
netlists, one SPEF and an SDC for each mode and corner, under `build/handoff/` with a manifest of sizes,
checksums and the commit. Each SDC is read back without the sign-off helper and held to the worst slack of
the original constraints. [doc/integration.rst](doc/integration.rst) says how to use them. Other targets:
`make worst-slack` (the note of worst slack per corner), `make model` (protocol models, outside CI),
`make slice-final`, `make top-final`.

## Status

Closed: the specification, interface, review and integration documents; the protocol models; the RTL of
both levels with its testbench, coverage and mutants above their bars at both levels; the slice routed to
GDS on its 53% outline with SIGNOFF PASS (R-7), setup, hold, data slew and clock slew met at every corner and mode,
51.93% utilization, 6.06% SLVT and its four scan chains flushed; the top's scan chains, all 37 flushed in
R-3; channels (11.88 um) and the top's SLVT share (8.72%) in R-3; the hand-off scripts (`make handoff`),
run on R-4's slice and a copy of R-3's top; CI at 14 min 18 s on six threads (commit 62e05c5, clean clone, beside one flow run of eight threads), at 26 min 4 s on four threads beside three flow runs (commit ec76232), and at 26 min 46 s on four threads beside two routes (commit 345778d).

Open, each with its figure in [signoff/pending](signoff/pending):

* the slice's clock trunk layers, 134 segments off M5-M6 (R-7); the trunk spacing rule and guide copies
  committed since took R-10's routed slice to 67, the longest 3.6 um, but R-10's ECO stage stopped with a
  pin that the router could not reach (DRT-1231), so they are not yet in a slice of record. The ECO stage
  now destroys the wires around such a pin and routes again; R-10's retry passed the iteration where every
  earlier attempt had stopped, but its route ended with 1,104 markers. 1,071 of them are metal spacing on
  nets with a non-default rule, which the router also reads on its own routed database with nothing
  changed and which the sign-off deck does not find (R-10's record): the router cannot read back where it
  narrowed such a net at its pins. The ECO stage now routes those nets again too;
* every figure of the routed top (R-3): setup, hold, data and clock slew, port skew, trunk layers, four
  router markers at the south pins, the power grid's via stacks (DRC) and flat timing. The fixes for the
  pins, the via stacks, the scan enable, the tree's leaves and hold (chains ordered along the tree) are
  committed and run in T-2, which closed hold after its tree and again after global routing, with setup at
  -13.4 ps on a clock gate enable after global routing, and routed with no violations, the pin markers gone;
* the top's clock slew, after three attempts (pending row ``top-clock-slew``). The cause of the third
  attempt's imbalance was found in C-3: the clock repair read stale slews after its own edits and grew
  repeaters below figures that no longer existed. With the timing graph rebuilt after each round, R-9's
  repair ended with no net over 32 ps in 18 rounds and kept the register clock arrivals at SS at 735.8 to
  952.3 ps (R-8: 853.5 to 1,143.3 ps); hold then closed in the tree stage. Routed figures are not yet in;
* the top's clock-gate enables: each gate's clock arrives before its registers' by the depth of the tree
  under it (C-2, C-3). The clock-gate skew pass delays a gate and its registers together where the paths
  that they launch leave room: R-11's tree stage closed setup at -34.6 ps where R-9's closed at -91.8 ps,
  and a fresh read of its database gives -27.8 ps at an ingress entry gate (R-9: -77.6 ps at a dispatch
  load gate);
* the IR split with R-7's slice beneath a top of record, and the top of record itself on the 53% outline:
  R-11 on R-7's views was routed with no router violation (13 threads, 2 h 59 min of detailed routing).
  Its extraction read +18.6 ps setup at the slow corner and -6.1 ps hold at the fast corner in the flow's
  mode, with 856 and 243 pins over the 60 ps slew limit, and 190 trunk segments off M6-M7 (R-3: 311). Its
  ECO stage, whose slew repair to 20% inside the limit added 2,782 buffers and left setup at -39.4 ps on
  the estimate, was still routing when this session ended (R-11 record); no top has been through
  `signoff` since R-3;
* the power grid's via stacks in a routed top (`amm_top:drc`). The top's floorplan, streamed to GDS with
  the slices merged, had no judged marker in 416 of 2,080 windows of the sign-off deck (D-1; R-3: 28,041
  markers in 339 of 1,692).

The top's detailed routing is being cut down at its cause (C-2): the router's violations sit in the dense
clumps of the spine, where the placer packs the entries to a density of 0.55 although the top's cells
cover a tenth of the spine. Global routing now derates M2 by 0.5 and M3 by 0.35 (first iteration on T-2's
tree: 13,726 violations against 17,857), and R-9 and R-11 place at 0.35 (densest 10 um square 0.65 to
0.43, placed WNS +4.9 ps in a trial). R-11, placed at 0.35, began detailed routing with 14,451 violations
after its first iteration (R-3: 18,143), most of them M2 end-of-line keep-out (4,821), and ended with none
after six iterations. At 13 threads the first iteration took 50 minutes (72 at eight) and the second 72;
the route stage took 10,995 s in all, so a whole top run with its ECO and sign-off does not yet fit a
working session.

Release 1.0 has not been made. It waits for a `make signoff` run from a clean checkout that builds both
levels of record, and the README will then name its commit and the block's state.
