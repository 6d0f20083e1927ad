# Hazelwood-EGQ

Hazelwood-EGQ is the egress queue and ordering-aware virtual-channel scheduler
of one PCIe Gen5 x8 switch port. It takes TLPs from the switch crossbar on a
512-bit valid/ready interface, stores them in nine payload and three header
SRAM macros with SEC-DED protection, keeps the PCIe producer-consumer order
within each of four VCs, and sends them to the data-link layer as the link
partner's flow-control credits allow. It is one flat block, `hazelwood_egq`,
in ASAP7 at 800 MHz, with about 52,700 synthesized standard cells and twelve
macros.

![Routed layout](doc/images/routed.png)

The picture is the final database of the run recorded in
`runs/route-signoff.rst`: the payload macros in mirrored pairs across the
middle with bank 0 at the east end, the header macros flush with the east
edge, crossbar pins on the north edge and link pins on the south edge.

## Status

The design is **not signed off**. The whole flow now runs to a routed
database and GDS with no router violation, and `signoff` has been run on it
with every group in both modes. The misses are listed below and, each with
its figure, in `signoff/pending`.

The first complete run (`runs/route-signoff.rst`, `build/signoff/full`) ended
SIGNOFF FAIL. Its real misses are setup and hold slack, clock slew behind the
leaf-gate copies, slew on one tie net, and the gate-level, power and IR
checks, which could not bind the netlists' bit-blasted ports. Its figures are
recorded in `runs/signoff.csv`. Every other check's items passed; those checks failed only
because `signoff/pending` still held their rows from before routing. The
pending list has since been cut to the real misses, and a run of the affected
checks on the same database (`--only antenna,placement,grid,structure,
crossings,lvs,parasitics,corners,routing,macros,electrical`) gave 9 passed,
electrical open and antenna not applicable.

## RTL freeze

The RTL is frozen at commit `bab6e9a` (unchanged since): `HEADER_ENTRIES` = 32,
52,678 standard cells after synthesis, a die of 182.790 x 114.210 um (core
178.470 x 109.890 um). From here on an RTL change needs a reason from a
report, a review or a failing test. The first such change is already named
below: the "next entry fits" credit scan and the header parse into the entry
table's rows are the worst setup paths of every run.

## Targets and results

The figures come from the runs named, on the RTL of `bab6e9a`, the
testbench of `fc09d67` and the flow scripts and constraints of `b908267`,
all unchanged since.

| target | limit | result | run |
| --- | --- | --- | --- |
| setup at SS, 38 ps uncertainty, 5% OCV, extracted | 0 ps at 800 MHz | -66.8 ps, TNS -0.33 ns, 12 endpoints (`credit.credit_next_ok`, entry table rows); met at FF (+363.4 ps) | sign-off `slack` |
| hold, extracted | 0 ps at SS, TT and FF | -17.6 ps SS (18 endpoints), -10.1 ps TT (16), -17.0 ps FF (166) | sign-off `slack` |
| skew over every `clk` sink | 80 ps at each corner | 101.0 ps SS, 56.8 ps FF on extracted wires (69.7 / 37.5 ps on placement estimates) | `make measure_skew` |
| clock slew | Liberty's and the specification's limits | 140.8 ps at TT against 60 ps on 176 of 9,280 register clock pins | sign-off `clocks` |
| cells | about 50,000, `HEADER_ENTRIES` 32 to 64 | `HEADER_ENTRIES` = 32: 52,678 synthesized; 71,144 routed with taps and fill aside (about 10,600 hold buffers and 1,856 clock delay buffers) | `runs/synth-entry-count.rst`, `runs/route-signoff.rst` |
| outline | 1.6:1, 53% utilization | 182.790 x 114.210 um die; 53.0% at floorplan, 65.3% final | `make measure_utilization` |
| Vt mix | SLVT at most 32% of standard cells | 6.54% (RVT 92.7%, LVT 0.7%) | `make measure_vt_mix` |
| clock gating | at least 92% of flops behind a gate | 99.13% (9,199 of 9,280) | `make measure_clock_gating` |
| routing | no violation, signals on M1 to M7 | 0 router violations, 0 antenna violations; sign-off `routing`, `lvs` (trace) and `drc` (46 of 228 windows) clean | `runs/route-signoff.rst` |
| throughput | 50 GB/s each way | 51.2 GB/s in and 51.2 GB/s out | `test=full_load`, sign-off `bench` |
| cut-through latency | at most 9 cycles | 7 cycles, from idle and awake | `test=latency` |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 (2 equivalent), 18 of 20 | sign-off `mutants` |
| equivalence | final netlist equal to synthesized and to the RTL | proved (`equiv`); `rtl` proved with 512 of 30,190 points on random cycles | sign-off `equiv`, `rtl` |
| scan shift | 17 chains, none broken or inverted | 17 of 17 pass on the final netlist | `make check_scan_chains` |
| no SRAM access when idle | none in `test=idle` | none on any of the 12 macros | `make idle_sram_access` |
| idle power | at most 15% of full-load standard-cell power | 4.58% (0.776 of 16.964 mW, TT, SPEF) | `make power_ratios` |
| partial-load power | at most 40% of full load | 45.1% for standard cells (miss); 35.0% with SRAM power scaled by accesses (estimate) | `make power_ratios` |
| four-state reset | no control output unknown after reset | 18 outputs unknown on the final netlist (miss) | `make four_state_reset` |
| IR drop | 2.4% at the workload's power | not measured: sign-off's power run could not bind the netlist | sign-off `ir` |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`,
`doc/units.rst`), the review table (`doc/design_review.rst`), the two Murphi
models (`doc/model_check.rst`), the RTL of every unit at full size, the
testbench with its reference model (twelve runs, all passing, with every
model counterexample a directed case), coverage and mutants in CI, the
functional and shift-mode constraints, and the flow through synthesis,
floorplan, scan flop swap, power grid, placement, scan stitching, clock tree,
timing repair, routing, a routed ECO and GDS. The project's own checks exist
for the scan shift, the four-state reset, utilization, skew, Vt mix, clock
gating, register-file accesses in the idle run, and idle and partial-load
power, each with a case in `tests/cases` that must fail.

Open, each in `signoff/pending` with its figure:

- setup at SS (-66.8 ps) and hold at every corner (down to -17.6 ps); the
  routed hold fix stopped on a pin left without an access point (DRT-1231);
- skew on extracted wires, 101.0 ps at SS, and clock slew of 140.8 ps at TT
  (limit 60 ps) on 176 register clock pins behind the leaf-gate copies;
- slew on one tie cell that drives 784 loads, which placement's tie split
  left whole;
- sign-off's gate-level simulation, power and IR, which cannot bind the
  netlists' bit-blasted ports (synthesis runs `splitnets -ports`);
- partial-load standard-cell power (45.1%);
- the four-state reset simulation of the final netlist.

The next run starts from synthesis: keep the ports as vectors, split the tie
fanout before placement, shorten the two RTL paths named below, and balance
the tree on global-route parasitics.

## Known weaknesses

- The worst setup paths are RTL paths: the "next entry fits" credit scan
  (`credit.credit_next_ok`) and the header parse into the entry table's age
  and dependency rows (`ingress.line_type` to `entry_table.age` and `.dep`).
  Placement meets them with ideal clocks only within 20 ps, so the 5% derate
  on a 650 to 740 ps tree leaves them short after routing.
- The clock tree is balanced with about 1,900 delay buffers on placement
  estimates; on extracted wires the skew grows (`runs/route-signoff.rst`).
- Partial-load power is mostly clock power: with one VC busy every root gate
  stays open most of the time.
- Only 8 bumps (4 a rail) fall on the die at the 50 um pitch.
- The pipeline model checks the plan's per-entry form of the issue loop, not
  the RTL's per-queue form (`doc/model_check.rst`).
- A burst of activity shorter than one `aon_clk` cycle may not lower
  `pm_idle` (`doc/interface.rst`, Idle and sleep).
- Two control mutants survive (`egq_aon.v` settle count, `egq_write.v`
  payload write enable in reset). The first changes only when the threshold is
  taken back after an always-on reset, which the specification does not fix
  to the cycle; the second writes a line that is free after reset and written
  again before it is read, so no port shows it.
- The flow's stages were run one by one with the committed scripts for the
  figures here, with the later stages tried on copies; a clean `make signoff`
  from an empty `build/` has not been timed end to end.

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
| `make ci` | the test command: the checks that CI runs |
| `make signoff` | the flow to GDS, `signoff run` with every group, and every own check |

`build/` is where every result goes. Each flow stage reruns when the content of
its inputs changes.
