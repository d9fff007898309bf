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

The picture shows `lnk_port` after routing in `runs/port-route-5`, drawn by
`make image-lnk_port-routed`: transmit cells in green along the northern half,
receive cells in yellow along the southern half next to the band, the port
registers in grey, and the two replay SRAMs at the east end. The same
partition after placement (`runs/port-place-3`) is in
`doc/images/lnk_port_placed.png`, and the routed top (`runs/top-route-3`) in
`doc/images/lnk_top_routed.png`, drawn by `make image-lnk_top-routed`.

## Status

`lnk_port` is **signed off**: `signoff run --record` gives SIGNOFF PASS on
its fifth pass (`runs/port-route-5.rst`, 26 checks). The top is routed to GDS
on that partition and fails `signoff run` on hold, port skew, slew and static
drop (`runs/top-route-3.rst`), so the top is not signed off. The RTL is frozen
at commit `2017e87` (`runs/rtl-freeze.rst`). Partition and top figures come
from the flow of commit `cbfb706` (`runs/port-route-5.rst`,
`runs/top-route-3.rst`, with `signoff run` and the checks in
`scripts/checks`), unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| link throughput (`link_gbps`) | at least 212.5 Gb/s | 212.62 | testbench `workload`, RTL |
| lookups that win their bank (`lookup_win_pct`) | at least 50% | 80.49 | testbench `workload`, RTL |
| network word to PHY (`tx_latency_max`) | at most 13 cycles | 13 | testbench `workload`, RTL |
| `lnk_port` setup slack, routed, SS / TT / FF | 0 ps or more | +23.5 / +123.7 / +150.0 ps | `signoff run` |
| `lnk_port` hold slack, routed, SS / TT / FF | 0 ps or more | +11.6 / +9.5 / +3.0 ps | `signoff run` |
| `lnk_port` port-register skew, clk_link | 45.2 ps from the mean | 18.0 ps | `signoff run` |
| `lnk_port` static IR drop, power (TT) | 1.0% | 0.66%, 36.4 mW | `signoff run` |
| `lnk_top` setup slack, routed | 0 ps or more | passes at SS, TT and FF (worst +2.7 ps) | `signoff run` |
| `lnk_top` hold slack, routed | 0 ps or more | -30.2 ps at SS (46 endpoints), -15.3 ps at FF | `signoff run` |
| `lnk_top` port-register skew | 45.2 ps from the mean | 84.2 ps at SS (reset stages) | `signoff run` |
| `lnk_top` signal slew | at most 0.32 ns | 24 pins over at SS, worst 0.4886 ns | `signoff run` |
| `lnk_top` static IR drop | 1.5% | 3.24% VDD, 3.97% VSS at the outer partitions; 1.62% and 1.89% at the band's cells | `signoff run --only power,ir` |
| `lnk_top` power (TT, workload) | none stated | 418.3 mW, 36.4 mW of it in each partition | `signoff run --only power,ir` |
| `lnk_top` global route overflow, router violations, DRC | 0 | 0, 0, 0 | `runs/top-route-3.rst`, `signoff run` |
| flat timing across the hierarchy, setup / hold | 0 ps or more | -14.9 ps at slow / -22.3 (slow), -40.4 (typical), -48.5 ps (fast) | `scripts/checks/timing.tcl` |
| partition utilization | 52% routed | 46.1% | `scripts/checks/utilization.tcl` |
| SLVT share of instances | at most 32% | 23.9% partition, 14.7% top | `scripts/checks/slvt_share.tcl` |
| hold-fix cells | under 10% of cell area a level | 3.36% partition, 8.57% top | `scripts/checks/hold_cells.tcl` |
| clk_link skew and insertion, SRAM pins counted | 100 ps, 600 ps | partition alone 101.5 ps at SS; flat from the top 177.2 ps and 732.1 ps at SS (all over) | `scripts/checks/clock_tree.tcl` |
| clk_rx skew and insertion | 80 ps, 350 ps | 13.2 ps, 206.6 ps | `scripts/checks/clock_tree.tcl` |
| SRAM clock lead | 50 to 58 ps at SS, 27 ps at FF | partition 51.8 to 67.8 ps, 21.4 ps at FF; flat top 31.4 to 68.7 ps, -0.05 ps at FF (over) | `scripts/checks/clock_tree.tcl` |
| channels between partitions | at most 12 um | 9.72 um | `scripts/checks/channels.tcl` |
| mutants caught | 26 of 30, 14 of 20 control | partition 26 and 20; top pass | `signoff run` |
| line and branch coverage | 90% | partition 99.8% and 99.4% | `signoff run` |
| scan shift, every chain, gate level, final netlists | all pass | partition 4 of 4; top chain 33 passes, chain 32 fails (flush 6 cycles short) | `make scan-sim-lnk_port scan-sim-lnk_top SCAN_STAGE=6_final` |
| four-state reset, final netlists | no unknown control output | partition 7 and top 18 outputs known | `make xprop-lnk_port xprop-lnk_top SCAN_STAGE=6_final` |
| `lnk_port` cells after synthesis | 23,000 estimated | 37,543 at PENDING_DEPTH 8 | `signoff run` |
| `signoff run` | SIGNOFF PASS at both levels | partition: SIGNOFF PASS; top: 22 pass, fails on hold, port skew, slew and drop | `signoff/pending` |

What is closed:

- Specification, interface, constraints, floorplan, review table and
  protocol models (`doc/`).
- Lock, design, bench, coverage and mutants pass at both levels, and run in CI.
- RTL freeze (`runs/rtl-freeze.rst`).
- The partition from RTL to GDS and its views by `make views-lnk_port`,
  including a threshold ECO on the routed database (`make eco-lnk_port`,
  `flow/scripts/eco_vt.tcl`), signed off with SIGNOFF PASS and its figures in
  `runs/signoff.csv`.
- The top from RTL to GDS by `make final-lnk_top`, with a buffer at every port,
  no global-route overflow, no router violation and a clean DRC; `signoff run`
  passes setup, clock slew, DRC, LVS, routing, grid, power, gate-level
  simulation, `rtl`, `equiv`, crossings, structure, macros and the SDC checks.
- The project's own checks (`scripts/checks`, `scan/`), each shown failing on
  a bad input, run on both routed levels.

What is open (each `signoff run` miss stands in `signoff/pending`):

- Top hold: -30.2 ps at SS from the partitions' lookup request pins into the
  crossbar, -15.3 ps at FF on scan shift paths; the top has no repair after
  global routing and no routed hold ECO yet.
- Top port skew: the reset stages' registers are 84.2 ps from the mean.
- Top slew: 24 pins over the limit in the copies.
- Top static drop: 3.24% and 3.97% against 1.5%, worst at the outer
  partitions, and 1.62% and 1.89% at the band's own cells.
- Flat timing across the hierarchy misses setup by 14.9 ps and hold by up to
  48.5 ps; the flat clk_link tree is 177 ps of skew and 732 ps deep, and the
  SRAM leads miss their window at both levels.
- The top's scan chain 32 comes out six cycles short in the zero-delay shift
  simulation; the cause is not traced.
- The top's full run read the partition's report before the partition's last
  run had passed, so its `levels` item failed and it counted no partition
  power; `levels`, power and drop were run again afterwards, and those
  figures stand above. The top's record waits for the level to pass.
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
| `make final-lnk_port`, `make eco-lnk_port`, `make views-lnk_port` | the partition through clock tree, routing and GDS, the threshold ECO on its routed database, then its LEF and Liberty per corner |
| `make final-lnk_top` | the top to GDS on the routed partition's views |
| `make signoff` | both levels from the sources to GDS, `signoff run` at each, the own checks and the scan simulations |
| `make check-physical`, `make scan-checks` | the project's own physical checks and the gate-level scan and reset simulations |
| `make power-sources-lnk_top` | writes the top's bump feed points into `signoff/lnk_top.power.toml` |
| `make model` | the Murphi models of the link protocol and the lookup pipeline |
| `make model-faults` | the same models with each rule fix undone; every run must fail |
| `make image-lnk_port`, `make image-lnk_port-routed`, `make image-lnk_top-routed` | the layout pictures, the partition placed and routed and the top routed |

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
