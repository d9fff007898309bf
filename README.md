# Cloverdale-LNK

Cloverdale-LNK is the eight-port link layer between an accelerator's on-die
network and its scale-up PHYs. Each port packs 192-bit network words into
192-bit flits, protects every flit with CRC-32, keeps it for go-back-N replay
until the far end acknowledges it, and replaces the page frame of request
addresses by an 8-bit index into a dictionary that both ends keep in step. It
is built in ASAP7 at 1.107 GHz (0.903 ns) as a port partition, `lnk_port`,
hardened once and placed eight times, under a top, `lnk_top`, that holds the
shared dictionary banks, the committed copies and the APB registers.

![Routed lnk_port](doc/images/lnk_port_routed.png)

The picture shows `lnk_port` after routing in `runs/port-route-2`, drawn by
`make image-lnk_port-routed`: transmit cells in green along the northern half,
receive cells in yellow along the southern half next to the band, the port
registers in grey, and the two replay SRAMs at the east end. The same
partition after placement (`runs/port-place-3`) is in
`doc/images/lnk_port_placed.png`, drawn by `make image-lnk_port`.

## Status

The partition is routed to GDS and has had a full `signoff run` on its third
pass; three items stay open. The top is built on the partition's second pass
to GDS, and its first `signoff run` is listed
below as far as it has run. Neither level is **signed off**. The RTL is
frozen at commit `2017e87` (`runs/rtl-freeze.rst`). Partition figures come
from commit `3961fb6` (`runs/port-route-4.rst`, with `signoff run` and the
checks in `scripts/checks`), top figures from commit `9bd8f29`
(`runs/top-route-2.rst`), unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| link throughput (`link_gbps`) | at least 212.5 Gb/s | 212.62 | testbench `workload`, RTL |
| lookups that win their bank (`lookup_win_pct`) | at least 50% | 80.49 | testbench `workload`, RTL |
| network word to PHY (`tx_latency_max`) | at most 13 cycles | 13 | testbench `workload`, RTL |
| `lnk_port` setup slack, routed, SS / TT / FF | 0 ps or more | +14.0 / +115.6 / +153.6 ps | `signoff run` |
| `lnk_port` hold slack, routed, SS / TT / FF | 0 ps or more | +1.8 / +8.4 / +3.7 ps | `signoff run` |
| `lnk_port` port-register skew, clk_link | 45.2 ps from the mean | 48.2 ps at SS (over), TT and FF pass | `signoff run` |
| `lnk_port` signal slew | at most 0.32 ns | 41 pins over at SS, worst 0.3402 ns | `signoff run` |
| `lnk_top` setup / hold slack, routed, worst corner | 0 ps or more | -34.8 ps (SS, 22 endpoints) / -64.1 ps (SS, scan shift) | `signoff run --only timing`, `runs/top-route-2.rst` |
| `lnk_top` global route overflow, router violations | 0 | 0, 0 | `runs/top-route-2.rst` |
| `lnk_top` SRAM clock leads after the tree stage | 50 to 58 ps at SS | 47.6 to 69.6 ps | `runs/top-route-2.rst` |
| `lnk_top` hold buffers from the tree stage | under 10% of cell area | 2,220 cells (6,465 on the first pass); share not measured | `runs/top-route-2.rst` |
| flat timing across the hierarchy | 0 ps or more | not run | `make check-timing` |
| `lnk_top` static IR drop | 1.5% | not run | `signoff run` layout group |
| `lnk_port` static IR drop | 1.0% | 0.70% | `signoff run` |
| `lnk_port` power (TT, workload) | none stated | 36.3 mW | `signoff run` |
| partition utilization | 52% routed | 45.9% | `scripts/checks/utilization.tcl` |
| SLVT share of instances | at most 32% | 24.2% partition | `scripts/checks/slvt_share.tcl` |
| hold-fix cells | under 10% of cell area a level | 2.76% partition | `scripts/checks/hold_cells.tcl` |
| clk_link skew and insertion, SRAM pins counted | 100 ps, 600 ps | partition alone: 111.6 ps at SS (over), 88.6 ps at FF, 316.3 ps | `scripts/checks/clock_tree.tcl` |
| clk_rx skew and insertion | 80 ps, 350 ps | 13.1 ps, 205.9 ps | `scripts/checks/clock_tree.tcl` |
| SRAM clock lead | 50 to 58 ps at SS, 27 ps at FF | partition 44.9 and 58.6 ps at SS, least 26.2 ps at FF (all three over) | `scripts/checks/clock_tree.tcl` |
| mutants caught | 26 of 30, 14 of 20 control | top 27 and 17; partition 26 and 20 | `signoff run` |
| line and branch coverage | 90% | partition 99.8% and 99.4% | `signoff run` |
| scan shift, every chain, gate level | all pass | partition 4 of 4 and top 2 of 2 on earlier passes (`runs/port-route-2.rst`, `runs/top-place-4.rst`); not rerun since | `make scan-sim-lnk_port`, `scan/README.rst` |
| `lnk_port` cells after synthesis | 23,000 estimated | 37,543 at PENDING_DEPTH 8 | `signoff run` |
| channels between partitions | at most 12 um | 9.72 um | `doc/floorplan.rst` |
| `signoff run` | SIGNOFF PASS at both levels | partition: 23 checks pass, 3 open; top: timing and logic groups only, 9 checks pass and 4 fail | `signoff/pending` |

What is closed:

- Specification, interface, constraints, floorplan, review table and
  protocol models (`doc/`).
- Lock, design, bench, coverage and mutants pass at both levels, and run in CI.
- RTL freeze (`runs/rtl-freeze.rst`).
- The partition from RTL to GDS by `make views-lnk_port`: clock trees with
  each SRAM on an early tap and the late port-register leaves balanced, scan
  chains reordered by clock leaf with a buffer at each scan input, routing
  with no violation, and timing views per corner (SS, TT, FF) for the top.
- `signoff run` on the partition passes slack at every corner in both modes,
  `rtl` (the RTL against the final netlist, once register arrays keep their
  names in synthesis), equivalence with the synthesized netlist, crossings,
  routing, DRC, LVS, grid, IR drop, power, structure, gate-level simulation
  and the function checks.
- The top from RTL to GDS by `make final-lnk_top`, with no global-route
  overflow and no router violation: its ports drive the partition pins
  directly, M7 is reachable over the partitions (`doc/floorplan.rst`), and
  `rtl`, `equiv`, crossings and the SDC checks pass.
- The project's own checks (`scripts/checks`, `scan/`), each shown failing on
  a bad input.

What is open (each `signoff run` miss stands in `signoff/pending`):

- Partition: port-register skew at SS (48.2 against 45.2 ps), 41 pins over
  the slew limit, and the run record. The slew ECO on the routed database
  (`make eco-lnk_port`) does not yet keep the routing it starts from, so it is
  not part of the flow.
- Partition clock tree: clk_link skew with SRAM pins counted is 111.6 ps at
  SS against 100, and the SRAM leads miss the 50 to 58 ps window by up to
  5 ps.
- Top: setup and hold slack, port skew of the reset stages, clock slew behind
  the copy frame gates, signal slew in the reset stages, and two unread APB
  inputs (`runs/top-route-2.rst`). Its function, layout and project groups of
  `signoff run` (gatesim, DRC, LVS, IR drop, power) were not run, nor flat
  timing across the hierarchy and the own checks at the top.
- The top's 620 network inputs beside the partition pins have their hold
  buffers removed, because no row stands beside those pins; the partition's
  network budget must absorb that hold, as its receive budget now does.
- The top is built on the partition's second pass, not its third; the top's
  layout picture is not drawn yet.
- The clk_link tree with SRAM pins counted is over its 100 ps budget, and
  the refined SRAM taps still drift as later taps load the shared tree.
- The partition is 1.6 times its cell estimate at the smallest accepted
  PENDING_DEPTH (8). No function was cut to reach the estimate.
- Protocol-model counterexamples 1 and 2 need a link partner with its own
  `rst_link_n`; they are covered by the model only.

## Tools

The project needs the machine's tools and nothing it downloads at build time:

- `signoff`, the sign-off command; only its `SIGNOFF PASS` signs a level off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
  `read_slang`, OpenROAD and OpenSTA.
- Verilator for the testbench, Icarus Verilog for the gate-level scan and
  reset simulations, Python 3 with pytest for the reference model.
- `rumur` (Debian package) and a C compiler for `make model`, outside CI.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command of CI: reference model, lock, design, bench, coverage and mutants at both levels, placement of `lnk_port` with its checks, `signoff --early` at both levels (26 minutes at 8 threads from a clean clone) |
| `make place-lnk_port`, `make place-lnk_top` | synthesis, scan, floorplan and placement of a level under `build/flow/` |
| `make final-lnk_port`, `make views-lnk_port` | the partition through clock tree, routing and GDS, then its LEF and Liberty per corner |
| `make final-lnk_top` | the top to GDS on the routed partition's views |
| `make signoff` | both levels from the sources to GDS, `signoff run` at each, the own checks and the scan simulations |
| `make check-physical`, `make scan-checks` | the project's own physical checks and the gate-level scan and reset simulations |
| `make power-sources-lnk_top` | writes the top's bump feed points into `signoff/lnk_top.power.toml` |
| `make model` | the Murphi models of the link protocol and the lookup pipeline |
| `make model-faults` | the same models with each rule fix undone; every run must fail |
| `make image-lnk_port`, `make image-lnk_port-routed` | the partition's layout pictures, placed and routed |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `port/` the partition, `top/` the band and APB, `models/` SRAM models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, its vector generator, and the Murphi models |
| `constraints/` | SDC of each level, for the flow and for the func and shift modes |
| `flow/` | ORFS configurations and hook scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, constraints, floorplan, models and review |
| `scan/` | gate-level scan shift and four-state reset simulations |
| `scripts/` | the floorplan check and, in `checks/`, the project's own physical checks |
| `tests/` | pytest of the reference model and the reset-stage assertion, and test inputs in `tests/cases/` |
