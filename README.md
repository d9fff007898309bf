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

The partition is routed to GDS with no router violation and has had a full
`signoff run`. The top is placed on the routed partition's views; its clock
tree, routing and sign-off are not done yet. Neither level is **signed off**.
The figures below come from commit `5230a35` (`runs/port-route-2`, with
`signoff run` and the checks in `scripts/checks`) and from commit `2017e87`
for the top's placement (`runs/top-place-4`), unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| link throughput (`link_gbps`) | at least 212.5 Gb/s | 212.62 | testbench `workload`, RTL |
| lookups that win their bank (`lookup_win_pct`) | at least 50% | 80.49 | testbench `workload`, RTL |
| network word to PHY (`tx_latency_max`) | at most 13 cycles | 13 | testbench `workload`, RTL |
| `lnk_port` setup slack, routed, SS / TT / FF | 0 ps or more | +18.3 / +112.8 / +150.9 ps | `signoff run`, `runs/port-route-2.rst` |
| `lnk_port` hold slack, routed, SS / TT / FF | 0 ps or more | +10.0 / +6.9 / +0.2 ps | `signoff run` |
| `lnk_top` setup slack at SS, placed | within 45 ps of the period | +10.3 ps, no failing endpoint | `runs/top-place-4.rst` |
| flat timing across the hierarchy | 0 ps or more | not run | needs the routed top |
| `lnk_port` static IR drop | 1.0% | 0.80% | `signoff run` |
| `lnk_top` static IR drop | 1.5% | not run | needs the routed top |
| partition utilization | 52% routed | 45.3% | `scripts/checks/utilization.tcl` |
| SLVT share of instances | at most 32% | 23.8% partition, 16.8% top placed | `scripts/checks/slvt_share.tcl`, `runs/top-place-4.rst` |
| hold-fix cells | under 10% of cell area a level | 0.90% partition; top not built | `scripts/checks/hold_cells.tcl` |
| clk_link skew and insertion, SRAM pins counted | 100 ps, 600 ps | 127.2 ps (over), 321.2 ps, partition alone | `scripts/checks/clock_tree.tcl` |
| clk_rx skew and insertion | 80 ps, 350 ps | 12.1 ps, 201.7 ps | `scripts/checks/clock_tree.tcl` |
| SRAM clock lead, SS | 50 to 58 ps | 53.4 and 49.1 ps (one under) | `scripts/checks/clock_tree.tcl` |
| mutants caught | 26 of 30, 14 of 20 control | top 27 and 17; partition 26 and 20 | `signoff run --only mutants` |
| line and branch coverage | 90% | 99.8% and 99.3% (partition) | `signoff run --only coverage` |
| scan shift, every chain, gate level | all pass | partition 4 of 4 (routed); top 2 of 2 (placed) | `make scan-sim-lnk_port`, `scan/README.rst` |
| `lnk_port` cells after synthesis | 23,000 estimated | 37,543 at PENDING_DEPTH 8 | `signoff run` |
| `lnk_top` cells after synthesis | 18,000 estimated | 26,384 | `runs/top-place-4.rst` |
| channels between partitions | at most 12 um | 9.72 um | `doc/floorplan.rst` |
| `signoff run` | SIGNOFF PASS at both levels | partition: 23 checks pass and gatesim passes on its own run at `2017e87`; 4 open; top: function checks only | `signoff/pending` |

What is closed:

- Specification, interface, constraints, floorplan, review table and
  protocol models (`doc/`).
- Lock, design, bench, coverage and mutants pass at both levels, and run in CI.
- The partition from RTL to GDS by `make views-lnk_port`: clock trees with
  each SRAM on an early tap, scan chains reordered by clock leaf, routing with
  no violation, and timing views per corner (SS, TT, FF) for the top.
- `signoff run` on the partition passes slack, equivalence with the
  synthesized netlist, crossings, routing, DRC, LVS, grid, IR drop, power,
  structure and the function checks, and gate-level simulation of every run
  on the synthesized and final netlists (the workload on the final netlist
  gives the same three figures as the RTL).
- The project's own checks (`scripts/checks`, `scan/`), each shown failing on
  a bad input.

What is open (each `signoff run` miss stands in `signoff/pending`):

- The top: clock tree, routing, GDS, `signoff run`, and flat timing across the
  hierarchy. Its placement on the routed views meets setup at SS with
  ordinary placement only; the routability model diverged on the
  partitions' M1 to M6 blockages (`runs/top-place-4.rst`).
- Partition `rtl`: the RTL against the final netlist differs in 2 outputs and
  712 registers while synthesis and the final netlist are proved equal; not
  yet explained.
- Partition `clocks`: the east-end output registers are up to 58 ps from the
  mean against 45 ps; `electrical`: `scan_in` pins have no port buffer.
- The clk_link tree with SRAM pins counted is over its 100 ps budget, and one
  SRAM leads by 49.1 ps against 50. At the top, the tap search over all 16
  SRAMs at once left leads from -33.5 to 161.5 ps at SS in the tree stage of
  `make final-lnk_top` at `2017e87`, and after that stage's repair the top
  read setup +5.7 ps and hold -79.3 ps. The run was stopped in global
  routing.
- RTL freeze has not been declared.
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
