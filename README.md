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

![Routed top level, run N17](doc/images/ktr_top_routed.png)

## Status

**Signed off by the sign-off command: run N13b on partition C** (flow at
f9d997c). Both levels passed their whole runs: `SIGNOFF PASS ktr_bank: 28
passed` (partition C) and `SIGNOFF PASS ktr_top: 29 passed` (N13b), with
setup at SS +10.8 ps and hold at FF +12.4 ps at the top. Two own checks
miss on that pair: the top's scan wires (5.38% against 5%) and the
partition's IR drop under the MBIST load (0.78% against 0.7%).

**The flow at 9899d3d builds partition D and top run N17**, which are not
yet signed off as a pair. Partition D (M5 straps every 2.7 um) passed its
whole run: `SIGNOFF PASS ktr_bank: 28 passed` (setup +57.1 ps, hold
+4.3 ps). N17 places the south row east to west (scan wires 4.46%), feeds
the injection gate's clock from earlier in the tree and moves the test
clock mux to the middle of its sinks, so that the port registers of both
clocks stand together. On N17 sign-off's `electrical`, `slack` and
`clocks` pass in an `--only` run (25 of 25, 96 of 96, and every clock item:
port register skew 24.3 ps in func and 29.0 ps in capture at SS against
50 ps); its one failed item is the pending row for N15's miss, which the
run asks to remove and which is removed. Every own check passes on N17.
The flow at 9899d3d rebuilt N17's ECO and later stages with the same DEF
and netlist, byte for byte.

Run N16, between N15 and N17, failed sign-off's `electrical` on one port
buffer that the ECO removed (now kept), and its whole run was stopped by
the machine's memory limit with `clocks` not reached. The next step is
`make signoff` from a clean checkout, which has not yet run end to end
(about five and a half hours on 15 cores, with nothing beside it).

The figures come from the runs recorded in `runs/` (this pass: the record
of runs N16 and N17; before it, the record of the whole run on N13b,
partition D and run N15); the run table is `runs/runs.csv`, and
sign-off's own figures of the whole run on N13b are in
`runs/signoff.csv`. RTL is frozen (section below).

| Target | Required | Measured | Run |
|---|---|---|---|
| Testbench, eleven runs | BENCH PASS | all pass, about 57 s in Verilator; sign-off `bench` 14 of 14 (partition), 16 of 16 (top) | whole runs C and N13b |
| Throughput | at least 3.8 keys per cycle | 4.00 | workload run |
| First round key | at most 12 cycles | 11 | workload run |
| Coverage | 90% of lines and branches, in CI | top 98.9%, 99.0%; partition 98.8%, 98.1% | whole runs C and N13b |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30, 20 of 20; partition 30 of 30, 20 of 20 | whole runs N13b and C |
| Protocol models | no error, under 5 min each | 4.3 M and 0.23 M states, no error | `make model` |
| Partition size | about 22,000 instances | 14,723 at synthesis; 19,241 placed (C), 19,472 (D) | whole run C, flow on D |
| Top size | about 19,000 own instances | 29,425 at synthesis, 50,453 placed (N13b); 29,163 and 49,714 (N17) | whole run N13b, flow on N17 |
| Partition timing, 1.0 GHz at SS | no negative slack, every mode, SS and FF | sign-off `slack` passes: setup +75.6 ps, hold +10.3 ps (C); setup +57.1 ps, hold +4.3 ps (D) | whole runs C and D |
| Top timing | no negative slack, every mode, SS and FF | sign-off `slack` and `electrical` pass: setup at SS +10.8 ps, hold at FF +12.4 ps (N13b); setup at SS +11.4 ps (func, mbist) and +12.1 ps (capture), hold at FF +11.8 ps, worst slew 299.9 ps against 320 ps (N17) | whole run N13b; `--only electrical,slack,clocks` on N17 |
| Port register skew | within 50 ps of the mean, every mode and corner | 40.9 ps (N13b); 72.0 ps in func, 85.6 ps in capture at SS (N15): miss; **24.3 ps in func, 29.0 ps in capture at SS**, at most 22.2 ps at TT and 19.0 ps at FF (N17) | whole run N13b; `--only` runs on N15 and N17 |
| Flat timing (own check) | as above | met in every mode and corner, failing 0: on N13 setup at SS +4.3 ps, hold at FF +10.2 ps; on N17 setup at SS +11.3 ps (func), +12.0 ps (capture), hold at FF +9.5 ps (a scan path inside each partition) | `make flat-timing` on the SPEF of whole run N13 and of the `--only` run on N17 |
| SLVT share | at most 28% | partition 3.7% (C), 4.8% (D); top 16.9% (N13b), 13.1% (N17) | own check `stats-*` |
| Hold buffers | under 10% of cell area | partition 4.67% (C), 5.13% (D); top 3.99% (N13b), 3.88% (N17) | own check `stats-*` |
| Partition IR drop | at most 0.7% under both loads | MBIST 0.78% on C: miss; **0.353%** on D (57.8 mW); workload 0.40% on C (19.5 mW), 0.19% on D (19.6 mW, whole run) | `make ir-mbist-bank`, `make ir-bank`, whole run D |
| Top IR drop | at most 1.7% under both loads | workload 0.46% VDD, 0.41% VSS (N13b, 171.8 mW); MBIST 0.54% VDD, 0.58% VSS (N17, 469.7 mW) | whole run N13b, `make ir-mbist-top` on N17 |
| Scan chains | 16, equal within one flop | partition 304 to 305, block 2,843 to 2,844, each through `u_bank0` to `u_bank7` and then the top segment | own check `stats-*` |
| Scan shift simulation | all 16 chains | pass on D (1,864 shifts) and on N17 (17,098 shifts), no mismatch | own check `scan-sim-*` |
| Scan wire share | at most 5% | partition 4.49% (C), 4.59% (D); top 5.38% (N13b): miss; **4.46%** (N17) | own check `stats-*` |
| MBIST through the TAP | all 48 macros pass | pass on N17's netlist | own check `mbist-gate` |
| Four-state reset | no unknown control output | pass on the RTL and on the routed netlists of D and N17 (240 cycles) | own checks `reset-check`, `reset-check-routed` |
| DRC and LVS | clean | C, D and N13b: `drc`, `lvs` and `routing` pass in the whole runs; N16: `drc` and `lvs` pass (stopped whole run); not yet run on N17 | whole runs |
| Die | derived at RTL freeze | 844.88 x 319.95 um (0.270 mm2), proposed | specification, section 11.2 |

The sizing parameter is `SLOTS` = 48: at 32 the RTL came to about 13,000
instances a partition and its 2:1 core at 56% was shorter than the 84 um
SRAM (first synthesis record). The block therefore holds 384 tags and 48
SRAM macros.

### RTL freeze

The RTL is frozen at 39f3215 and has not changed since. Line and branch
coverage is checked in CI. From here an RTL change needs a reason from a
report, a review or a failing test, and the record that gives it.

### Open work

- A whole sign-off run on N17 (paired with partition D), through
  `make signoff` from a clean checkout, which has never run end to end
  (about five and a half hours on 15 cores, with nothing beside it: the
  top's whole run needs most of the machine's memory). DRC, LVS, routing,
  IR under the workload, crossings and the rest have not run on N17; on
  N16, whose layout differs in the clock tree and the ECO, `drc`, `lvs`,
  `grid`, `crossings` and `power` passed before its run was stopped.
- The flow's timer reads wire slew on resistive nets far below the open
  timer that sign-off uses. The last ECO step checks slew with the open
  timer, and widens a wire that crosses the partitions, where no row stands
  for a repeater.
- The hold constraints of partition D's timing views at its inputs grew by
  up to 29.5 ps at FF against partition C's; the cause was not traced.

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
RTL (`lock`, `design`, `bench`, `coverage`, `mutants`), the macro model's
read check on its failing case, the partition's flow through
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
bench` (the testbench in Verilator), `make test-macro-read` (the macro
model's read check against RTL whose macros are always enabled), `make
model` (Murphi models, outside CI, needs the Debian package rumur), `make
scan-views` (the scan-chain definitions of both routed levels), `make -k
checks` (the own checks on the routed levels), `make pictures`.

Needed tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD, Verilator, Yosys, KLayout, Python 3, and the
synthesis, layout, equivalence and four-state simulation tools named in
`tools/README.rst`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
Build output goes to `build/`, which may be a link to a cache folder.
