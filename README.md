# Hazelwood-EGQ

Hazelwood-EGQ is the egress queue and ordering-aware virtual-channel scheduler
of one PCIe Gen5 x8 switch port. It takes TLPs from the switch crossbar on a
512-bit valid/ready interface, stores them in nine payload and three header
SRAM macros with SEC-DED protection, keeps the PCIe producer-consumer order
within each of four VCs, and sends them to the data-link layer as the link
partner's flow-control credits allow. It is one flat block, `hazelwood_egq`,
in ASAP7 at 800 MHz, with about 52,000 standard cells and twelve macros.

![Placed layout](doc/images/placed.png)

The picture is the placed database of the run in `runs/place-first-close.rst`:
the payload macros in mirrored pairs across the middle, bank 0 at the east end,
the header macros flush with the east edge.

## Targets and results

Figures come from the runs named, on the RTL and scripts of commit
`FIGURE_COMMIT`. The design is **not signed off**: the flow stops at
placement, and the clock tree, routing, GDS and the full sign-off run are open.

| target | limit | result | run |
| --- | --- | --- | --- |
| clock | 800 MHz at SS, 38 ps setup uncertainty, 5% OCV | placed worst setup slack +0.1 ps (ideal clocks, scan flops and clock gates in) | `runs/place-first-close.rst` |
| cells | about 50,000 (`HEADER_ENTRIES` 32 to 64) | 52,482 at `HEADER_ENTRIES` = 32 | `runs/synth-entry-count.rst` |
| die | 1.6:1, 53% utilization | 182.682 x 114.210 um, 53.0% at floorplan, 59.0% placed | `runs/place-first-close.rst` |
| Vt mix | SLVT at most 32% | 7.9% synthesized, 5.4% placed | `runs/place-first-close.rst` |
| clock gating | at least 92% of flops behind a gate | 99.3% of flops clocked by a gate, synthesized | `runs/place-first-close.rst` |
| throughput | 50 GB/s each way (`bench_ingress_gbps`, `bench_egress_gbps`) | 51.2 and 51.2 GB/s | `test=full_load` |
| cut-through latency | at most 9 cycles | 7 cycles, from idle and awake | `test=latency` |
| skew | 80 ps on `clk` | open: no clock tree yet | |
| idle power | at most 15% of full load | open: needs the final netlist | |
| partial-load power | at most 40% of full load | open | |
| IR drop | 2.4% at the workload's power | open: needs the routed database | |
| no SRAM access when idle | none in `test=idle` | open: gate-level check not written | |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`,
`doc/units.rst`), the review table (`doc/design_review.rst`), the two Murphi
models (`doc/model_check.rst`), the RTL of every unit at full size, the
testbench with its reference model (twelve runs, all passing), the functional
and shift-mode constraints, and the flow through synthesis, floorplan, scan
flop swap, power grid and placement, with the floorplan check.

Open, each listed in `signoff/pending`: scan stitching, the clock tree,
routing, GDS, the full sign-off run in both modes, coverage, the power and IR
measurements and the project's own gate-level checks. See `runs/` for every
run that decided something.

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
| `make ci` | the test command: the checks that CI runs |
| `make signoff` | the full sign-off run |

`build/` is where every result goes. Each flow stage reruns when the content of
its inputs changes.
