# Hazelwood-EGQ

Hazelwood-EGQ is the egress queue and ordering-aware virtual-channel scheduler
of one PCIe Gen5 x8 switch port. It takes TLPs from the switch crossbar on a
512-bit valid/ready interface, stores them in nine payload and three header
SRAM macros with SEC-DED protection, keeps the PCIe producer-consumer order
within each of four VCs, and sends them to the data-link layer as the link
partner's flow-control credits allow. It is one flat block, `hazelwood_egq`,
in ASAP7 at 800 MHz, with about 52,000 standard cells and twelve macros.

![Placed layout](doc/images/placed.png)

The picture is the placed database of commit `bab6e9a`
(`runs/place-first-close.rst`): the payload macros in mirrored pairs across
the middle with bank 0 at the east end, the header macros flush with the east
edge, crossbar pins on the north edge and link pins on the south edge.

## Targets and results

The figures come from the runs named. The RTL, constraints and models are
those of commit `bab6e9a` and are unchanged up to `1f5de01`. The placement
figures are from a run at `bab6e9a`, coverage from a run at `01610fd`, and
the bench and mutant figures from a run of `make ci-function` on a fresh
clone of `1f5de01`. The
design is **not signed off**: the flow stops at placement, and scan
stitching, the clock tree, routing, GDS and the full sign-off run are open.

| target | limit | result | run |
| --- | --- | --- | --- |
| clock at SS, 38 ps uncertainty, 5% OCV | 800 MHz; placed slack no worse than -62 ps at this stage | worst setup slack -38.3 ps, TNS -155 ps, ideal clocks, scan flops and clock gates in | `runs/place-first-close.rst` |
| cells | about 50,000, `HEADER_ENTRIES` 32 to 64 | `HEADER_ENTRIES` = 32: 52,690 synthesized, 57,320 placed | `runs/synth-entry-count.rst`, `runs/place-first-close.rst` |
| outline | 1.6:1, 53% utilization | 182.790 x 114.210 um die, 53.0% at floorplan, 59.1% placed | `runs/place-first-close.rst` |
| Vt mix | SLVT at most 32% of standard cells | 8.1% synthesized, 5.2% placed | `runs/place-first-close.rst` |
| clock gating | at least 92% of flops behind a gate | 99.3% (9,216 of 9,280), from the scan swap report | `runs/place-first-close.rst` |
| throughput | 50 GB/s each way | 51.2 GB/s in and 51.2 GB/s out | `test=full_load`, `signoff --only bench` |
| cut-through latency | at most 9 cycles | 7 cycles, from idle and awake | `test=latency` |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | `signoff --only coverage` |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 15 of 20 in control logic; the check passes | `signoff --only mutants` |
| skew | 80 ps over every `clk` sink | open: no clock tree yet | |
| idle power | at most 15% of full-load standard-cell power | open: needs the final netlist | |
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

Open, each listed in `signoff/pending` with its reason: scan stitching, the
clock tree, routing, GDS, the full sign-off run in both modes, the power and
IR measurements, and the project's own scripts for skew, Vt mix, clock
gating, idle SRAM accesses, the four-state reset simulation and the scan
shift. Scripts for scan stitching, the tree, routing and the final stage
exist and were tried once (`runs/trial-cts-route.rst`): the tree left 221 ps
of skew and -268 ps of setup slack, repair did not converge, and no routed
database was made. The scan shift check (`make check_scan_chains`) passed on
that trial's netlist. Known weaknesses are listed below. `runs/` keeps every run that
decided something.

## Known weaknesses

- The "next entry fits" credit scan misses setup by 38 ps after placement.
  It is outside the issue loop and is to be shortened in the RTL before the
  clock tree.
- The local density of the control regions averages the plan's 60%, with one
  4 um bin in ten above 67%, which leaves little room for the clock tree and
  hold buffers.
- Only 8 bumps (4 a rail) fall on the die at the 50 um pitch, so the IR
  target is at risk and has not been estimated.
- The pipeline model checks the plan's per-entry form of the issue loop, not
  the RTL's per-queue form (`doc/model_check.rst`).
- A burst of activity shorter than one `aon_clk` cycle may not lower
  `pm_idle` (`doc/interface.rst`, Idle and sleep).
- Mutant survivors: in the general draw, a lost stop mark on payload line
  102 (`egq_line_alloc`), which only a buffer filled to exactly that line at an
  early end would show; in the control draw, five, each listed in the
  mutant report.
- One model finding is not yet a testbench case: TLPs freed by one issue
  leaving in consecutive cycles. The other, a VC without a WRR slot, is a
  case of `test=config`.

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
| `make cts route final` | the trial stages after placement (not yet converging) |
| `make ci` | the test command: the checks that CI runs |
| `make signoff` | the full sign-off run |

`build/` is where every result goes. Each flow stage reruns when the content of
its inputs changes.
