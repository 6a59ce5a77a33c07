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

![Routed top level, run N15](doc/images/ktr_top_routed.png)

## Status

**Signed off by the sign-off command: run N13b on partition C** (flow at
f9d997c). Both levels passed their whole runs: `SIGNOFF PASS ktr_bank: 28
passed` (partition C) and `SIGNOFF PASS ktr_top: 29 passed` (N13b), with
setup at SS +10.8 ps and hold at FF +12.4 ps at the top. Two own checks
miss on that pair: the top's scan wires (5.38% against 5%) and the
partition's IR drop under the MBIST load (0.78% against 0.7%).

**The flow at 0a764e0 and after builds partition D and top run N15**,
which close both own-check misses but are not signed off. Partition D has
M5 straps every 2.7 um (MBIST-load drop 0.353%), and its whole run passed:
`SIGNOFF PASS ktr_bank: 28 passed` (setup +57.1 ps, hold +4.3 ps). N15
places the south row east to west, so that the block chains step from
`u_bank3` straight up to `u_bank4` (scan wires 4.50%), with repeaters on
long clock wires and the test mux fed from the clock root. On N15
sign-off's `electrical` and `slack` pass (25 of 25, 96 of 96), but
`clocks` fails on the core port register skew: 72.0 ps against 50 ps
(85.6 ps in capture), since the tree delivers the injection gate's 967
port registers late and the ECO can only delay a gate (pending row). Every
own check passes on N15, flat timing on the parasitics of that run
included. The next steps are a clock tree that brings the injection
gate level with the request ports' registers, then `make signoff` from a
clean checkout.

The figures come from the runs recorded in `runs/` (this pass: the record
of the whole run on N13b, partition D and run N15); the run table is
`runs/runs.csv`, and sign-off's own figures of the whole run on N13b are
in `runs/signoff.csv`. RTL is frozen (section below).

| Target | Required | Measured | Run |
|---|---|---|---|
| Testbench, eleven runs | BENCH PASS | all pass, about 57 s in Verilator; sign-off `bench` 14 of 14 (partition), 16 of 16 (top) | whole runs C and N13b |
| Throughput | at least 3.8 keys per cycle | 4.00 | workload run |
| First round key | at most 12 cycles | 11 | workload run |
| Coverage | 90% of lines and branches, in CI | top 98.9%, 99.0%; partition 98.8%, 98.1% | whole runs C and N13b |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30, 20 of 20; partition 30 of 30, 20 of 20 | whole runs N13b and C |
| Protocol models | no error, under 5 min each | 4.3 M and 0.23 M states, no error | `make model` |
| Partition size | about 22,000 instances | 14,723 at synthesis; 19,241 placed (C), 19,472 (D) | whole run C, flow on D |
| Top size | about 19,000 own instances | 29,425 at synthesis, 50,453 placed (N13b); 29,163 and 51,347 (N15) | whole run N13b, flow on N15 |
| Partition timing, 1.0 GHz at SS | no negative slack, every mode, SS and FF | sign-off `slack` passes: setup +75.6 ps, hold +10.3 ps (C); setup +57.1 ps, hold +4.3 ps (D) | whole runs C and D |
| Top timing | no negative slack, every mode, SS and FF | sign-off `slack` and `electrical` pass: setup at SS +10.8 ps, hold at FF +12.4 ps (N13b); setup at SS +3.3 ps (func, mbist) and +2.6 ps (capture), hold at FF +2.6 ps (N15) | whole run N13b; `--only electrical,slack,clocks` on N15 |
| Port register skew | within 50 ps of the mean, every mode and corner | 40.9 ps (N13b); 72.0 ps in func at SS, 85.6 ps in capture at SS (N15): miss | whole run N13b; `--only electrical,slack,clocks` on N15 |
| Flat timing (own check) | as above | met in every mode and corner, failing 0: on N13 setup at SS +4.3 ps, hold at FF +10.2 ps; on N15 setup at SS +1.4 ps (`u_bank4` to `u_xbar`), hold at FF +2.5 ps | `make flat-timing` on the SPEF of whole run N13 and of the `--only` run on N15 |
| SLVT share | at most 28% | partition 3.7% (C), 4.8% (D); top 16.9% (N13b), 15.5% (N15) | own check `stats-*` |
| Hold buffers | under 10% of cell area | partition 4.67% (C), 5.13% (D); top 3.99% (N13b), 5.30% (N15) | own check `stats-*` |
| Partition IR drop | at most 0.7% under both loads | MBIST 0.78% on C: miss; **0.353%** on D (57.8 mW); workload 0.40% on C (19.5 mW), 0.19% on D (19.6 mW, whole run) | `make ir-mbist-bank`, `make ir-bank`, whole run D |
| Top IR drop | at most 1.7% under both loads | workload 0.46% VDD, 0.41% VSS (N13b, 171.8 mW); MBIST 0.48% VDD, 0.46% VSS (N15, 469.8 mW) | whole run N13b, `make ir-mbist-top` on N15 |
| Scan chains | 16, equal within one flop | partition 304 to 305, block 2,843 to 2,844, each through `u_bank0` to `u_bank7` and then the top segment | own check `stats-*` |
| Scan shift simulation | all 16 chains | pass on D (1,864 shifts) and on N15 (17,098 shifts), no mismatch | own check `scan-sim-*` |
| Scan wire share | at most 5% | partition 4.49% (C), 4.59% (D); top 5.38% (N13b): miss; **4.50%** (N15) | own check `stats-*` |
| MBIST through the TAP | all 48 macros pass | pass on N15's netlist | own check `mbist-gate` |
| Four-state reset | no unknown control output | pass on the RTL and on the routed netlists of D and N15 (240 cycles) | own checks `reset-check`, `reset-check-routed` |
| DRC and LVS | clean | C, D and N13b: `drc`, `lvs` and `routing` pass in the whole runs; not yet run on N15 | whole runs |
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

- Port register skew on N15, 72.0 ps against 50 ps (pending row
  `ktr_top:clocks`). The request ports' registers and the injection
  gate's stand in two groups, 665.5 to 796.4 ps at SS when the first ECO
  round began, with the gate's group the late one. The ECO moves a gate
  only by delay buffers, and the tree left this gate none, so it could not
  bring it the 63.8 ps earlier that the window asked. On N13 the tree
  delivered the core port registers within 795.2 to 823.0 ps, and the
  limit was met (40.9 ps).
- Whole sign-off run on N15 (`make signoff` from a clean checkout runs
  both levels, then the own checks, in about five and a half hours on 15
  cores). N15's margins are thinner than N13b's (setup +2.6 ps in capture,
  hold +2.6 ps at FF at sign-off, against +10.8 ps and +12.4 ps).
- The flow's timer reads wire slew on resistive nets far below the open
  timer that sign-off uses (223 ps against 350.5 ps on one N13 net). The
  last ECO step checks slew with the open timer, and widens a wire that
  crosses the partitions, where no row stands for a repeater.
- `make signoff` from a clean checkout has not been run end to end.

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
