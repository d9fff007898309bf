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

The picture shows `lnk_port` of the repaired RTL after routing and its three
ECOs, from `make signoff` in a clean checkout (`runs/clean-2.rst`), drawn by
`make image-lnk_port-routed`: transmit cells in green along the northern half,
receive cells in yellow along the southern half next to the band, the port
registers in grey, and the two replay SRAMs at the east end. The partition
of the frozen RTL after placement on its former outline (`runs/port-place-3`)
is in `doc/images/lnk_port_placed.png`, and the release's routed top
(`runs/top-route-5`) in
`doc/images/lnk_top_routed.png` (after its first threshold swap; the later
swaps change no shape that the picture shows), drawn by
`flow/scripts/layout_image.tcl` as `make image-lnk_top-routed` does.

## Status

The design is **not signed off**. It is signed off when one `make signoff`
run from a clean checkout gives SIGNOFF PASS at both levels and the
project's own checks pass. The run from a clean checkout of the repaired RTL
(clean-2) gives SIGNOFF PASS at both levels, and the own checks miss on it.

Release 1.0 (tag `v1.0`) gave SIGNOFF PASS at each level with
`signoff run --release` at commit `ece4d14` (`runs/release-1.0.rst`). Its
databases were built stage by stage with the flow's make targets:
`lnk_port` is port-route-6 (flow of commit `745d013`), `lnk_top` is
top-route-5 after its two routed ECO passes and its threshold swaps (flow of
commit `2acb377`). On them the project's own checks miss three targets, the
flat clk_link tree at the top, the partition's own clk_link spread and SRAM
leads, and the partition's utilization (figures in the table and under
"What is open").

Since the release the RTL has three repairs (commit `4a3309d`): the shadow
copy's ring pointers wrap at PENDING_DEPTH, so that a depth that is not a
power of two keeps every install; the flit builder resets to an init request,
so that the first flit with a good CRC after `rst_link_n` is one; and the APB
bridge holds its read data and error through a clk_link reset and lets the
reset status override an acknowledge, so that a read cut by `rst_link_n` ends
with PSLVERR or with the register's value. The partition's threshold ECO now
takes its 15 ps margin in ps. `make signoff` from a clean checkout of commit
`4a3309d` (`runs/clean-2.rst`) has built both levels of this RTL, and the
sign-off command gives each SIGNOFF PASS (the top at the checkout of commit
`6c6ee3c`). The project's own checks still miss on them (flat timing at SS,
the flat clock tree, the partition's own skew and its utilization), so the
design is not signed off. The table's other top rows are the release's, from
the RTL and flow before the repairs.

The outline follows the RTL freeze's limits: `lnk_port` is 237.6 x 78.84 um
(18,732 um2, at most 18,750) and `lnk_top` 250.56 x 906.12 um (227,035 um2,
at most 229,000), derived in `doc/floorplan.rst`. The RTL was frozen at
commit `2017e87` (`runs/rtl-freeze.rst`), and the repairs above are the only
RTL changes since.

In the table, "release" is `signoff run --release` at commit `ece4d14` on
the release's databases, "final top" is the release's top database read by
the project's own checks at the commit named, and "RTL" is the testbench on
the repaired RTL. Layout figures of the release come from the RTL and flow
before the repairs.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| link throughput (`link_gbps`) | at least 212.5 Gb/s | 212.62 | testbench `workload`, RTL, `71cee59` |
| lookups that win their bank (`lookup_win_pct`) | at least 50% | 80.49 | testbench `workload`, RTL, `71cee59` |
| network word to PHY (`tx_latency_max`) | at most 13 cycles | 13 | testbench `workload`, RTL, `71cee59` |
| good flit out of the elastic buffer to the first lookup with its commit (`commit_lookup_max`) | at most 6 cycles | 4 (an upper bound, on every port, 32 flits a run) | the commit probe at the end of every testbench run, RTL, `71cee59` |
| every word delivered unchanged at PENDING_DEPTH 24, 72 installs in one session | all pass | passes | `make test-depth` (testbench `directed`), RTL, `71cee59` |
| `lnk_port` outline | at most 18,750 um2 | 18,732 um2 | release, port-route-6 |
| `lnk_port` setup slack, routed, SS | 0 ps or more | +6.9 ps | release, port-route-6 |
| `lnk_port` hold slack, SS / TT / FF | 0 ps or more | +11.8 / +5.8 / +0.2 ps | `make hold-reports`, port-route-6, `2acb377` |
| `lnk_port` static IR drop, power (TT) | 1.0% | passes, 0.52% VDD and 0.46% VSS, 36.5 mW | release, port-route-6 |
| `lnk_port` utilization, routed | 52% | 52.3% (over by 0.3 points) | `scripts/checks/utilization.tcl`, port-route-6, `745d013` |
| `lnk_port` SLVT share, hold cells | at most 32%, under 10% | 23.9%, 2.85% | `scripts/checks`, port-route-6, `2acb377` |
| `lnk_port` clk_link skew with SRAM pins, SRAM leads | 100 ps, 50 to 58 ps at SS | 133.2 ps, 46.5 and 63.5 ps (over) | `scripts/checks/clock_tree.tcl`, port-route-6, `745d013` |
| `lnk_port` clk_link skew with SRAM pins, SRAM leads, with the clock ECO | 100 ps, 50 to 58 ps at SS, at least 27 ps at FF | 104.6 ps (over), 56.5 and 54.8 ps, 32.6 and 25.3 ps (under) | `scripts/checks/clock_tree.tcl`, port-clock-eco-1 on a copy of port-route-6, `719f4b9` |
| `lnk_port` clk_rx skew and insertion | 80 ps, 350 ps | 12.3 ps, 207.6 ps | `scripts/checks/clock_tree.tcl`, port-route-6, `745d013` |
| `lnk_port` of the repaired RTL: setup at SS, hold at SS / TT / FF | 0 ps or more | +12.29 ps, +15.97 / +12.05 / +5.01 ps | `make check-timing hold-reports-lnk_port TIMING_LEVEL=lnk_port`, clean-2, flow of `f862932` |
| `lnk_port` of the repaired RTL: clk_link skew with SRAM pins, SRAM leads | 100 ps, 50 to 58 ps at SS, at least 27 ps at FF | 135.49 ps at SS (over), 50.33 and 55.06 ps at SS; FF not read | `make check-clock-tree TIMING_LEVEL=lnk_port`, clean-2, `f862932` |
| `lnk_port` of the repaired RTL: utilization, hold cells, SLVT share | 52%, under 10%, at most 32% | 52.47% (over), 3.10%, 24.52% | `scripts/checks`, clean-2, `f862932` |
| `lnk_port` of the repaired RTL: sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups; setup +12.3 ps at SS, hold +5.0 ps at FF, cell area 6,294.9 um2; the figures are `runs/signoff.csv` | `signoff run signoff/lnk_port.toml --record`, clean-2's partition (flow of `f862932`), at `34b7146` |
| `lnk_top` of the repaired RTL: sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups; setup +9.0 ps, hold +7.3 ps, power 423.3 mW (TT); the figures are `runs/signoff.csv` | `signoff run signoff/lnk_top.toml --record`, clean-2's top after its second routed ECO pass (flow of `2b01e4e`, no threshold swap), at `6c6ee3c` |
| `lnk_top` setup slack, routed | 0 ps or more | +16.0 ps at SS (passes at every corner and in both modes) | release, final top |
| `lnk_top` hold slack, routed | 0 ps or more | +14.3 ps at SS, +12.9 ps at TT, +6.8 ps at FF | release, final top |
| `lnk_top` port-register skew | 45.2 ps from the mean | 27.0 ps at SS, 21.0 ps at TT, 23.9 ps at FF | release, final top |
| `lnk_top` signal slew, clock slew at the registers | at most 0.32 ns, 60 ps | pass (worst 0.310 ns at SS; 50.6 ps at TT at the registers) | release, final top |
| `lnk_top` static IR drop | 1.5% | 1.16% VDD, 1.22% VSS | release, final top |
| `lnk_top` LVS | no short, no open | passes | release, final top |
| `lnk_top` DRC | no marker outside the rules that stock blocks break | passes (258 rules on 474 of 2,366 windows) | release, final top |
| flat timing across the hierarchy, setup at SS / hold at SS, TT, FF | 0 ps or more | +2.23 ps / +9.17, +7.11, +0.59 ps | `make check-timing`, final top, `2acb377` |
| flat clk_link skew and insertion | 100 ps, 600 ps | 215.5 ps, 612.5 ps at SS (over); SRAM leads 42.7 to 137.8 ps at SS (50 to 58), 8.8 ps at FF (27) | `scripts/checks/clock_tree.tcl`, final top, `2acb377` |
| clean-2's top of the repaired RTL, after its second routed ECO pass: flat setup at SS / hold at SS, TT, FF | 0 ps or more | -3.46 ps / -1.53, +3.99, +1.80 ps (SS misses on three paths across a partition's edge) | `make check-timing` and `scripts/checks/timing.tcl`, clean-2, flow of `2b01e4e` |
| clean-2's top before its ECOs: flat clk_link skew and insertion | 100 ps, 600 ps | 202.8 ps, 623.0 ps at SS (over) | `scripts/checks/clock_tree.tcl`, clean-2, `2b01e4e` |
| `lnk_top` hold cells, SLVT share | under 10%, at most 32% | 3.88%, 16.42% | `make check-hold-cells check-slvt`, final top, `2acb377` |
| top partition clock pins, window | 10 ps | 7.0 ps at SS, 7.1 ps at FF, tree stage estimate | `flow/scripts/clock_trunk.tcl` log, top-route-4, `3324d0c` |
| mutants caught | 26 of 30, 14 of 20 control | partition 27 of 30 (1 more proved equivalent) and 20 of 20; top 27 of 30 and 20 of 20 | `signoff run --only design,bench,coverage,mutants`, RTL, `71cee59` |
| mutant miters (`make formal`) | every miter as its table says | top 6 and 8 and partition 21 proved equivalent, both visible changes fail; partition 5 and 27 undecided at 90 minutes; both miters of top 13 fail on replay SRAM write data that no clock edge is shown to sample | `formal/run_miter.py`, one miter a run: the APB and copy-read miters at `71cee59`, the others on the repaired RTL at `04d7613` (`runs/formal-1.rst`) |
| line and branch coverage | 90% | partition 99.76% and 99.35%; top 99.82% and 99.27% | RTL, `71cee59` |
| scan shift, every chain, gate level | all pass | partition 4 of 4 (port-route-6); top chains 32 (4,116 flops) and 33 (82) on the final netlist, 1 ns clock-to-Q | `make scan-sim-lnk_port`, `make scan-sim-lnk_top SCAN_STAGE=6_final`, final top, `2acb377` |
| two-die link runs | all pass | 4 of 4, both fault cases rejected | `make test-pair test-pair-faults`, RTL, `71cee59` |
| `lnk_port` cells after synthesis | 23,000 estimated | 37,559 at PENDING_DEPTH 8 | clean-2, `4a3309d` |

What is closed:

- Specification, interface, constraints, floorplan, review tables (including
  the review of the top's clock trunk) and protocol models (`doc/`), and the
  chip integration guide (`doc/integration.rst`).
- Lock, design, bench, coverage and mutants pass at both levels on the
  repaired RTL, and run in CI, with the two-die link runs
  (`tb/lnk_pair_tb.sv`), which reproduce the protocol models' counterexamples
  1 and 2 and each die's reset alone, and the run at PENDING_DEPTH 24
  (`make test-depth`). Each repair has a testbench check that fails on the
  RTL before it.
- RTL freeze (`runs/rtl-freeze.rst`) and the three repairs since.
- Release 1.0: both levels to GDS on the 52% outline, SIGNOFF PASS at each
  level with `signoff run --release`, flat timing across the hierarchy at
  SS, TT and FF, hand-off views and their read-back (`make handoff`,
  `make handoff-check`), per-corner hold reports (`make hold-reports`), the
  scan and four-state reset simulations of both levels and the unit table
  (`doc/unit_area.rst`), all from the release's databases.
- The project's own checks (`scripts/checks`, `scan/`), each shown failing on
  a bad input.

What is open (each miss of the project's own checks stands in
`signoff/pending` under a key without a colon):

- Sign-off itself: the own checks miss on the run from a clean checkout.
  clean-2 (`runs/clean-2.rst`, from commit `4a3309d`, with the flow fixes of
  `18d08c6`, `8d608dd`, `f862932` and `2b01e4e` taken in on restarts) built the
  partition with its three ECOs and views, and the sign-off command gives
  that partition SIGNOFF PASS. The top was built again from synthesis on
  those views and routed with no violation in 59 minutes, then through both
  routed ECO passes, each again with no violation. On that top, flat timing
  across the hierarchy misses setup by 3.46 ps and hold by 1.53 ps at SS on
  three paths across a partition's edge (FF and TT pass). Two threshold
  swaps mend all three in an STA probe, but are not yet in `ECO_VT_SWAP`,
  which is empty. The sign-off command gives this top SIGNOFF PASS.
- The top's clock on the release's database: flat clk_link skew 215.5 ps
  and insertion 612.5 ps at SS, SRAM leads 42.7 to 137.8 ps at SS and down
  to 8.8 ps at FF; the partitions' own 133 ps spread sets most of the skew.
- The partition's own clock: 135.49 ps of clk_link skew at SS with its SRAM
  pins on clean-2's partition (133.2 ps on the release's). Its SRAM leads
  meet their window at SS. The skew is one register,
  `u_tx/u_replay/read_odd_q`, 58 um from its leaf, 60 ps after the
  registers' mean before its clock slew buffer and later after it.
- The partition's utilization: 52.47% on clean-2's partition (52.3% on the
  release's), against 52%. Area recovery gave 15.6 of the 54 um2 that 52%
  needed on the release's partition.
- Three mutants without a test or a proof: partition 5 and 27 and top 13.
  The miters of the first two end undecided at a 90-minute time-out. Both
  miters of top 13 fail, the functional-mode one only on the replay SRAMs'
  write data from the moment the reset falls, which the miter compares at
  every step rather than at the SRAMs' clock edge, so neither shows the
  mutant at the port (`runs/formal-1.rst`). `make formal` fails on these
  four; the reasons that the test plan gives are not proved.
- The testbench's runs take 31.6 s together at the top on a quiet machine
  and 37.3 s while a flow run shared it, close to the 40 s that the sign-off
  command advises for its gate and mutant checks.
- The partition is 1.6 times its cell estimate at the smallest accepted
  PENDING_DEPTH (8). No function was cut to reach the estimate.
- In the project's own OpenSTA sessions in shift mode, registers behind a
  clock gate whose SE is held at 1 get no rising clock edge, so own shift
  hold reports free `scan_en` (`scan/README.rst`); `signoff` times them.
- Every SS and FF figure on a path through an SRAM rests on the SRAMs'
  typical-only Liberty views (`doc/integration.rst`).

Scripts of the release's ECOs that a run from the floorplan does not use
stay in `flow/scripts`, outside the build and CI: `top_regrid.tcl` and
`port_buffer_align_run.tcl` rebuilt top-route-5's grid and aligned its port
buffers on its tree-stage database at commit `ac0bd80`. The threshold swaps of
release 1.0 (`ECO_VT_SWAP` in `flow/lnk_top/config.mk` at commit `2acb377`)
named cells of top-route-5; the list is empty since commit `e3e6758`, and
`make eco3-lnk_top` then writes the second pass's database unchanged.

## Tools

The project needs the machine's tools and nothing it downloads at build time:

- `signoff`, the sign-off command; only its `SIGNOFF PASS` signs a level off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
  `read_slang`, OpenROAD and OpenSTA.
- Verilator for the testbench, Icarus Verilog for the gate-level scan and
  reset simulations, Python 3 with pytest for the reference model.
- sby with Yosys and ABC for `make formal`, outside CI.
- `rumur` (Debian package) and a C compiler for `make model`, outside CI.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command of CI: reference model, lock, design, bench, coverage and mutants at both levels, the two-die link runs, placement of `lnk_port` with its checks, `signoff --early` at both levels, the drop breakdown's bad inputs and the testbench at PENDING_DEPTH 24 (passed in about 25 minutes from a clean clone with an empty HOME, at commit `04d7613`) |
| `make place-lnk_port`, `make place-lnk_top` | synthesis, scan, floorplan and placement of a level under `build/flow/` |
| `make final-lnk_port`, `make eco-lnk_port`, `make views-lnk_port` | the partition through clock tree, routing and GDS, the threshold, clock and hold ECOs on its routed database (a stopped chain restarts after its last finished step), then its LEF and Liberty per corner |
| `make eco-lnk_top` | the top to GDS, then its routed hold ECO |
| `make eco2-lnk_top` | a second routed pass of slew, setup and hold repair on the first ECO's routed wires, with a buffer for each register clock pin over the clock slew limit |
| `make eco3-lnk_top` | the threshold swaps of `ECO_VT_SWAP` on the second pass's routed database, then the final report and GDS again |
| `make handoff`, `make handoff-check`, `make hold-reports` | the hand-off views of each level under `build/handoff/`, their read-back, and hold reports at SS, TT and FF |
| `make test-pair`, `make test-pair-faults` | the two-die link runs and their fault cases |
| `make test-depth` | the testbench's `directed` run at PENDING_DEPTH 24, built from a copy of the package |
| `make final-lnk_top` | the top to GDS on the routed partition's views |
| `make signoff` | both levels from the sources to GDS, `signoff run` at each, the own checks and the scan simulations |
| `make check-physical`, `make scan-checks` | the project's own physical checks and the gate-level scan and reset simulations |
| `make cts-resume-lnk_top` | restarts the top's clock-tree stage from its saved tree when only the steps after it changed |
| `make ir-breakdown-lnk_top`, `make test-ir-breakdown` | the static drop of each supply split by grid segment, from the last `signoff run`'s drop files, and its bad-input cases |
| `make power-sources-lnk_top` | writes the top's bump feed points into `signoff/lnk_top.power.toml` |
| `make formal` | the mutant miters of `doc/plan.rst` in sby (about 1.5 hours; fails while any miter is undecided) |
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
