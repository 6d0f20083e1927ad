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

The picture is the final database of the run recorded in
`runs/second-signoff.rst`: the payload macros in mirrored pairs across the
middle with bank 0 at the east end, the header macros flush with the east
edge, crossbar pins on the north edge and link pins on the south edge.

## Status

The design is **not signed off**. The flow runs from RTL to a routed
database and GDS with no router violation, and `signoff` has been run on it
with every group in both modes (`runs/second-signoff.rst`,
`build/signoff/full2`): SIGNOFF FAIL, with 24 checks passed. Setup is met at
every corner. The misses are hold at every corner by up to 17.5 ps, slew on
the scan-enable pins of the leaf-gate copies, clock slew at 11 register
clock pins, and static IR drop of 7.1% against 2.4%. The full run failed on
the last three because the pending list did not yet name them; each now
stands in `signoff/pending` with its figure, and a run of those four checks
on the same database gives all four OPEN.

## RTL freeze

The RTL was frozen at commit `bab6e9a` with `HEADER_ENTRIES` = 32. One change
has been made since, for a reason from the timing reports: the entry table
keeps a third credit need per queue, so that the age-matrix scan no longer
feeds the credit check (`runs/second-signoff.rst`, `doc/plan.rst`, The issue
loop). With it, synthesis gives 53,995 standard cells, and the floorplan,
sized for 53% utilization, grows the die from 182.790 x 114.210 um to
183.762 x 115.020 um (core 179.442 x 110.700 um). A lock-step test compares
the new entry table with the frozen one on every output and cycle
(`tests/unit/entry_table/run.sh`).

## Targets and results

The figures come from the run of `runs/second-signoff.rst`, made with the
scripts, RTL and testbench of commit `9de8481`. Synthesis ran before the last
of its commits, which changes one comment in the RTL. The own checks ran with
the `make signoff` recipe and the case fix of the commit that carries this
README.

| target | limit | result | run |
| --- | --- | --- | --- |
| setup at SS, 38 ps uncertainty, 5% OCV, extracted | 0 ps at 800 MHz | met at SS, TT and FF in both modes; +11.0 ps at SS | sign-off `slack` |
| hold, extracted | 0 ps at SS, TT and FF | -7.9 ps SS (8 endpoints), -7.7 ps TT (5), -17.5 ps FF (101, mostly register-file write data), both modes | sign-off `slack` |
| skew over every `clk` sink | 80 ps at each corner | 71.8 ps SS, 44.5 ps FF on extracted wires | `make measure_skew` |
| clock slew | Liberty's and the specification's limits | 78.1 ps at TT against 60 ps on 11 of 9,364 register clock pins (140.8 ps on 176 in the first pass) | sign-off `clocks` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 113 pins over at SS, worst 0.634 ns (limit 0.32) on the SE pins of leaf-gate copies | sign-off `electrical` |
| cells | about 50,000, `HEADER_ENTRIES` 32 to 64 | `HEADER_ENTRIES` = 32: 53,995 synthesized; 75,288 routed with taps and fill aside (4,656 hold buffers, 2,696 clock delay buffers) | `runs/second-signoff.rst` |
| outline | 1.6:1, 53% utilization | 183.762 x 115.020 um die; 53.0% at floorplan, 66.8% final | `make measure_utilization` |
| Vt mix | SLVT at most 32% of standard cells | 7.15% | `make measure_vt_mix` |
| clock gating | at least 92% of flops behind a gate | 99.13% | `make measure_clock_gating` |
| routing | no violation, signals on M1 to M7 | 0 router violations, 0 antenna violations; sign-off `routing`, `lvs` (trace) and `drc` (46 of 228 windows) clean | `runs/second-signoff.rst` |
| throughput | 50 GB/s each way | 51.2 GB/s in and 51.2 GB/s out | `test=full_load`, sign-off `bench` |
| cut-through latency | at most 9 cycles | 7 cycles, from idle and awake | `test=latency` |
| gate-level simulation | every run on the synthesized and final netlists | 24 of 24 (three random starts and all ones) | sign-off `gatesim` |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 (2 equivalent), 18 of 20 | sign-off `mutants` |
| equivalence | final netlist equal to synthesized and to the RTL | proved (`equiv`); `rtl` proved but for 526 of 30,442 points, which passed 20,000 random cycles | sign-off `equiv`, `rtl` |
| scan shift | 17 chains, none broken or inverted | 17 of 17 pass on the final netlist | `make check_scan_chains` |
| no SRAM access when idle | none in `test=idle` | none on any of the 12 macros | `make idle_sram_access` |
| idle power | at most 15% of full-load standard-cell power | 4.55% | `make power_ratios` |
| partial-load power | at most 40% of full load | 51.7% for standard cells (miss); 39.6% with SRAM power scaled by accesses (estimate) | `make power_ratios` |
| four-state reset | no control output unknown after reset | 0 unknown on the final netlist | `make four_state_reset` |
| IR drop | 2.4% at the workload's power | 7.10% on VDD, 7.09% on VSS (49.7 mV, at the macros' supply pins), with 4 bumps a rail; map in `doc/images/ir_vdd.png` | sign-off `ir` |

![IR drop on VDD, M1](doc/images/ir_vdd.png)

The map shows the worst static drop on VDD at M1 in each square micron, blue
for none and red for the worst (49.7 mV), with the macros in grey. It is
drawn by `flow/ir_map.py` from sign-off's voltage table.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`,
`doc/units.rst`), the review table (`doc/design_review.rst`), the two Murphi
models (`doc/model_check.rst`), the RTL of every unit at full size, the
testbench with its reference model (twelve runs, all passing, on the RTL and
on both netlists), coverage and mutants in CI, the functional and
shift-mode constraints, and the flow through synthesis, floorplan, scan flop
swap, power grid, placement, scan stitching, clock tree, timing repair,
routing, a routed ECO and GDS. Setup, skew, gate-level simulation, power,
scan shift, the four-state reset, utilization, Vt mix, clock gating, idle
register-file accesses and idle power meet their targets. The project's own
checks each have a case in `tests/cases` that must fail.

Open, each in `signoff/pending` with its figure:

- hold at every corner, by up to 17.5 ps at FF, although hold was repaired to
  a 35 ps margin on the global route's wires; a routed hold ECO stops on a pin
  left without an access point (DRT-1231);
- slew on the scan-enable pins of the leaf-gate copies (0.634 ns against
  0.32 ns): the copies are made in the clock-tree stage and hang on
  scan-enable nets that were buffered before them;
- clock slew of 78.1 ps at TT (limit 60 ps) at 11 register clock pins;
- static IR drop of 7.1% against 2.4% at full load, with only four bumps a
  rail on the die and the macros' supply pins the worst;
- partial-load standard-cell power (51.7%), most of it in the clock tree and
  its delay chains, which run whenever a root gate is open.

The next run starts from the clock tree: buffer the scan-enable nets after
the gate split, and hold-fix the register-file write data at the fast corner
with a margin of its own. The IR drop needs a denser grid on M8 and M9 over
the macros, or more feed points, and starts from the power grid.

## Known weaknesses

- Hold on the global route's wires reads up to 20 ps better than on the
  extracted wires at the fast corner, mostly on register-file write data,
  and the routed ECO cannot add cells (DRT-1231).
- The clock tree is balanced with about 2,700 delay buffers on placement
  estimates, which raise latency to 760 ps at SS and carry a third of the
  partial-load clock power. Chains below the leaf gates saved 9% of that
  power but left gate enables short.
- Only 8 bumps (4 a rail) fall on the die at the 50 um pitch.
- The entry table's bounded formal check reaches 7 cycles at 32 entries and
  lets allocation take only the lowest free entry; the lock-step test is the
  main evidence, and it is not in CI (it reads the frozen revision from git).
- The testbench's deep-queue credit case fills rows 0 to 30 of the entry
  table, not row 31.
- The pipeline model checks the plan's per-entry form of the issue loop, not
  the RTL's per-queue form (`doc/model_check.rst`).
- A burst of activity shorter than one `aon_clk` cycle may not lower
  `pm_idle` (`doc/interface.rst`, Idle and sleep).
- Two control mutants survive (`egq_aon.v` settle count, `egq_write.v`
  payload write enable in reset). The first changes only when the threshold is
  taken back after an always-on reset, which the specification does not fix
  to the cycle; the second writes a line that is free after reset and written
  again before it is read, so no port shows it.
- The stages of the recorded run were run by `make final` from synthesis in
  one session, apart from one restart at the repair stage; a clean
  `make signoff` from an empty `build/` has not been timed end to end.

## Using it

The tools are those installed on the machine: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, `rumur` for the models, and the
`signoff` command, which is the project's sign-off and is not part of this
repository. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
| --- | --- |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | runs both Murphi models (outside CI) |
| `make lint` | lints the RTL with Verilator |
| `make place` | synthesis, floorplan, scan flop swap, power grid and placement, in `build/flow` |
| `make check_floorplan` | holds the placed database to the floorplan and scan targets |
| `make final` | scan stitching, clock tree, timing repair, routing, the routed ECO, fill, netlist, SPEF and GDS |
| `make check_scan_chains measure four_state_reset idle_sram_access power_ratios` | the project's own checks on the final database and netlist |
| `tests/unit/entry_table/run.sh all` | the entry table's lock-step test, bounded check and wrong-table cases |
| `make ci` | the test command: the checks that CI runs |
| `make signoff` | the flow to GDS, `signoff run` with every group, and every own check |

`build/` is where every result goes. Each flow stage reruns when the content of
its inputs changes.
