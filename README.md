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

![Routed top level, run N13](doc/images/ktr_top_routed.png)

## Status

The design is **not signed off**. Its figures come from the flow at
f9d997c and the runs recorded in `runs/` (this pass: the record of the
partition of record C, the port register bounds and the last ECO step);
the run table is `runs/runs.csv`, and sign-off's own figures of the last
whole top run are in `runs/signoff.csv`.

The partition of record is study run C of the scan enable tree (flow at
92e8a46, which the flow at f9d997c builds unchanged). Its whole run passed:
`SIGNOFF PASS ktr_bank: 28 passed`. Its scan wires are 4.49%. Under the
MBIST load its IR drop is 0.78% against 0.7%, a miss (own target run
`make ir-mbist-bank`, pending row); M5 straps at half the pitch read 0.35%
in a study build, not yet in the flow.

The top's third whole run, on run N13 (flow at 5893075):
`SIGNOFF FAIL ktr_top (not signed off): 27 passed; failed: clocks,
electrical`. Setup (+10.8 ps at SS in func, capture and mbist), hold
(+12.4 ps at FF in every mode), port register skew (at most 40.9 ps
against 50 ps, every mode and corner), DRC, LVS, routing, IR, the grid,
crossings, equivalence, the bench, coverage, gate-level simulation and
mutants pass. `clocks` failed only on the pending row that N10's skew
miss had left, which nothing failed under any more; the row is gone.
`electrical` failed on one pin at SS: `load_slew24224/A` at 350.5 ps
against 320 ps, at the end of 123 um of wire that the layout tool priced
at 223 ps. The last ECO step now lists such pins with the open timer and
puts a repeater ahead of them: run N13b (flow at f9d997c) is N13 with that
one repeater, and `signoff run --only electrical,slack` passes on it (25
of 25, 96 of 96). N13b is the layout of record, and a whole run on it is
the next step. Two own targets miss on it: the top's scan wires (5.38%
against 5%) and the partition's MBIST IR drop above. RTL is frozen
(section below).

| Target | Required | Measured | Run |
|---|---|---|---|
| Testbench, eleven runs | BENCH PASS | all pass, about 57 s in Verilator; sign-off `bench` 14 of 14 (partition), 16 of 16 (top) | whole sign-off runs |
| Throughput | at least 3.8 keys per cycle | 4.00 | workload run |
| First round key | at most 12 cycles | 11 | workload run |
| Coverage | 90% of lines and branches, in CI | top 98.9%, 99.0%; partition 98.8%, 98.1% | whole sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30, 20 of 20; partition 30 of 30, 20 of 20 | whole runs N13 and C |
| Protocol models | no error, under 5 min each | 4.3 M and 0.23 M states, no error | `make model` |
| Partition size | about 22,000 instances | 14,723 at synthesis, 19,241 placed | partition whole run (C) |
| Top size | about 19,000 own instances | 29,425 at synthesis, 50,452 placed (N13) | whole run N13 |
| Partition timing, 1.0 GHz at SS | no negative slack, every mode, SS and FF | sign-off `slack` passes: setup +75.6 ps, hold +10.3 ps | partition whole run (C) |
| Top timing | no negative slack, every mode, SS and FF | sign-off `slack` passes (96 of 96): setup at SS +10.8 ps (func, capture, mbist); hold at FF +12.4 ps (every mode); `electrical` one pin over its slew limit on N13, none on N13b | whole run N13; `--only electrical,slack` on N13b |
| Flat timing (own check) | as above | met in every mode and corner with the top's sign-off SPEF: setup at SS +4.3 ps (a path inside a partition); hold at FF +10.6 ps (func, mbist), +10.2 ps (capture, shift) | `make flat-timing`, run N13 |
| SLVT share | at most 28% | partition 3.7%, top 16.9% | own check `stats-*`, partition C, run N13 |
| Hold buffers | under 10% of cell area | partition 4.67%; top 3.99% (4,096 buffers, 287.7 um2) | own check `stats-*`, partition C, run N13 |
| Partition IR drop | at most 0.7% under both loads | MBIST 0.78% (57.7 mW): open; workload 0.40% (19.5 mW), TT | `make ir-mbist-bank`, `make ir-bank`, partition C |
| Top IR drop | at most 1.7% under both loads | workload 0.46% VDD, 0.41% VSS (171.8 mW); MBIST 0.59% VDD, 0.52% VSS (469.1 mW) | whole run N13, `make ir-mbist-top` on N13 |
| Scan chains | 16, equal within one flop | partition 304 to 305, block 2,843 to 2,844, each through `u_bank0` to `u_bank7` and then the top segment | own check `stats-*` |
| Scan shift simulation | all 16 chains | pass on partition C (1,864 shifts) and on run N13 (17,098 shifts), no mismatch | own check `scan-sim-*` |
| Scan wire share | at most 5% | partition 4.49%; top 5.38%: open | own check `stats-*`, partition C, run N13 |
| MBIST through the TAP | all 48 macros pass | pass on run N13's netlist | own check `mbist-gate` |
| Four-state reset | no unknown control output | pass on the RTL and on the routed netlists of partition C and run N13 (240 cycles) | own checks `reset-check`, `reset-check-routed` |
| DRC and LVS | clean | partition C: DRC and LVS pass; top N13: `drc`, `lvs` and `routing` pass in the whole run | whole sign-off runs |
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

- A whole sign-off run of the top on run N13b, the layout of record. N13b
  is N13 with one repeater; on N13 the whole run passed every check but
  `electrical` (that pin) and `clocks` (the stale pending row).
- Top scan wires, 5.38% against 5% on N13 (own check `stats-top`, pending
  row). Most of the chain links cross the partitions in their RTL order:
  each chain climbs from the east end of the south row to the west end of
  the north row (about 750 um). Placing the south row east to west read
  4.38% at placement (study N14), but its clock tree left a 226 um trunk
  net without a repeater (412.6 ps of slew) and the two ECO rounds ended at
  -21.6 ps of setup and -115.6 ps of hold, so the floorplan change is not
  in the flow. Long trunk nets need repeaters before it can be.
- Partition IR drop under MBIST, 0.78% against 0.7% (pending row). M5
  straps at a 2.7 um pitch read 0.35% in a study build whose flow figures
  held (setup +42.1 ps, hold +8.9 ps, scan wires 4.59%); that partition
  then needs its whole run, and the top a new closure on its views.
- The flow's timer reads wire slew on resistive nets far below the open
  timer that sign-off uses (223 ps against 350.5 ps on one net). The last
  ECO step checks slew with the open timer; setup and hold still come from
  the layout tool, and agreed with sign-off on N13 (setup +10.3 ps in the
  flow's probe against +10.8 ps, hold +10.2 ps against +12.4 ps).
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
