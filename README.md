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

The design is **not signed off**. Both levels are routed to GDS and have
had a whole sign-off run. The partition passes every check but `mutants`
(25 of 30 caught, 85 % needed), for which the testbench has since been
strengthened; the top's run is summarized in the table and in
`signoff/pending`, which lists every miss with its figure. RTL is frozen
(section below). The figures come from the runs recorded in `runs/`, made
on the commits up to 66c5f4b (partition layout and sign-off at 06bd874,
top layout at 336a68d, bench and mutants at 66c5f4b); the run table is
`runs/runs.csv` and the recorded sign-off figures are `runs/signoff.csv`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Testbench, eleven runs | BENCH PASS | all pass, about 40 s in Verilator; sign-off `bench` 14 of 14 (partition), 16 of 16 (top) | `make bench`, whole sign-off runs |
| Throughput | at least 3.8 keys per cycle | 4.00 | workload run |
| First round key | at most 12 cycles | 11 | workload run |
| Coverage | 90% of lines and branches, in CI | partition 98.8%, 98.1%; in `make ci` since 6539f8a | partition whole run |
| Mutants | 85% of 30, 70% of 20 in control | partition whole run 25 of 30 (83.3%); with the strengthened bench `--only mutants` catches 30 of 30 and 20 of 20; top 26 of 30 and passes, with four survivors in its own logic | sign-off runs |
| Protocol models | no error, under 5 min each | 4.3 M and 0.23 M states, no error | `make model` |
| Partition size | about 22,000 instances | 14,723 at synthesis, 19,439 routed | partition scan-wire record |
| Top size | about 19,000 own instances | 29,302 at synthesis, 57,144 routed | top band, clock and route record |
| Partition timing, 1.0 GHz at SS | no negative slack, every mode, SS and FF | sign-off `slack` passes: setup +71 ps, hold +7 ps | partition whole run |
| Top timing | no negative slack, every mode, SS and FF | flow after ECO: setup -1.1 ps, hold +5.8 ps FF; flat (own check): func SS -49 ps, shift and capture hold -418 ps on AXI4-Lite inputs | top record, `make flat-timing` |
| SLVT share | at most 28% | partition 5.5%, top 22.7% | own check `stats-*` |
| Hold buffers | under 10% of cell area | partition 5.1%, top 11.6%: open | own check `stats-*` |
| Partition IR drop | at most 0.7% under both loads | 0.59% under MBIST (57.9 mW), 0.32% under the workload (19.7 mW), TT | `make ir-mbist-bank`, `make ir-bank` |
| Top IR drop | at most 1.7% under both loads | MBIST: 10.3% VDD, 15.4% VSS (471 mW); workload: 3.5% VDD, 5.2% VSS; both worst at the north-row partitions: open | `make ir-mbist-top`, top whole run |
| Scan chains | 16, equal within one flop | partition 304 to 305, block 2,843 to 2,844 | own check `stats-*` |
| Scan shift simulation | all 16 chains | pass on both routed levels | own check `scan-sim-*` |
| Scan wire share | at most 5% | partition 5.13%, top 5.09% (both routed): open | own check `stats-*` |
| MBIST through the TAP | all 48 macros pass | pass on the routed top netlist | own check `mbist-gate` |
| Four-state reset | no unknown control output | pass on the RTL (240 cycles) | own check `reset-check` |
| DRC and LVS | clean | partition: 0 markers, DRC and LVS pass; top: 0 router markers, DRC passes on 544 of 2,720 windows, LVS passes (partitions traced to their pins) | whole sign-off runs |
| Die | derived at RTL freeze | 844.88 x 319.95 um (0.270 mm2), proposed | specification, section 11.2 |

The sizing parameter is `SLOTS` = 48: at 32 the RTL came to about 13,000
instances a partition and its 2:1 core at 56% was shorter than the 84 um
SRAM (first synthesis record). The block therefore holds 384 tags and 48
SRAM macros.

### RTL freeze

The RTL is frozen at 39f3215. The runs of this pass called for no RTL
change: the crossing that the first top run reported on the BIST busy flag
did not recur on the netlist that keeps every register. Line and branch
coverage is checked in CI. From here an RTL change needs a reason from a
report, a review or a failing test, and the record that gives it.

### Open work

- Top timing at sign-off: func SS setup -48 ps at 219 ends (north-row
  partitions into the crossbar), capture SS setup -685 ps (the AXI4-Lite
  domain clocked from `clk` at 1 ns), shift and capture hold -421 ps and
  removal -404 ps on the AXI4-Lite inputs, whose registers the test mux's
  delay chain clocks late.
- Top electrical: `bist_mode` reaches the partitions with up to 1.65 ns of
  slew behind its dont-touch buffer.
- Top IR drop under both loads (up to 15.4% at the north row, which the
  grid reaches only through M7 straps on the partitions' M6 pins) and the
  hold-buffer share (11.6%).
- Top `equiv` and `rtl`: the block chains enter `u_bank0` through the top
  segment, which the RTL does not have, and sign-off can declare inserted
  scan only at ports. The chains will run through the partitions first and
  then the top segment, which keeps every partition pin as the RTL has it.
- Scan wire share, 5.13% and 5.09% against 5%.
- Top clocks: 171 ps of tree slew at the chain-end flops (limit 60 ps at
  TT) and 453 ps of port skew in capture.
- The partition's whole run on this commit: the last one failed only
  `mutants`, which passes (`--only mutants`) with the strengthened bench.
  The top's `levels` check waits for that run, and its `record` for a
  signed-off top.
- The top's four surviving mutants (`clear_unsup_seen_q`, the core reset
  synchronizer's first stage, the TAP's `start_req` reset, the AXI4-Lite
  clock mux select) need better tests.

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
RTL (`lock`, `design`, `bench`, `coverage`, `mutants`), the partition's flow through
global placement with its constraint, macro and supply checks and an
equivalence proof of that netlist against the RTL, both levels placed with
`signoff run --early` on each, and the floorplan and scan checks with their
own failing case.

Other targets: `make place-bank views-bank place-top` (placed levels),
`make signoff` (both levels from the RTL to GDS, the whole sign-off runs
and the own checks), `make route-top gds-top` and the partition's
`make views-bank-corners gds-bank` (single levels), `make ir-bank`,
`make ir-mbist-bank`, `make ir-top` and `make ir-mbist-top` (IR drop under
each load), `make flat-timing` (flat timing across the hierarchy), `make
bench` (the testbench in Verilator), `make model` (Murphi models, outside
CI, needs the Debian package rumur), `make pictures`.

Needed tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD, Verilator, Yosys, KLayout, Python 3, and the
synthesis, layout, equivalence and four-state simulation tools named in
`tools/README.rst`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
Build output goes to `build/`, which may be a link to a cache folder.
