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

The design is **not signed off**. The partition (`ktr_bank`) is: its
whole sign-off run ends `SIGNOFF PASS ktr_bank: 27 passed`, on commit
858abfb as on aae1176, and its layout has not changed since; its abstract
now writes each M6 supply strap in pieces (08e2583), which no partition
run has judged yet. The top (`ktr_top`) has had its first whole sign-off
run, on run N3 (flow at commits 150a4d1 to 0af3c8c): `SIGNOFF FAIL
ktr_top (not signed off): 26 passed; failed: record; open: slack, clocks,
electrical`. Every check passes but three, which stand as pending rows
with the run's figures (SS setup -46.2 ps, port register skew 51.6 ps
against 50 ps, 8 to 10 slew misses at partition pins), and `record`,
which failed only on a stale pending row for itself, since removed; the
run wrote its figures to `runs/signoff.csv`. Runs N4 to N8 of the late
stages tried the fixes that this pass found (see Open work); none of them
has a sign-off run yet. RTL is frozen (section below). The figures come
from the runs recorded in `runs/` (this pass: the record of the top's
useful skew, delay cells and register tree); the run table is
`runs/runs.csv`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Testbench, eleven runs | BENCH PASS | all pass, about 57 s in Verilator; sign-off `bench` 14 of 14 (partition), 16 of 16 (top) | whole sign-off runs |
| Throughput | at least 3.8 keys per cycle | 4.00 | workload run |
| First round key | at most 12 cycles | 11 | workload run |
| Coverage | 90% of lines and branches, in CI | top 98.9%, 99.0%; partition 98.8%, 98.1% | whole sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30, 19 of 20, and 20 of 20 with the macro read check; partition 30 of 30, control passes | whole sign-off runs; top `--only mutants` for the read check |
| Protocol models | no error, under 5 min each | 4.3 M and 0.23 M states, no error | `make model` |
| Partition size | about 22,000 instances | 14,723 at synthesis, 19,439 routed | partition scan-wire record |
| Top size | about 19,000 own instances | 29,248 at synthesis, 57,902 routed | run N3 |
| Partition timing, 1.0 GHz at SS | no negative slack, every mode, SS and FF | sign-off `slack` passes: setup +71 ps, hold +7 ps | partition whole run |
| Top timing | no negative slack, every mode, SS and FF | whole sign-off on N3: func and mbist SS setup -45.2 ps, capture SS -46.2 ps, hold met (+4.7 ps); N8 see Open work | run N3, whole sign-off run |
| Flat timing (own check) | as above | on N3, with the top's sign-off SPEF: func, capture and mbist SS setup -46.5 ps (402 ends in func), SS hold +18.6 ps, FF hold +8.6 ps (func, mbist) and +1.7 ps (shift, capture) | `make flat-timing`, run N3 |
| SLVT share | at most 28% | partition 5.5%, top 18.5% | own check `stats-*`, run N3 |
| Hold buffers | under 10% of cell area | partition 5.1%; top 10.7% (10,348 buffers, 850.9 um2, 152 um2 of them on `u_unwrap` inputs): open | own check `stats-*`, run N3 |
| Partition IR drop | at most 0.7% under both loads | 0.59% under MBIST (57.9 mW), 0.32% under the workload (19.7 mW), TT | `make ir-mbist-bank`, `make ir-bank` |
| Top IR drop | at most 1.7% under both loads | on N3: workload 0.39% VDD, 0.42% VSS (whole run, 173.6 mW in all); MBIST 0.50% VDD, 0.56% VSS (470.8 mW); sign-off `ir` passes under both (with the partition's supply straps in pieces) | whole run, `make ir-mbist-top` |
| Scan chains | 16, equal within one flop | partition 304 to 305, block 2,843 to 2,844, each through `u_bank0` to `u_bank7` and then the top segment | own check `stats-*` |
| Scan shift simulation | all 16 chains | pass on the routed partition and on run N3 (17,098 shifts, no mismatch) | own check `scan-sim-*` |
| Scan wire share | at most 5% | partition 5.13%: open; top 5.00% | own check `stats-*`, run N3 |
| MBIST through the TAP | all 48 macros pass | pass on run N3's netlist | own check `mbist-gate` |
| Four-state reset | no unknown control output | pass on the RTL and on the routed netlists of the partition and run N3 (240 cycles) | own checks `reset-check`, `reset-check-routed` |
| DRC and LVS | clean | partition: DRC and LVS pass; top N3: `drc`, `lvs` and `routing` pass in the whole run (DRC on 544 of 2,720 windows, as sign-off draws them) | whole sign-off runs |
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

- Top setup, whole run on N3: -45.2 ps at SS in func and mbist, -46.2 ps in
  capture, from `inj_valid` into the enable of the injection clock gate,
  whose clock comes a whole gated tree (about 240 ps) ahead of its
  registers, and from `u_bank4`'s outputs into the crossbar. The ECO now
  moves each partition's and each clock gate's clock pin by the slack on
  its two sides (`flow/lib/skew.tcl`); on run N4 that left -11.6 ps (func)
  and -13.7 ps (capture) on sign-off's extraction, all of it into
  `u_inject`, whose branch of the tree is bound by wire: 65 ps before the
  budgets' reference register at SS and 105 ps after it at FF.
- Top clocks, whole run on N3: port register skew 51.6 ps against 50 ps,
  the injection domain's registers (the same branch).
- Top electrical, whole run on N3: 8 to 10 slew misses at north-row
  partition pins (worst 453.8 ps against 280.4 ps). The pins lie under the
  eight M7 straps over the middle of the south partitions; the ECO now
  moves their drivers beside the straps: 3 misses remain on N8, none of
  them under the straps.
- Top hold buffers: 10.7% on N3 and 13.8% on N4 against under 10%. Hold
  repair may now use the kit's delay cells: 7.2% after the first ECO
  round of runs N5 and N7, 9.7% at the end of N8.
- A clock tree built without the partition pins (run N6) cut hold at the
  clock stage from -294 to -64 ps at FF but left 967 M7 shorts over the
  south row's west end in the first ECO round; it was reverted.
- Run N8 (ECO rounds with skew groups, delay cells, the moved drivers and
  a guarded crossing balance; flow at a54cde7) had no sign-off run. On
  sign-off's extraction in a probe session: func SS setup -5.4 ps, capture
  SS -60.5 ps (response outputs), FF hold -11.1 ps (AXI4-Lite key
  registers into `u_inject`), 3 slew misses, hold buffers 9.7%. It is
  better than N3 in func setup, slew and hold buffers and worse in capture
  setup and hold, so N3 stays the layout of record.
- Scan wire share of the partition, 5.13% against 5%: the enable tree
  takes 7,370 um. The top meets it at 5.00% on N3.
- The mutant that survived the whole run on N3 (the read pipe's
  `memory_enable` of `u_bank7` stuck at 1, which no port shows) is now
  caught by the macro model, which fails a read of a word not written
  since power-up once reset has held the macro disabled for eight cycles.
  An earlier form of the check armed within the few random-start edges
  before reset reaches the banks, and failed the mutant harness's
  random-start run there (record of the macro read check). Sign-off's
  `mutants` on the top now catches 30 of 30 and 20 of 20, but no whole
  sign-off run has used the new model yet.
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
