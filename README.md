# Lericia-KTR

Lericia-KTR is the Key Per I/O key-tag resolver of an enterprise NVMe SSD
controller. Four AES-XTS engines present a 16-bit key tag, and each receives
the 30 AES-256 round keys of that tag (tweak key, then data key in
encryption or decryption order) in 30 consecutive cycles. Keys arrive
wrapped (RFC 3394) from the security subsystem and replace a slot only after
its in-flight commands have drained. The block is built in ASAP7 for
1.0 GHz at the SS corner as eight hardened key-bank partitions (`ktr_bank`,
48 slots and six 256x128 SRAMs each) under one top (`ktr_top`), with
AXI4-Lite control, an IEEE 1149.1 TAP, full scan and at-speed MBIST.

![Placed top level](doc/images/ktr_top_placed.png)

## Status

The design is **not signed off**. The partition is routed to GDS and has
had whole sign-off runs; the top is placed and its clock tree and routing
are still being closed. Every miss stands in `signoff/pending` with its
figure. The table below compares the targets with the measured results.
The figures come from the runs recorded in `runs/`, made on the commits up
to 7d4baa6 (partition route and sign-off at a70473c, testbench, mutants and
coverage at 2a28deb, top clock tree and route at 7d4baa6); the run table
is `runs/runs.csv`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Testbench, eleven runs | BENCH PASS | all pass, 36 s in Verilator; sign-off `bench` 16 of 16 | `make bench`, sign-off `--only bench` |
| Throughput | at least 3.8 keys per cycle | 4.00 | workload run |
| First round key | at most 12 cycles | 11 | workload run |
| Coverage | 90% of lines and branches | 98.9%, 99.0% | sign-off `--only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 17 of 20 (85%) | sign-off `--only mutants` |
| Protocol models | no error, under 5 min each | 4.3 M and 0.23 M states, no error | `make model` |
| Partition size | about 22,000 instances | 14,729 at synthesis, 19,736 routed | partition route record |
| Top size | about 19,000 own instances | 29,319 at synthesis, 46,540 placed | top placement record |
| Partition timing, 1.0 GHz at SS | no negative slack, every mode, SS and FF | routed: register paths +73 ps, hold +31 ps SS, +11 ps FF; the only misses, scan_in to SI in the 1 ns modes, are now excepted, and the rerun slack check fails only on the pending rows it made stale, since removed | partition route record |
| Top timing at placement | worst setup no worse than -50 ps | 0 ps (worst logic path +30.7 ps) | top placement record |
| Top timing after the clock tree | no negative slack | -49 to -152 ps, open | top clock and route record |
| SLVT share | at most 28% | partition 10.7%, top 12.4% (placed) | own check `stats-*` |
| Hold buffers | under 10% of cell area | partition 5.1% | own check `stats-bank` |
| Partition IR drop | at most 0.7% | 0.33% (workload, TT) | partition sign-off `ir` |
| Top IR drop | at most 1.7% | not run | open |
| Scan chains | 16, equal within one flop | partition 304 to 305, block 2,843 to 2,844 | floorplan check, own scan check |
| Scan shift simulation | all 16 chains | pass on the routed partition and the placed top | own check `scan-sim-*` |
| Scan wire share | at most 5% | partition 8.88% (routed), top 6.39% (estimate): open | own check `stats-*` |
| MBIST through the TAP | all 48 macros pass | pass on the placed top netlist | own check `mbist-gate` |
| Four-state reset | no unknown control output | pass on RTL and netlists | own check `reset-check` |
| Partition DRC and LVS | clean | 0 router markers, DRC and LVS pass | partition sign-off |
| Die | derived at RTL freeze | 847.96 x 281.88 um (proposed) | specification, section 11.2 |

The sizing parameter is `SLOTS` = 48: at 32 the RTL came to about 13,000
instances a partition and its 2:1 core at 56% was shorter than the 84 um
SRAM (first synthesis record). The block therefore holds 384 tags and 48
SRAM macros.

Open work, in order:

- The top's clock tree and routing: after the tree the top misses by
  49 to 152 ps, and the first detailed route left router markers in the
  west end of the band. The top has had no sign-off run beyond `--early`.
- Scan wire share at both levels, which needs a tighter stitching order.
- The partition's whole sign-off run after the last two fixes (its bench
  list and the scan_in exception), and its `record` entry.
- RTL freeze has not been declared.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Function, units, pipeline, memories, clocks, modes, floorplan and derived budgets |
| `doc/interface.rst` | Every port and register, with the outcome where requests meet |
| `doc/integration.rst` | What chip integration needs: clocks, resets, views, pins, power |
| `doc/constraints.rst` | Constraints by mode and interface, partition budgets, exceptions |
| `doc/models.rst` | Murphi models of slot replacement and replay |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `runs/` | Run table (`runs.csv`) and a record of each run that decided something |
| `tools/README.rst` | The synthesis, layout, equivalence and simulation tools, their versions and steps |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/common`, `rtl/top`, `rtl/bank` | SystemVerilog RTL, one module per file; `SLOTS` is in `ktr_pkg` |
| `tb/` | Self-checking top-level testbench and simulation models of kit cells |
| `model/` | Python reference model with known-answer tests, Murphi models |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library and per-block setup, floorplan, grid, scan, placement, clock tree, routing and ECO scripts |
| `scripts/` | Floorplan, scan and design checks of the project's own |
| `signoff/` | Sign-off configuration per level, the locked limits and the pending list |
| `tools/` | Everything that names a specific synthesis, layout, equivalence or simulation tool |
| `tests/` | Unit benches, own check benches, and test inputs (`tests/cases`) |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's known answers, the sign-off command on the
RTL (`lock`, `design`, `bench`, `mutants`), the partition's flow through
global placement with its constraint, macro and supply checks and an
equivalence proof of that netlist against the RTL, both levels placed with
`signoff run --early` on each, and the floorplan and scan checks with their
own failing case.

Other targets: `make place-bank views-bank place-top` (placed levels),
`make bench` (the testbench in Verilator), `make model` (Murphi models,
outside CI, needs the Debian package rumur), `make pictures`.

Needed tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD, Verilator, Yosys, KLayout, Python 3, and the
synthesis, layout, equivalence and four-state simulation tools named in
`tools/README.rst`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
Build output goes to `build/`, which may be a link to a cache folder.
