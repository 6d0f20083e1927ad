# Hazelwood-EGQ

Hazelwood-EGQ is the egress queue and ordering-aware virtual-channel scheduler
of one PCIe Gen5 x8 switch port. It takes TLPs from the switch crossbar on a
512-bit valid/ready interface, stores them in nine payload and three header
SRAM macros with SEC-DED protection, keeps the PCIe producer-consumer order
within each of four VCs, and sends them to the data-link layer as the link
partner's flow-control credits allow. It is one flat block, `hazelwood_egq`,
in ASAP7 at 800 MHz, with about 54,000 synthesized standard cells and twelve
macros.

![Routed layout](doc/images/routed.png)

The picture is the final database of the clean sign-off run of commit
`e09e823` (`runs/clean-signoff.rst`): the payload macros in mirrored pairs
across the middle with bank 0 at the east end, the header macros flush with
the east edge, crossbar pins on the north edge and link pins on the south
edge.

## Status

Commit `e09e823` is signed off: one `make signoff` of it from a clean clone
with an empty `build/` gave **SIGNOFF PASS**, with every target of the
specification met, and ended with exit 0. It holds the mended sleep handshake
(`abb2d6a`), the bench runs that test it, and a routed-ECO step that swaps
clock cells of the tree's late branches to faster flavors
(`runs/sleep-handshake.rst`). `signoff/pending` is empty. Commits after
`e09e823` change documents and run records only.

## Sign-off of e09e823

One `make signoff` of commit `e09e823` from a clean clone with an empty
`build/`, eight threads, ran every stage from synthesis to GDS, then
`signoff run` with every group, every own check and the hand-off, in 104
minutes (2026-12-22, 22:07 to 23:51 UTC), and ended with exit status 0:

- sign-off: SIGNOFF PASS, 27 checks passed; `lock` was not applicable in the
  clean clone, which has no locked limits beside it, and passed in the
  release run below;
- own checks: every check passed, and every bad-input case failed its check
  as it must;
- hand-off: views written, and their check and its four bad-input cases
  passed.

`signoff run --release -j 6` on that database, from the working checkout at
`e09e823` with the `runs/signoff.csv` that the run recorded, gave SIGNOFF
PASS with 29 checks passed, `lock` and `record` among them (23:53 to 00:20
UTC). The run record is `runs/clean-signoff.rst`.

CI, as a new user runs it (`.ci/run` on a clean clone of `e09e823`, with an
empty `build/` and `HOME`), took 9 minutes (530 s) and exited 0.

## Release 1.1

Release 1.1 is commit `6e1812d`, and its figures are in `runs/release-1.1.rst`. One `make signoff` of it from a clean
clone with an empty `build/`, eight threads, nothing changed while it ran,
took 197 minutes (21:44 to 01:01 UTC) and ended with exit status 0:

- sign-off: SIGNOFF PASS, 28 checks passed;
- own checks: every check passed, partial-load power and clock activity
  among them, and every bad-input case failed its check as it must;
- hand-off: views written, and their check and its four bad-input cases
  passed.

Its final database and netlist are byte for byte those of the clean run of
`9824a90` before it (18:21 to 21:42 UTC, 200 minutes), which also gave
SIGNOFF PASS but ended with exit status 2: the clock-gating bad-input case
stopped on ODB-0370 before its check, since it could not reconnect the
sized tree's `dont_touch` buffers. `6e1812d` corrects that case and records
`runs/signoff.csv` from that run, and changes no input of the flow; the
release run recorded the same figures. `signoff run --release` on the
`9824a90` database, with that file, gave SIGNOFF PASS with 29 checks passed,
the record among them (21:44 to 22:27 UTC, six threads). The run record is
`runs/release-1.1.rst`; the change, its measurements and the first clean
run (`40e9902`, which failed sign-off on one net's slew) are in
`runs/partial-load-enables.rst`.

CI, as a new user runs it (`.ci/run` on a clean clone of `9c0715c`, empty
`build/` and `HOME`), took 16 minutes and exited 0: the function checks, the flow to placement
with its checks and the early sign-off run, and the register-file reset
test, two at a time.

## Release 1.0

Release 1.0 is commit `7ee667b`. One `make signoff` from a clean checkout of
it, with an empty `build/`, ran the flow from synthesis to GDS, `signoff run`
with every group in both modes, the project's own checks and the hand-off
views in 100 minutes (02:12 to 03:52 UTC, eight threads). Sign-off gave
SIGNOFF PASS; the pending list was brought to commit `dc92023` (the `slack`
row removed, on the flow's own extracted hold) before the sign-off step
began, and no other input differs. The make target ended with an error from
two own checks: partial-load power, which is pending, and the scan check's
bad-input case, whose pattern no longer matched the netlist's vector ports;
the case was corrected in `5def348` and fails as it must on the release
netlist. `signoff run --release` on the release database afterwards gave
SIGNOFF PASS with 29 checks passed, the record among them.
Until the release 1.1 changes, commits after `7ee667b` changed the pending
list, documents, run records, the scan check's bad-input case and the IR map
script; no input of the flow.

## RTL freeze

The RTL was frozen at commit `bab6e9a` with `HEADER_ENTRIES` = 32. Three changes
have been made since, each for a reason from the reports:

- The entry table keeps a third credit need per queue, so that the age-matrix
  scan no longer feeds the credit check (`doc/plan.rst`, The issue loop). It
  was reviewed against the requirements and the plan (`doc/design_review.rst`,
  R20 to R22), the pipeline model was brought to its per-queue form
  (`doc/model_check.rst`), and a lock-step test compares it with the frozen
  table on every output and cycle (`tests/unit/entry_table/run.sh`).
- For release 1.1, each root clock gate opens only for an edge at which one of
  its registers can change, in place of the group's busy terms, which held the
  roots open in 97 to 98% of the partial-load window (`doc/plan.rst`, Clocks
  and resets; `runs/partial-load-enables.rst`). It was reviewed the same way
  (R23 and R24, both fixed), the pipeline model checks that a closed scheduler
  gate loses nothing, a lock-step test runs the design against a copy with
  every root gate open (`tests/unit/gating/run.sh`), and the review's
  counterexample is a directed test (`tests/unit/threshold/run.sh`).
- The sleep request passes from the always-on side to the core in a
  four-phase handshake with a new flag, `sleep_clear`, so that `pm_sleep_ack`
  answers only a sleep state reached for the request now standing, and a core
  reset with the request standing leaves the port closed (`abb2d6a`;
  `doc/interface.rst`, Idle and sleep and Resets). The bench's sleep run now
  also gives up a request and raises it again one `aon_clk` cycle later, with
  traffic and idle, and resets the core 78 times while a request stands; these
  tests fail on the RTL before the change.

The outline is fixed at 183.762 x 115.020 um (core 179.442 x 110.700 um), in
the flow settings (`die_outline`) and in the sign-off limits (`die_area_um2`
at most 21,136.4 um2).

## Targets and results

The figures come from the clean sign-off run of `e09e823`
(`runs/clean-signoff.rst`). Release 1.1's are beside them in
`runs/sleep-handshake.rst`.

| target | limit | result | source |
| --- | --- | --- | --- |
| setup, 38 ps uncertainty, 5% OCV, extracted | 0 ps at 800 MHz | +10.0 ps at SS, +249.6 ps TT, +349.0 ps FF in functional mode; +170.2 ps at SS in shift mode | sign-off `slack` |
| hold, extracted | 0 ps at SS, TT and FF | +16.6 ps SS, +14.0 ps TT, +5.2 ps FF, both modes | sign-off `slack` |
| skew over every `clk` sink | 80 ps at each corner | 68.2 ps SS, 39.0 ps TT, 40.2 ps FF | `make measure_skew` |
| clock slew | Liberty's and the specification's limits | 48.8 ps at TT (limit 60), no pin over | sign-off `clocks` |
| port skew | 62.5 ps | 22.7 ps SS, 21.3 ps TT, 24.5 ps FF | sign-off `clocks` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over: worst slew 0.294 ns at SS (0.286 ns TT, 0.284 ns FF) against 0.32 ns; worst capacitance 11.1 fF against 23.04 fF; fanout has no limit | sign-off `electrical` |
| cells | about 50,000, `HEADER_ENTRIES` 32 to 64 | `HEADER_ENTRIES` = 32: 53,665 synthesized; 73,330 routed with taps and fill aside (13,092 hold buffers, 766 clock delay buffers) | sign-off `size`, final netlist |
| outline | 1.6:1, 53% utilization, at most 21,136.4 um2 | 183.762 x 115.020 um (21,136.3 um2); 52.9% at floorplan, 65.4% final | `make measure_utilization`, sign-off `goals` |
| Vt mix | SLVT at most 32% of standard cells | 7.46% | `make measure_vt_mix` |
| clock gating | at least 92% of flops behind a gate | 99.09% | `make measure_clock_gating` |
| routing, DRC, LVS | no violation, signals on M2 to M7 | 0 router violations; `routing`, `drc` (258 rules) and `lvs` pass | sign-off |
| throughput | 50 GB/s each way | 51.2 GB/s in and 51.2 GB/s out | `test=full_load`, sign-off `bench` |
| cut-through latency | at most 9 cycles | 7 cycles, from idle and awake | `test=latency` |
| gate-level simulation | every run on the synthesized and final netlists | 24 of 24 | sign-off `gatesim` |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 (2 equivalent), 18 of 20; survivor 90 fails the lock-step gating test (`tests/unit/gating`), and no test kills survivor 99 (see Known weaknesses) | sign-off `mutants` |
| equivalence | final netlist equal to synthesized and to the RTL | `equiv` proved; `rtl` proved every output, clock, reset and macro input and 8,906 of 9,434 register next states, with 0 differences in 64 random runs of 20,000 cycles | sign-off `equiv`, `rtl` |
| scan shift | 17 chains, none broken | 17 of 17 on the final netlist (15 of 582 flops, one of 583 that inverts, one of 40) | `make check_scan_chains` |
| no SRAM access when idle | none in `test=idle` | none on any of the 12 macros | `make idle_sram_access` |
| idle power | at most 15% of full-load standard-cell power | 2.91% (0.472 of 16.19 mW) | `make power_ratios` |
| partial-load power | at most 40% of full load | 31.89% for standard cells (5.16 of 16.19 mW); 28.19% with SRAM power scaled by accesses (estimate) | `make power_ratios` |
| four-state reset | no control output unknown after reset | none unknown on the final netlist | `make four_state_reset` |
| IR drop | 2.4% at the workload's power | 1.54% on VDD (10.8 mV), 1.24% on VSS (8.7 mV), at 34.4 mW with the register files' estimate | sign-off `ir` |

![IR drop on VDD, M1](doc/images/ir_vdd.png)
![IR drop on VSS, M1](doc/images/ir_vss.png)

The maps show the worst static drop at M1 in each square micron, blue for
none and red for the worst (10.8 mV on VDD and 8.7 mV on VSS), with the
macros in grey. They are drawn by `flow/ir_map.py` from sign-off's voltage
tables of the run of `e09e823`. `make ir_split` splits the worst
point's drop by layer (`runs/closure-signoff.rst`, on release 1.0).

## Hand-off views

`make handoff` (part of `make signoff`) writes these into
`build/flow/handoff/`, and `flow/handoff_check.py` checks that they agree:
pins by name, direction, side and layer across LEF, Liberty, netlists and
SPEF, and every port arc of the models, early and late, read back into
OpenSTA against flat timing of the extracted database at each corner, within
2 ps or 0.2%. `doc/integration.rst` is the guide for placing the block.

| view | file |
| --- | --- |
| layout, fill and taps in | `hazelwood_egq.gds` |
| abstract | `hazelwood_egq.lef` |
| netlist, and with physical cells for LVS | `hazelwood_egq.v`, `hazelwood_egq_lvs.v` |
| parasitics at SS, TT and FF (one extraction) | `hazelwood_egq_{SS,TT,FF}.spef` |
| constraints of each mode | `hazelwood_egq_func.sdc`, `hazelwood_egq_shift.sdc` |
| timing models, functional mode: late (max) and early (min) library of each corner | `hazelwood_egq_{SS,TT,FF}.lib`, `hazelwood_egq_{SS,TT,FF}_early.lib` |
| what each view assumes, and the budgets' clock reference | `README.txt` |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`,
`doc/units.rst`), the review table with the reviews of the third-need change
and of the root-gate enables (`doc/design_review.rst`), the two Murphi models
with the pipeline model's gate check (`doc/model_check.rst`), the RTL with
the root-gate enables of release 1.1 and the mended sleep handshake, the
testbench (its reference model and row census locked), the unit tests outside
it, the flow from RTL to GDS with the clock flavor swap in the routed ECO,
the hand-off views with early and late timing models and their check, the
integration notes (`doc/integration.rst`, on the `e09e823` run's figures),
and the own checks, each with a case in `tests/cases` that must fail.
`e09e823` is signed off: SIGNOFF PASS from a clean checkout, exit 0.

Open: no target of the specification, and nothing on the pending list. The
known weaknesses below stand, the thin setup and hold margins and the routed
ECO that adds no cells first among them.

## Known weaknesses

- Setup at SS is +10.0 ps and hold at FF +5.2 ps, the targets of the clock flavor swap, which reached them only after the layout of `abb2d6a` had missed setup by 22 ps with the data cells' swaps alone. The swap reads the slow and fast corners only; TT is judged by sign-off.
- The routed hold ECO adds no cells. With new cells and only the neighbours' wires rerouted, detailed routing stopped on DRT-1231 (a pin with no access point) on release 1.1's first sign-off run's database; rerouting every net got past it (82 minutes on the second run's database), but that ECO is not in the flow. In the `e09e823` run its hold fix left 6 endpoints under its own 10 ps margin.
- Hold buffers are 13,092 in the `e09e823` run, against 10,321 in release 1.0. The sized tree's later and smaller branches need more hold repair after the tree, and hold is still covered by margins at global route (18 ps, 28 ps at the register files) rather than by a better estimate.
- The routed tree spreads wider than the built one (73 ps at SS against 51 ps in the `e09e823` run), and the tree's latency at SS is about 510 to 580 ps at global route, not the 400 ps aimed at, because the sized buffers are slower than the `BUFx12` tree.
- No test kills control mutant 99, the configuration unit's acknowledge synchronizer without its reset. The unit waits two cycles after each core reset before it reads the synchronized acknowledge, and the two flops sample the acknowledge in those cycles, so the mutant is argued equivalent. It was not proved.
- The bench does not test the release of a sleep request during a long core reset, a request raised less than two `aon_clk` cycles before `rst_n` rises, or an always-on reset while the port is asleep, and its `aon_clk` edges keep one phase against `clk`.
- The core's sleep-request synchronizer and `sleep_clear` take no reset, by design, so the core reset at power-up has a minimum width (interface specification, section Resets).
- After an always-on reset an idle port raises `pm_idle` earlier than it would with its clocks running, since the core's view of the threshold acknowledge is clocked only with the write side (`doc/interface.rst`, Resets, which specifies this). The lock-step gating test allows exactly that difference.
- The lock-step gating test, the threshold sweep and the entry table's lock-step test are not in CI; the gating test's random traffic loads the port 8 to 18% on average, with saturated bursts.
- The hand-off Liberty models hold single-value setup and hold, no derate and no shift-mode model, and are compared with flat timing at a 10 fF load only; the register files' GDS cells are empty, since the kit ships no layout for them.
- The entry table's bounded formal check reaches 7 cycles at 32 entries; the lock-step test is the main evidence (it reads the frozen revision from git).
- The age-matrix scan ends at `third_need`, the block's worst setup path in the `e09e823` run (`doc/design_review.rst`, R20); no run has closed it at 64 entries.
- The pipeline model keeps per-entry ready bits, not the RTL's per-queue ready terms, its 4- and 5-entry runs use VC 0 only, and it has no WRR order registers, so their settling behind a closed scheduler gate is argued, and covered by the lock-step gating test, not model-checked (`doc/model_check.rst`).
- The row census of the entry table runs in `make bench` only, not in sign-off's bench, coverage, mutants or gate-level runs.
- A burst of activity shorter than one `aon_clk` cycle may not lower `pm_idle` (`doc/interface.rst`, Idle and sleep).
- A scan chain of odd length inverts, since the scan flop's only output is inverted: chain 15 (583 flops) does in the `e09e823` run. The shift check accepts each chain's polarity, and the flow writes it beside the final database.
- No flow stage reads slew on the extracted wires, and the route stage's report after detailed routing repeats the global route's estimates: a slew miss is first seen by sign-off. The worst data slew in the `e09e823` run is 0.294 ns at SS, 26 ps under the limit.
- Clock power is measured with zero-delay activity from one seed of each window, and the register files' own clock-pin power is not in any figure, since their Liberty carries no power tables.

## Using it

The tools are those installed on the machine: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, `rumur` for the models, and the
`signoff` command, which is the project's sign-off and is not part of this
repository. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
| --- | --- |
| `make bench` | builds the testbench with Verilator and runs its twelve runs (the sleep run holds four tests), with the entry-table row census |
| `make model` | runs both Murphi models (outside CI, about 11 minutes) |
| `make lint` | lints the RTL with Verilator |
| `make place` | synthesis, floorplan, scan flop swap, power grid and placement, in `build/flow` |
| `make check_floorplan` | holds the placed database to the floorplan and scan targets |
| `make final` | scan stitching, clock tree, timing repair, routing, the routed ECO, fill, netlist, SPEF and GDS |
| `make check_scan_chains measure four_state_reset idle_sram_access power_ratios` | the project's own checks on the final database and netlist; `power_ratios` splits each window's power into tree, registers, logic and hold buffers |
| `make handoff` | the hand-off views and their check |
| `make ir_split` | the IR drop of each rail split by layer, on a sign-off run's power |
| `tests/unit/entry_table/run.sh all` | the entry table's lock-step test, bounded check, directed cases and wrong-table cases |
| `tests/unit/gating/run.sh all` | the root clock gating against a copy with every root gate open, random and directed, and eight broken enables that must fail (about 15 minutes) |
| `tests/unit/macro_reset/run.sh all` | four-state RTL run: every register-file enable 0 from the second edge of a core reset, and its bad case (in CI, a few seconds) |
| `tests/unit/threshold/run.sh all` | the threshold handshake after an always-on reset, swept over the write's offset, and its bad case |
| `make root_enables` | setup of the root-gate enables at placement, at SS, and its bad case |
| `make clock_activity clock_activity_case` | root and leaf gate open fractions, clock branch power and the enable terms of each root in the power windows, and a root tied open that must fail |
| `make ci` | the test command: the checks that CI runs; `.ci/run` on a clean clone of `e09e823` with an empty `build/` and `HOME` took 9 minutes (530 s, eight and six threads side by side) and exited 0 |
| `make signoff` | the flow to GDS, then `signoff run` with every group (recording `runs/signoff.csv`), every own check and the hand-off, side by side |

`build/` is where every result goes. Each flow stage reruns when the content of
its inputs changes.
