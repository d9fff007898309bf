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

The picture shows the final `lnk_port` of the present flow, after routing
and its threshold, clock and hold ECOs (clean-3, `runs/clean-3.rst`), drawn by `flow/scripts/layout_image.tcl` as `make image-lnk_port-routed`
does: transmit cells in green along the northern half, receive cells in
yellow along the southern half next to the band, the port registers in
grey, and the two replay SRAMs at the east end. `doc/images/lnk_top_routed.png`
shows clean-3's final top (`make image-lnk_top-routed`), with the band and
the APB slave coloured and the eight partitions as blocks, and
`doc/images/lnk_port_placed.png` clean-3's placed partition
(`make image-lnk_port`).

## Status

The design is **not signed off**. It is signed off when one `make signoff`
run from a clean checkout gives SIGNOFF PASS at both levels and the
project's own checks pass. Both levels have been built to their end with
the flow of this commit's ECO scripts (clean-3, `runs/clean-3.rst`). The
partition gives SIGNOFF PASS and the top SIGNOFF FAIL.

- `lnk_port` was built from a clean checkout by `make views-lnk_port`, with
  the flow of commit `e5b5475` (clean-3, `runs/clean-3.rst`), and
  `signoff run signoff/lnk_port.toml` gave SIGNOFF PASS on it at commit
  `28815d7`. Of the project's own checks on that database it misses only
  utilization: 52.23% against 52% (52.47% on clean-2's final partition and
  52.3% on the release's). Its clk_link skew with the SRAM pins counted is
  96.57 ps at SS (135.49 ps and 133.2 ps before), under the 100 ps limit.
- `lnk_top` was built on those views by `make eco3-lnk_top` in the same
  clone. `signoff run signoff/lnk_top.toml` gave SIGNOFF FAIL on it at
  commit `9280290`, on slack alone: hold misses at two scan inputs inside
  the top (-14.09 ps at SS, -8.95 ps at TT, -3.19 ps at FF), in both modes.
  The miss stands in `signoff/pending` as `lnk_top:slack`, so a run on the
  same database now ends SIGNOFF OPEN, which is not a sign-off. Flat timing
  across the hierarchy gives the same misses at SS and TT, and -3.75 ps at
  FF across a partition's edge. Setup is met by 0.54 ps at SS. The flat
  clk_link tree has 177.90 ps of skew at SS, better than the release's 215.5 ps, but
  627.96 ps of insertion delay, worse than its 612.5 ps, both set by one
  register (`u_band/u_copy5/read_pending`) hung on a repair buffer down a
  long wire from its leaf. The SRAM leads run from 25.93 to 59.41 ps at SS
  against 50 to 58 ps, and down to -11.37 ps at FF against at least 27 ps.
  Its scan shift (2 chains at the top, the partitions' 32 at their own
  level) and four-state reset simulations pass, and so does its hand-off
  read-back.

The RTL has three repairs since the freeze at commit `2017e87`
(`runs/rtl-freeze.rst`), all in commit `4a3309d`. The shadow copy's ring
pointers wrap at PENDING_DEPTH, the flit builder resets to an init request,
and the APB bridge holds its read data and error through a clk_link reset.
The outline follows the freeze's limits: `lnk_port` is 237.6 x 78.84 um
(18,732 um2, at most 18,750) and `lnk_top` 250.56 x 906.12 um (227,035 um2,
at most 229,000), derived in `doc/floorplan.rst`. Release 1.0 (tag `v1.0`)
was laid out from the RTL before the repairs, and its figures are in
`runs/release-1.0.rst`.

In the table, "RTL" is the testbench on the repaired RTL and "clean-3" the
partition of the present flow, built from a clean checkout.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| link throughput (`link_gbps`) | at least 212.5 Gb/s | 212.62 | testbench `workload`, RTL, `71cee59` |
| lookups that win their bank (`lookup_win_pct`) | at least 50% | 80.49 | testbench `workload`, RTL, `71cee59` |
| network word to PHY (`tx_latency_max`) | at most 13 cycles | 13 | testbench `workload`, RTL, `71cee59` |
| good flit out of the elastic buffer to the first lookup with its commit (`commit_lookup_max`) | at most 6 cycles | 4 (an upper bound, on every port, 32 flits a run) | the commit probe at the end of every testbench run, RTL, `71cee59` |
| every word delivered unchanged at PENDING_DEPTH 24, 72 installs in one session | all pass | passes | `make test-depth` (testbench `directed`), RTL, `71cee59` |
| mutants caught | 26 of 30, 14 of 20 control | partition 27 of 30 (the other 3 proved equivalent) and 20 of 20; top 27 of 30 (the other 3 proved equivalent) and 20 of 20 | `signoff run --only design,bench,coverage,mutants`, RTL, `71cee59` |
| line and branch coverage | 90% | partition 99.76% and 99.35%; top 99.82% and 99.27% | RTL, `71cee59` |
| two-die link runs | all pass | 4 of 4, both fault cases rejected | `make test-pair test-pair-faults`, RTL, `71cee59` |
| mutant miters (`make formal`) | every miter as its table says | top 6, 8 and 13 and partition 5, 21 and 27 proved equivalent, those of top 13 and partition 5 and 27 under proved rules of the unmutated modules; both visible changes fail; six older miters of these three mutants stay as misses (two undecided, four failing) (`doc/plan.rst`) | `make formal` at `4636d0c` (`runs/formal-3.rst`), after `runs/formal-1.rst` and `runs/formal-2.rst` |
| `lnk_port` cells after synthesis | 23,000 estimated | 37,559 at PENDING_DEPTH 8 | clean-3, `d7c19e9` |
| `lnk_port` sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `signoff run signoff/lnk_port.toml -j 8 --record`, clean-3's final partition, `28815d7` |
| `lnk_port` setup and hold WNS | at least 0 | setup +16.03 ps at SS, +138.32 ps at FF; hold +19.90, +12.09 and +6.40 ps at SS, TT and FF | `make check-timing` and `make hold-reports-lnk_port` with `TIMING_LEVEL=lnk_port`, the same database, `28815d7` |
| `lnk_port` clk_link skew with SRAM pins, SRAM leads | 100 ps; 50 to 58 ps at SS, at least 27 ps at FF | 96.57 ps at SS (68.71 at FF); 50.30 and 54.84 ps at SS, 33.02 ps at FF | `make check-clock-tree TIMING_LEVEL=lnk_port`, the same database, `28815d7` |
| `lnk_port` clk_rx skew and insertion at SS | 80 ps, 350 ps | 12.23 ps, 209.12 ps | the same run |
| `lnk_port` clk_link insertion delay at SS | 600 ps | 291.60 ps | the same run |
| `lnk_port` utilization, SLVT share, hold cells | 52%, at most 32%, under 10% | 52.23% (over), 24.49%, 3.13% | `make check-utilization check-slvt check-hold-cells`, the same database, `28815d7` |
| `lnk_port` routing | no violation | 0 after routing and after each ECO's full reroute | clean-3, `d7c19e9` to `e5b5475` |
| `lnk_port` scan flush, four-state reset, hand-off read-back | all pass | 4 of 4 chains, no unknown control output, read-back PASS | `make scan-sim-lnk_port xprop-lnk_port SCAN_STAGE=6_final handoff-check-lnk_port`, the same database, `28815d7` |
| flat setup and hold WNS | at least 0 | setup +0.54 ps at SS, +240.52 ps at FF; hold -14.09, -8.95 and -3.75 ps at SS, TT and FF (misses) | `scripts/checks/timing.tcl` on clean-3's final top (its second routed pass, which `make eco3-lnk_top` repeats unchanged), `be27c18` |
| flat clk_link skew and insertion delay at SS | 100 ps, 600 ps | 177.90 ps, 627.96 ps (misses; 215.5 and 612.5 ps on the release); 139.84 and 421.68 ps at FF | `scripts/checks/clock_tree.tcl`, the same database, `be27c18` |
| flat SRAM leads | 50 to 58 ps at SS, at least 27 ps at FF | 25.93 to 59.41 ps at SS, -11.37 ps at FF (misses) | the same run |
| `lnk_top` hold cells, SLVT share, channels | under 10%, at most 32%, at most 12 um | 7.94%, 15.64%, 4.32 to 9.72 um | `scripts/checks`, the same database, `be27c18` |
| `lnk_top` sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, hold at two scan inputs (-14.09 ps at SS); 28 checks passed | `signoff run signoff/lnk_top.toml -j 12 --record`, clean-3's final top, `9280290` |
| `lnk_top` hold reports at SS, TT, FF (partition views) | at least 0 | -14.09, -8.95, -3.19 ps | `make hold-reports-lnk_top`, the same database, `130e639` |
| `lnk_top` scan flush and four-state reset | all pass | 2 of 2 chains; 18 control outputs known after reset, paired run too | `make scan-sim-lnk_top xprop-lnk_top SCAN_STAGE=6_final`, the same database, `130e639` |
| `lnk_top` hand-off and read-back | PASS | read-back PASS: abstract, both modes' timing and endpoints at SS, TT and FF, GDS cells | `make handoff-check-lnk_top`, the same database, `06f7694` |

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
- The project's own checks (`scripts/checks`, `scan/`), each shown failing on
  a bad input.
- The partition of the present flow, from a clean checkout (clean-3): SIGNOFF
  PASS, and every own check but utilization passes on it.

What is open (each miss of the project's own checks stands in
`signoff/pending` under a key without a colon):

- The top of clean-3 (see above) fails sign-off on hold at two scan
  inputs, which need a delay cell each in a routed ECO stage not yet
  written. Flat hold misses at SS, TT and FF, and the flat clk_link tree
  misses its skew, insertion delay and SRAM leads. The SRAM tap sizing (`flow/scripts/sram_tap_size.tcl`) tries sizes only, and
  the taps of `u_bank0` and `u_copy1` to `u_copy3` already have the
  strongest size. No step of the top's flow re-taps a register that stands
  far from its leaf while its slew is within the limit. No threshold swap
  has been chosen for `ECO_VT_SWAP` (`make eco3-lnk_top`).
- The partition's utilization: 52.23% against 52%, 41.5 um2 of cells
  over. The outline is the largest on the grid under the die limit, scan
  flops are half of the standard-cell area, and the hold ECO's 246 buffers
  took the clock ECO's 52.12% to 52.23%. The hold ECO's area recovery is
  off, since it left a stale global route that stopped `repair_design`
  (RSZ-0074).
- `make formal` fails on six older miters of partition 5 and 27 and top
  13, which stay in as misses: two end undecided and four fail, each on a
  difference that the newer miters exclude by a proved rule. The newer
  miters prove the three mutants equivalent (`runs/formal-3.rst`). These
  proofs hold for the wrappers' environments only, free inputs with the
  listed constraints, and the proof of top 13 rests on the wrapper's form
  of the link controller's restart rule. The transmit ready rule has no
  margin to spare: the packer's proof fails with its 42-byte bound set to 41.
- The testbench's runs take 31.6 s together at the top on a quiet machine
  and up to 45 s beside a flow run, against the 40 s that the sign-off
  command advises for its gate and mutant checks.
- The partition is 1.6 times its cell estimate at the smallest accepted
  PENDING_DEPTH (8). No function was cut to reach the estimate.
- In the project's own OpenSTA sessions in shift mode, registers behind a
  clock gate whose SE is held at 1 get no rising clock edge, so own shift
  hold reports free `scan_en` (`scan/README.rst`); `signoff` times them.
- Every SS and FF figure on a path through an SRAM rests on the SRAMs'
  typical-only Liberty views (`doc/integration.rst`).

Scripts of earlier ECOs that a run from the floorplan does not use stay in
`flow/scripts`, outside the build and CI. `top_regrid.tcl` and
`port_buffer_align_run.tcl` rebuilt top-route-5's grid and aligned its port
buffers on its tree-stage database at commit `ac0bd80`. The threshold swaps
of release 1.0 (`ECO_VT_SWAP` in `flow/lnk_top/config.mk` at commit
`2acb377`) named cells of top-route-5. The list is empty since commit
`e3e6758`, and `make eco3-lnk_top` then writes the second pass's database
unchanged.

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
| `make test` | the test command of CI: reference model, lock, design, bench, coverage and mutants at both levels, the two-die link runs, placement of `lnk_port` with its checks, `signoff --early` at both levels, the drop breakdown's bad inputs and the testbench at PENDING_DEPTH 24 (passed in about 35 minutes from a clean clone with an empty HOME, at commit `fcfcc30`) |
| `make place-lnk_port`, `make place-lnk_top` | synthesis, scan, floorplan and placement of a level under `build/flow/` |
| `make final-lnk_port`, `make eco-lnk_port`, `make views-lnk_port` | the partition through clock tree, routing and GDS, the threshold, clock and hold ECOs on its routed database (a stopped chain restarts after its last finished step), then its LEF and Liberty per corner |
| `make eco-lnk_top` | the top to GDS, then its routed hold ECO |
| `make eco2-lnk_top` | a second routed pass of slew, setup and hold repair on the first ECO's routed wires, with the SRAM clock taps sized on the routed wires and a buffer for each register clock pin over the clock slew limit |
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
| `make formal` | the proofs of the rules that the miters hold, then the mutant miters of `doc/plan.rst` in sby, about 2.5 hours (fails while any miter ends otherwise than its table says) |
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
