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

The picture shows `lnk_port` after routing in `runs/port-route-6`, drawn by
`make image-lnk_port-routed`: transmit cells in green along the northern half,
receive cells in yellow along the southern half next to the band, the port
registers in grey, and the two replay SRAMs at the east end. The same
partition after placement on its former outline (`runs/port-place-3`) is in
`doc/images/lnk_port_placed.png`, and the routed top of `runs/top-route-5` in
`doc/images/lnk_top_routed.png` (after detailed routing, before its routed
ECO), drawn by `flow/scripts/layout_image.tcl` as `make image-lnk_top-routed`
does.

## Status

The outline follows the RTL freeze's limits: `lnk_port` is 237.6 x 78.84 um
(18,732 um2, at most 18,750) and `lnk_top` 250.56 x 906.12 um (227,035 um2,
at most 229,000), derived in `doc/floorplan.rst`.

`lnk_port` is **signed off** on this outline: `signoff run --record` gives
SIGNOFF PASS, 28 checks (`runs/port-route-6.rst`, figures in
`runs/signoff.csv`), built by the flow of commit `745d013`.

`lnk_top` is **not signed off**. Its latest routed database is top-route-5
(`runs/top-route-5.rst`), built
on the partition's views read from its routed SPEF (commit `fdc2cb6`), with
the 11.2 um M7 pitch (`7bb51fc`), the port buffers set beside their pins
(`ac0bd80`) and the repair after global routing (`dc5aba0`), which were
applied to its tree-stage database. It routed with no global overflow and no
detailed-route violation. `signoff run --only`, group by group, on it before
its routed ECO (the hand-off's database): setup
passes at every corner (+17.0 ps at SS), the static drop passes (1.01% VDD,
1.10% VSS), LVS passes and DRC passes (258 rules on 474 windows); hold misses
by 7.0 ps at FF on 4 endpoints and by 5.4 ps at SS and 3.0 ps at TT on 1
(scan inputs between banks and copies), 16 pins are over the slew limit at
SS, and the port registers stand 49.0 ps (SS) and 51.3 ps (FF) from their
mean against 45.15 ps. Its routed ECO (flow of commit `5bcef31`: port
register balance, slew, setup and hold repair, then every net routed again
from its guide, 0 detailed-route violations; its first run with only the
touched nets rerouted had stopped with DRT-1231) brings slew to a pass and
hold to one scan path (-10.8 ps at FF, -4.7 ps at TT), and LVS passes on it,
but setup misses by 5.3 ps at SS on 2 endpoints, because the balance's delay
stages also delay the link reset synchronizer on the same leaf. The second
routed pass (`make eco2-lnk_top`) was running on it when this was written.
No full `signoff run` has been made on top-route-5.
The RTL is frozen at commit `2017e87` (`runs/rtl-freeze.rst`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| link throughput (`link_gbps`) | at least 212.5 Gb/s | 212.62 | testbench `workload`, RTL |
| lookups that win their bank (`lookup_win_pct`) | at least 50% | 80.49 | testbench `workload`, RTL |
| network word to PHY (`tx_latency_max`) | at most 13 cycles | 13 | testbench `workload`, RTL |
| `lnk_port` outline | at most 18,750 um2 | 18,732 um2 | `signoff run`, port-route-6 |
| `lnk_port` setup slack, routed, SS | 0 ps or more | +6.9 ps | `signoff run`, port-route-6 |
| `lnk_port` hold slack, SS / TT / FF | 0 ps or more | +11.8 / +5.8 / +0.2 ps | `make hold-reports-lnk_port`, port-route-6 |
| `lnk_port` static IR drop, power (TT) | 1.0% | passes, 36.5 mW | `signoff run`, port-route-6 |
| `lnk_port` utilization, routed | 52% | 52.3% (over by 0.3 points) | `scripts/checks/utilization.tcl`, port-route-6 |
| `lnk_port` SLVT share, hold cells | at most 32%, under 10% | 23.9%, 2.85% | `scripts/checks`, port-route-6 |
| `lnk_port` clk_link skew with SRAM pins, SRAM leads | 100 ps, 50 to 58 ps at SS | 133.2 ps, 46.5 and 63.5 ps (over) | `scripts/checks/clock_tree.tcl`, port-route-6 |
| `lnk_port` clk_rx skew and insertion | 80 ps, 350 ps | 12.3 ps, 207.6 ps | `scripts/checks/clock_tree.tcl`, port-route-6 |
| `lnk_top` setup slack, routed, SS | 0 ps or more | +17.0 ps before the routed ECO (passes at every corner); -5.3 ps after it (2 endpoints, the link reset synchronizer into the crossbar) | `signoff run --only slack,electrical`, top-route-5 after detailed routing and after its routed ECO |
| `lnk_top` hold slack, routed | 0 ps or more | before the routed ECO -5.4 ps at SS, -3.0 ps at TT (1 endpoint each), -7.0 ps at FF (4); after it -4.7 ps at TT and -10.8 ps at FF (1 scan path), SS passes | `signoff run --only slack,electrical`, `make hold-reports`, top-route-5 after detailed routing and after its routed ECO |
| `lnk_top` port-register skew | 45.2 ps from the mean | 49.0 ps at SS (one copy register), 51.3 ps at FF (the reset stages); passed on top-route-4 after its ECO | `signoff run --only clocks`, top-route-5 after detailed routing, before its ECO |
| `lnk_top` signal slew | at most 0.32 ns | 16 pins at SS before the routed ECO, worst 0.383 ns; passes after it | `signoff run --only slack,electrical`, top-route-5 after detailed routing and after its routed ECO |
| `lnk_top` static IR drop | 1.5% | 1.01% VDD, 1.10% VSS (passes) | `signoff run --only ir`, top-route-5 after detailed routing, before its ECO |
| flat timing across the hierarchy, setup at SS / hold at SS, TT, FF | 0 ps or more | +2.48 ps / -5.93 ps (`scan_in[12]` into `u_port3`), -3.03 ps, -7.01 ps (`u_copy1` into `u_copy2`'s scan input) | `make -i check-timing`, `make hold-reports`, top-route-5 after detailed routing, before its ECO |
| flat clk_link skew and insertion | 100 ps, 600 ps | 215.0 ps, 612.3 ps at SS; SRAM leads 43.1 to 106.3 ps (50 to 58) | `scripts/checks/clock_tree.tcl`, top-route-5 after detailed routing |
| `lnk_top` LVS | no short, no open | passes | `signoff run --only lvs`, top-route-5 after detailed routing and after its routed ECO |
| `lnk_top` DRC | no marker outside the rules that stock blocks break | passes (258 rules on 474 of 2,366 windows) | `signoff run --only drc`, top-route-5 after detailed routing, before its ECO (and top-route-4 after its second routed pass) |
| `lnk_top` hold cells | under 10% of standard-cell area | 3.83% before the routed ECO, 3.87% after it | `make check-hold-cells`, top-route-5 |
| top partition clock pins, window | 10 ps | 7.0 ps at SS, 7.1 ps at FF, tree stage estimate | `flow/scripts/clock_trunk.tcl` log, top-route-4 |
| mutants caught | 26 of 30, 14 of 20 control | partition 26 and 20; top pass | `signoff run` |
| line and branch coverage | 90% | partition 99.8% and 99.4% | `signoff run` |
| scan shift, every chain, gate level | all pass | partition 4 of 4 (port-route-6); top chains 32 (4,116 flops) and 33 (82) on the final netlist of top-route-5 before its ECO, 1 ns clock-to-Q | `make scan-sim-lnk_port`, `make scan-sim-lnk_top SCAN_STAGE=6_final` |
| two-die link runs | all pass | 4 of 4, both fault cases rejected | `make test-pair test-pair-faults` |
| `lnk_port` cells after synthesis | 23,000 estimated | 37,543 at PENDING_DEPTH 8 | `signoff run` |

What is closed:

- Specification, interface, constraints, floorplan, review tables (including
  the review of the top's clock trunk) and protocol models (`doc/`), and the
  chip integration guide (`doc/integration.rst`).
- Lock, design, bench, coverage and mutants pass at both levels, and run in
  CI, with the two-die link runs (`tb/lnk_pair_tb.sv`), which reproduce the
  protocol models' counterexamples 1 and 2 and each die's reset alone.
- RTL freeze (`runs/rtl-freeze.rst`).
- The partition on the 52% outline from RTL to GDS and its views, with a
  threshold ECO and a hold ECO on the routed database (`make views-lnk_port`),
  signed off with SIGNOFF PASS.
- Hand-off views and their read-back (`make handoff`, `make handoff-check`),
  run on both levels, the top from top-route-5 before its routed ECO;
  per-corner hold reports at both levels and flat (`make hold-reports`); the
  unit table from both final databases (`doc/unit_area.rst`).
- The project's own checks (`scripts/checks`, `scan/`), each shown failing on
  a bad input.

What is open (each miss stands in `signoff/pending`, the project's own checks
under keys without a colon):

- The top (`runs/top-route-5.rst`): after its routed ECO, setup misses by
  5.3 ps at SS on 2 endpoints and hold by 10.8 ps at FF and 4.7 ps at TT on
  one scan path; the second routed pass (`make eco2-lnk_top`) was running on
  it, and its DRC and port-skew (clocks) checks were not through, when this
  was written; the port register balance's own figure on the routed wires
  is 27.5 ps at SS and 23.5 ps at FF against 45.15 ps. No full `signoff
  run` has been made on the top since top-route-3, so it has no sign-off
  record.
- The top's clock: flat clk_link skew 215.0 ps and insertion 612.3 ps at SS,
  SRAM leads 43.1 to 106.3 ps at SS, on top-route-5 after detailed routing;
  the partitions' own 133 ps spread sets most of the skew. top-route-5's grid
  and port buffers were changed on its tree-stage database
  (`flow/scripts/top_regrid.tcl`, `port_buffer_align_run.tcl`), not by a run
  from the floorplan. Flat, before the routed ECO, hold misses by 5.93 ps at
  SS, 3.03 ps at TT and 7.01 ps at FF; after it, setup misses by 5.33 ps and
  hold by 2.69 ps at SS.
- The partition's own clk_link spread (133 ps with its SRAM pins, its
  registers from 156.9 to 290.0 ps behind the pin at SS) and SRAM leads; its
  utilization is 0.3 points over 52%.
- The partition is 1.6 times its cell estimate at the smallest accepted
  PENDING_DEPTH (8). No function was cut to reach the estimate.
- Release 1.0 is not cut: `make signoff` from a clean checkout (both levels
  from the sources; the top alone took more than ten hours in top-route-4:
  synthesis 1.0 h, clock tree 3.7 h, routing 4.4 h, before its ECO) has not
  been run, and the top is not signed off. `signoff run --release` on the
  partition gives SIGNOFF PASS (29 checks, port-route-6's database, commit
  `fe5d310`).
- In the project's own OpenSTA sessions in shift mode, registers behind a
  clock gate whose SE is held at 1 get no rising clock edge, so own shift
  hold reports free `scan_en` (`scan/README.rst`); `signoff` times them.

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
| `make test` | the test command of CI: reference model, lock, design, bench, coverage and mutants at both levels, the two-die link runs, placement of `lnk_port` with its checks, `signoff --early` at both levels, and the drop breakdown's bad inputs (about 68 minutes from a clean clone with an empty HOME beside the flow runs, at commit `f774daf`) |
| `make place-lnk_port`, `make place-lnk_top` | synthesis, scan, floorplan and placement of a level under `build/flow/` |
| `make final-lnk_port`, `make eco-lnk_port`, `make views-lnk_port` | the partition through clock tree, routing and GDS, the threshold and hold ECOs on its routed database, then its LEF and Liberty per corner |
| `make eco-lnk_top` | the top to GDS, then its routed hold ECO |
| `make eco2-lnk_top` | a second routed pass of slew, setup and hold repair on the first ECO's routed wires |
| `make handoff`, `make handoff-check`, `make hold-reports` | the hand-off views of each level under `build/handoff/`, their read-back, and hold reports at SS, TT and FF |
| `make test-pair`, `make test-pair-faults` | the two-die link runs and their fault cases |
| `make final-lnk_top` | the top to GDS on the routed partition's views |
| `make signoff` | both levels from the sources to GDS, `signoff run` at each, the own checks and the scan simulations |
| `make check-physical`, `make scan-checks` | the project's own physical checks and the gate-level scan and reset simulations |
| `make cts-resume-lnk_top` | restarts the top's clock-tree stage from its saved tree when only the steps after it changed |
| `make ir-breakdown-lnk_top`, `make test-ir-breakdown` | the static drop of each supply split by grid segment, from the last `signoff run`'s drop files, and its bad-input cases |
| `make power-sources-lnk_top` | writes the top's bump feed points into `signoff/lnk_top.power.toml` |
| `make model` | the Murphi models of the link protocol and the lookup pipeline |
| `make model-faults` | the same models with each rule fix undone; every run must fail |
| `make image-lnk_port`, `make image-lnk_port-routed`, `make image-lnk_top-routed` | the layout pictures, the partition placed and routed and the top routed |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `port/` the partition, `top/` the band and APB, `models/` SRAM models |
| `tb/` | the self-checking top-level testbench and the two-die link bench |
| `model/` | the Python reference model, its vector generator, and the Murphi models |
| `constraints/` | SDC of each level, for the flow and for the func and shift modes |
| `flow/` | ORFS configurations and hook scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, constraints, floorplan, models, review and the chip integration guide (`doc/integration.rst`) |
| `scan/` | gate-level scan shift and four-state reset simulations |
| `scripts/` | the floorplan check and, in `checks/`, the project's own physical checks |
| `tests/` | pytest of the reference model and the reset-stage assertion, and test inputs in `tests/cases/` |
