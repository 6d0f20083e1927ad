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

The picture is the final database of the release run
(`runs/closure-signoff.rst`): the payload macros in mirrored pairs across the
middle with bank 0 at the east end, the header macros flush with the east
edge, crossbar pins on the north edge and link pins on the south edge.

## Status

The `signoff` command passes the release run: SIGNOFF PASS, with 28 checks
passed and none open (frozen, antenna, rebuilt, levels, faults and record not
applicable), in both modes and at SS, TT and FF on extracted wires. One
target of the specification that the command does not measure is still
missed after three attempts: partial-load power for standard cells alone is
46.7% of full load against 40% (35.9% with the SRAM estimate, which meets
it). It stands in `signoff/pending` with its cause, so the design as a whole
is **not signed off**. Every other own check passes.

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
Commits after `7ee667b` change the pending list, documents, run records, the
scan check's bad-input case and the IR map script; no input of the flow.

## RTL freeze

The RTL was frozen at commit `bab6e9a` with `HEADER_ENTRIES` = 32. One change
has been made since, for a reason from the timing reports: the entry table
keeps a third credit need per queue, so that the age-matrix scan no longer
feeds the credit check (`doc/plan.rst`, The issue loop). It was reviewed
against the requirements and the plan (`doc/design_review.rst`, R20 to R22),
the pipeline model was brought to its per-queue form (`doc/model_check.rst`),
and a lock-step test compares it with the frozen table on every output and
cycle (`tests/unit/entry_table/run.sh`). With it, synthesis gives 53,995
standard cells. The outline is fixed there, at 183.762 x 115.020 um (core
179.442 x 110.700 um), in the flow settings (`die_outline`) and in the
sign-off limits (`die_area_um2` at most 21,136.4 um2).

## Targets and results

The figures come from the release run, commit `7ee667b`, unless the row says
otherwise.

| target | limit | result | source |
| --- | --- | --- | --- |
| setup, 38 ps uncertainty, 5% OCV, extracted | 0 ps at 800 MHz | +11.2 ps at SS (age matrix to `third_need`), +268 ps TT, +349 ps FF, both modes | sign-off `slack` |
| hold, extracted | 0 ps at SS, TT and FF | +13.3 ps SS, +16.6 ps TT, +7.4 ps FF, both modes | sign-off `slack` |
| skew over every `clk` sink | 80 ps at each corner | 74.1 ps SS, 49.2 ps TT, 47.2 ps FF | `make measure_skew` |
| clock slew | Liberty's and the specification's limits | 47.2 ps at TT (limit 60), no pin over | sign-off `clocks` |
| port skew | 62.5 ps | 24.7 ps SS | sign-off `clocks` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over; worst slew 0.285 ns at SS (limit 0.32) | sign-off `electrical` |
| cells | about 50,000, `HEADER_ENTRIES` 32 to 64 | `HEADER_ENTRIES` = 32: 53,995 synthesized; 71,226 routed with taps and fill aside (10,321 hold buffers, 830 clock delay buffers) | sign-off `size`, final netlist |
| outline | 1.6:1, 53% utilization, at most 21,136.4 um2 | 183.762 x 115.020 um (21,136.3 um2); 53.0% at floorplan, 65.0% final | `make measure_utilization`, sign-off `goals` |
| Vt mix | SLVT at most 32% of standard cells | 6.53% | `make measure_vt_mix` |
| clock gating | at least 92% of flops behind a gate | 99.13% | `make measure_clock_gating` |
| routing, DRC, LVS | no violation, signals on M2 to M7 | 0 router violations; `routing`, `drc` (258 rules) and `lvs` pass | sign-off |
| throughput | 50 GB/s each way | 51.2 GB/s in and 51.2 GB/s out | `test=full_load`, sign-off `bench` |
| cut-through latency | at most 9 cycles | 7 cycles, from idle and awake | `test=latency` |
| gate-level simulation | every run on the synthesized and final netlists | 24 of 24 | sign-off `gatesim` |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 (2 equivalent), 19 of 20 | sign-off `mutants` |
| equivalence | final netlist equal to synthesized and to the RTL | `equiv` proved; `rtl` proved every output, clock, reset and macro input and 8,942 of 9,429 register next states, with 0 differences in 64 random runs of 20,000 cycles | sign-off `equiv`, `rtl` |
| scan shift | 17 chains, none broken | 17 of 17 on the final netlist (chains 0 and 8 invert, by their odd length) | `make check_scan_chains` |
| no SRAM access when idle | none in `test=idle` | none on any of the 12 macros | `make idle_sram_access` |
| idle power | at most 15% of full-load standard-cell power | 2.74% (0.475 of 17.35 mW) | `make power_ratios` |
| partial-load power | at most 40% of full load | 46.7% for standard cells (**miss**, pending); 35.9% with SRAM power scaled by accesses (estimate) | `make power_ratios` |
| four-state reset | no control output unknown after reset | none unknown on the final netlist | `make four_state_reset` |
| IR drop | 2.4% at the workload's power | 1.27% on VDD (8.9 mV), 1.24% on VSS (8.7 mV), at 35.5 mW with the register files' estimate | sign-off `ir` |

![IR drop on VDD, M1](doc/images/ir_vdd.png)
![IR drop on VSS, M1](doc/images/ir_vss.png)

The maps show the worst static drop at M1 in each square micron, blue for
none and red for the worst (8.9 mV on VDD and 8.7 mV on VSS), with the macros in grey. They
are drawn by `flow/ir_map.py` from sign-off's voltage tables of the release
run, and `make ir_split` splits the worst point's drop by layer
(`runs/closure-signoff.rst`).

## Hand-off views

`make handoff` (part of `make signoff`) writes these into
`build/flow/handoff/`, and `flow/handoff_check.py` checks that they agree:
pins by name, direction, side and layer across LEF, Liberty, netlists and
SPEF, and every port arc of the models against flat timing of the extracted
database at each corner, within 2 ps or 0.2%. `doc/integration.rst` is the
guide for placing the block.

| view | file |
| --- | --- |
| layout, fill and taps in | `hazelwood_egq.gds` |
| abstract | `hazelwood_egq.lef` |
| netlist, and with physical cells for LVS | `hazelwood_egq.v`, `hazelwood_egq_lvs.v` |
| parasitics at SS, TT and FF (one extraction) | `hazelwood_egq_{SS,TT,FF}.spef` |
| constraints of each mode | `hazelwood_egq_func.sdc`, `hazelwood_egq_shift.sdc` |
| timing models, functional mode | `hazelwood_egq_{SS,TT,FF}.lib` |
| what each view assumes, and the budgets' clock reference | `README.txt` |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`,
`doc/units.rst`), the review table with the review of the third-need change
(`doc/design_review.rst`), the two Murphi models with the pipeline model in
its per-queue form (`doc/model_check.rst`), the RTL, the testbench with its
reference model, the flow from RTL to GDS, sign-off (SIGNOFF PASS in the
release run), the hand-off views with their check, the integration notes
(`doc/integration.rst`), and every own check but one. The project's own
checks each have a case in `tests/cases` that must fail.

Open, in `signoff/pending`: partial-load power for standard cells (46.7%
against 40%). In the partial-load window the four root gates are open in 97
to 98% of cycles, because the busy terms hold them open while a cut-through
TLP waits for its next line, so the whole distribution runs. Three attempts
are recorded: delay chains below the leaf gates (9% less partial-load power,
dropped because gate enables fell short), the tree rebuilt by structure
(51.7% to 44.9% in the trial run, 46.7% in the release run), and smaller tree
and delay cells (about 42.6%, an estimate on the trial netlist, not taken
through timing). The remaining fix is an RTL change to the busy terms that
open the root gates.

## Known weaknesses

- The release run's flow ran from a clean checkout of `7ee667b`; `signoff/pending` was brought to `dc92023` (the slack row removed, on the flow's extracted hold of +13.3 ps at SS and +7.4 ps at FF) before its sign-off step began. No other input differs.
- The make target of the release run ended with an error from its own checks (partial-load power, and the scan check's bad-input case, corrected after the run); a clean `make signoff` of the corrected commit has not been run.
- Partial-load power stays over its target for standard cells (see the table). The root gates are open in 97 to 98% of the partial-load window because the busy terms hold them open while a cut-through TLP waits for its next line; an RTL change to those terms is the remaining fix and has not been made.
- The routed hold ECO adds no cells. With new cells and only the neighbours' wires rerouted, detailed routing stopped on DRT-1231 (a pin with no access point) on the first sign-off run's database; rerouting every net got past it (hold -7.9/-17.5 ps to +19.4/+2.1 ps on the second run's database, 82 minutes), but that ECO is not in the flow.
- Extraction reads the launch clock about 12 ps earlier than the global route's estimate, and hold is covered by margins at global route (18 ps, 28 ps at the register files) rather than by a better estimate.
- The clock tree carries 830 delay buffers, more than the few hundred aimed at, and its latency at SS is about 490 ps after the tree, not 400 ps.
- The hand-off Liberty models carry latest output delays only, single-value setup and hold, no derate and no shift-mode model; the register files' GDS cells are empty, since the kit ships no layout for them.
- The entry table's bounded formal check reaches 7 cycles at 32 entries; the lock-step test is the main evidence, and it is not in CI (it reads the frozen revision from git).
- The age-matrix scan now ends at `third_need`, the worst setup path of the block at +11.2 ps at SS in the release run (`doc/design_review.rst`, R20); no run has closed it at 64 entries.
- The pipeline model keeps per-entry ready bits, not the RTL's per-queue ready terms, and its 4- and 5-entry runs use VC 0 only (`doc/model_check.rst`).
- The row census of the entry table runs in `make bench` only, not in sign-off's bench, coverage, mutants or gate-level runs.
- A burst of activity shorter than one `aon_clk` cycle may not lower `pm_idle` (`doc/interface.rst`, Idle and sleep).
- One control mutant survives (`egq_write.v` payload write enable in reset): it writes zeros into a line that reset frees and that is written again before it is read, so no port shows it.
- Scan chains 0 and 8 are inverting (odd length, and the scan flop's only output is inverted); the shift check accepts each chain's polarity.
- CI's time was not measured after its function and flow parts were put side by side.

## Using it

The tools are those installed on the machine: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, `rumur` for the models, and the
`signoff` command, which is the project's sign-off and is not part of this
repository. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
| --- | --- |
| `make bench` | builds the testbench with Verilator and runs its twelve runs, with the entry-table row census |
| `make model` | runs both Murphi models (outside CI, about 11 minutes) |
| `make lint` | lints the RTL with Verilator |
| `make place` | synthesis, floorplan, scan flop swap, power grid and placement, in `build/flow` |
| `make check_floorplan` | holds the placed database to the floorplan and scan targets |
| `make final` | scan stitching, clock tree, timing repair, routing, the routed ECO, fill, netlist, SPEF and GDS |
| `make check_scan_chains measure four_state_reset idle_sram_access power_ratios` | the project's own checks on the final database and netlist |
| `make handoff` | the hand-off views and their check |
| `make ir_split` | the IR drop of each rail split by layer, on a sign-off run's power |
| `tests/unit/entry_table/run.sh all` | the entry table's lock-step test, bounded check, directed cases and wrong-table cases |
| `make ci` | the test command: the checks that CI runs |
| `make signoff` | the flow to GDS, then `signoff run` with every group (recording `runs/signoff.csv`), every own check and the hand-off, side by side |

`build/` is where every result goes. Each flow stage reruns when the content of
its inputs changes.
