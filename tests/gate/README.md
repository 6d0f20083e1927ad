# Gate-level power and idle SRAM checks

These checks run the project testbench on the final netlist and measure what
the design plan (section Power) and the targets table ask of it: no
register-file access in `test=idle`, idle standard-cell power at most 15% of
full load, and partial-load power at most 40% of full load, for standard
cells alone and with the SRAM estimate added.

## How the runs are made

The testbench is built twice with Verilator. One build is on the RTL, as in
`make bench`, and gives each run's window. The other is on the netlist, with
its top renamed and wrapped in the RTL's vector ports, so the testbench
connects to it unchanged. The scan ports are tied off by the testbench as in
RTL simulation. The cell models are written at build time from the `function`,
`ff`, `latch` and `statetable` groups of the TT Liberty files of all three
flavors, because the platform's Verilog models exist for RVT only. They are
zero-delay models and are never committed.

Both builds bind two probes into the testbench. One sits in every
`fakeregfile_128x64` and `fakeregfile_64x64` instance and counts accesses.
The other counts the window's core cycles and, when asked, starts a VCD of the
design at the window start. The VCD is cut at the window end and read into
OpenROAD with `read_vcd`, and `report_power` is taken at TT.

Each run is checked against the RTL run of the same test and seed. Both must
print `BENCH PASS`, and their access counts must agree macro by macro, which
shows that the two are cycle for cycle the same, so the window taken from the
RTL applies to the netlist. The netlist run prints its own window figures,
and they must equal the dumped window.

## Targets

| target | what it does |
| --- | --- |
| `make idle_sram_access` | runs `test=idle` on the netlist and fails on any access to any of the twelve macros |
| `make power_ratios` | runs `test=idle`, `test=full_load` and `test=partial` with activity dumps, reports power and checks the ratios |
| `make power_cases` | feeds each check a bad input and fails unless the check rejects it |

The netlist is `$(FLOW_OUT)/6_final.v`, and results go to
`$(FLOW_OUT)/power`. For a trial on another netlist, set `POWER_NETLIST` and
`POWER_OUT`. To give the power runs wire parasitics, set `POWER_SPEF` to a
SPEF of the same netlist. The final stage writes no SPEF, so without one the
power is from pin capacitance only, and the report says which was used. Use
`make -k` to run the cases after a ratio fails.

## Windows

| run | window | from |
| --- | --- | --- |
| idle SRAM access | core reset release (`rst_n` rising) to the end of the run | the probe |
| idle power | `idle_start_ns` to `idle_end_ns` | testbench figures |
| full-load power | `load_start_ns` to `load_end_ns` | testbench figures |
| partial-load power | `partial_start_ns` to `partial_end_ns` | testbench figures |

The idle SRAM check counts from reset release rather than from
`idle_start_ns`, because the plan asks for no access during the whole idle run.
This span contains the figure window and also covers the credit
initialization at the start of the run.

## Access counts

A write is `wen_in` high at a rising `wclk`, and a read is `ren_in` high at a
rising `rclk`. The idle check also counts core clock edges with either enable
high and rising edges of either enable, because the macro clocks are gated in
idle and an enable held high under a stopped clock would show no access.
Any non-zero count on any macro fails the check, and so does a run with other
than nine 128x64 and three 64x64 macros.

## Power

Standard-cell power is the total of `report_power` less the macro group. The
register-file Liberty views carry clock-pin internal power and leakage, which
is left out and printed for reference only. SRAM power of a run is the sum
over the macros of the plan's full-load estimate (1.5 mW per 128x64 and
1.0 mW per 64x64 macro) times the macro's accesses per cycle in the run's
window, divided by its accesses per cycle in the full-load window. Every
figure that uses it is marked as an estimate.

The run fails when any of these holds:

- a testbench run does not print `BENCH PASS`, or the netlist and RTL runs differ
- the activity covers fewer than 95% of the pins, or a given SPEF covers fewer than 95% of the drivers
- the three runs differ in parasitics, or a run is not the test its role needs
- a macro has no access in the full-load window, so its SRAM power cannot be scaled
- a ratio is over its limit

The output has `FIGURE idle_power_pct`, `FIGURE partial_power_pct` and
`FIGURE partial_power_with_sram_pct`, the absolute power of each run in mW,
and one `PASS` or `FAIL` line per limit.

## Bad inputs

| case | input | expected |
| --- | --- | --- |
| `idle_sram_traffic` | the idle check on the `test=partial` run | fails with accesses on all twelve macros |
| `idle_sram_forced_write` | `test=idle` with `wen_in` of payload bank 3 forced high from 2000 ns | fails on that macro alone |
| `power_swapped_pair` | full load given as idle and idle as full load | fails the idle ratio |
| `power_wrong_scope` | the idle activity read one level above the netlist | fails the 95% coverage rule |

The forced write is compiled into the netlist build and acts only with
`+force_macro_write`.

## Run times

On the clock-tree trial netlist (61,507 cells) with four cores, the RTL build
takes about 70 seconds and the netlist build about 3.5 minutes. The netlist
runs take 10 to 40 seconds and each power report 30 to 40 seconds, so
`make -k idle_sram_access power_ratios power_cases` takes about 9.5 minutes
from a clean folder. The C++ is compiled without optimization, since the
testbench's tests become one large function that takes minutes to optimize.

## Limitations

- The simulation has no delays, so glitch power is not in the activity.
- Without a SPEF the wires carry no capacitance, which understates switching power.
- The windows and seed are those of `make bench`, so the power is that of one draw of traffic.
