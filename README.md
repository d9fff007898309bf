# Cloverdale-LNK

Cloverdale-LNK is the eight-port link layer between an accelerator's on-die
network and its scale-up PHYs. Each port packs 192-bit network words into
192-bit flits, protects every flit with CRC-32, keeps it for go-back-N replay
until the far end acknowledges it, and replaces the page frame of request
addresses by an 8-bit index into a dictionary that both ends keep in step. It
is built in ASAP7 at 1.107 GHz (0.903 ns) as a port partition, `lnk_port`,
hardened once and placed eight times, under a top, `lnk_top`, that holds the
shared dictionary banks, the committed copies and the APB registers.

![Placed lnk_port](doc/images/lnk_port_placed.png)

The picture shows `lnk_port` after detailed placement in `runs/port-place-3`,
drawn by `make image-lnk_port`: transmit cells in green along the northern
half, receive cells in yellow along the southern half next to the band, the
port registers in grey, and the two replay SRAMs at the east end.

## Status

The RTL and the testbench are complete at full size, and both levels are
placed at the real clock on designed floorplans. Nothing is routed yet, and the
design is **not signed off**. The figures below come from commit `7d51b9e` (the testbench
through `signoff run --only lock,design,bench`, and `runs/port-place-3`, which
placed that RTL) unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| link throughput (`link_gbps`) | at least 212.5 Gb/s | 212.62 | testbench `workload`, RTL |
| lookups that win their bank (`lookup_win_pct`) | at least 50% | 80.2 | testbench `workload`, RTL |
| network word to PHY (`tx_latency_max`) | at most 13 cycles | 13 | testbench `workload`, RTL |
| `lnk_port` setup slack at SS, placed | within 45 ps of the period | +1.3 ps | `runs/port-place-3.rst` |
| `lnk_top` register-to-register setup slack at SS, placed | within 45 ps | -173.7 ps (bank 7 to the response registers); reset paths up to -3.3 ns | `runs/top-place-2.rst` |
| `lnk_port` cells after synthesis | 23,000 estimated | 37,545 at PENDING_DEPTH 8 | `runs/port-place-3.rst` |
| `lnk_top` cells after synthesis | 18,000 estimated | 26,020 | `runs/top-place-1.rst` |
| `lnk_top` SLVT share, placed | at most 32% | 15.2% | `runs/top-place-2.rst` |
| partition utilization | 52% routed | 43.7% placed | `runs/port-place-3.rst`; routing not run |
| channels between partitions | at most 12 um | 9.72 um | `doc/floorplan.rst` |
| SLVT share of instances | at most 32% | 24.1% (`lnk_port`, placed) | `runs/port-place-3.rst` |
| hold-fix cells | under 10% of cell area a level | not measured | needs the clock tree |
| clock skew and insertion delay | 100/600 ps clk_link, 80/350 ps clk_rx | not measured | needs the clock tree |
| static IR drop | 1.0% partition, 1.5% top | not measured | needs routing |
| `signoff run` | SIGNOFF PASS at both levels | lock, design and bench only | see below |

What is closed:

- Specification (`doc/plan.rst` with `doc/floorplan.rst`), interface
  (`doc/interface.rst`), constraints (`doc/constraints.rst`), review table
  (`doc/design_review.rst`) and protocol models (`doc/models.rst`).
- `signoff run --only lock,design,bench` passes at both levels.
- The partition and the top are synthesized, scan-swapped, stitched and placed
  by `make place-lnk_port` and `make place-lnk_top`.

What is open:

- Mutants: the testbench catches fewer mutants than the bars ask; the
  survivors stand in `tb/pending`.
- The top's placed timing: band paths from bank 7 to the response registers
  miss by up to 174 ps, and reset paths through the test bypass and into the
  partitions by up to 3.3 ns (`runs/top-place-2.rst`).
- Clock trees, routing, GDS, partition views from a routed database, and the
  full `signoff run` at both levels.
- The partition is 1.6 times its cell estimate at the smallest accepted
  PENDING_DEPTH (8), because its named storage (elastic buffer, receive queue,
  decompression pipeline and replay bookkeeping) is larger than the estimate
  allowed for. No function was cut to reach the estimate.
- Protocol-model counterexamples 1 and 2 need a link partner with its own
  `rst_link_n`, which a single `lnk_top` in the testbench cannot give; they are
  covered by the model only.

## Tools

The project needs the machine's tools and nothing it downloads at build time:

- `signoff`, the sign-off command; only its `SIGNOFF PASS` signs a level off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
  `read_slang`, OpenROAD and OpenSTA.
- Verilator for the testbench, Python 3 with pytest for the reference model.
- `rumur` (Debian package) and a C compiler for `make model`, outside CI.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command of CI: reference model, lock, design, bench and mutants at both levels, placement of `lnk_port` with its checks, `signoff --early` at both levels (23 minutes at 8 threads from a clean clone) |
| `make place-lnk_port`, `make place-lnk_top` | synthesis, scan, floorplan and placement of a level under `build/flow/` |
| `make model` | the Murphi models of the link protocol and the lookup pipeline |
| `make model-faults` | the same models with each rule fix undone; every run must fail |
| `make image-lnk_port` | the layout picture above, from the placed partition |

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
| `tests/` | pytest of the reference model and test inputs in `tests/cases/` |
