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

![Routed top level, run N10](doc/images/ktr_top_routed.png)

## Status

The design is **not signed off**. The partition (`ktr_bank`) passed its
whole sign-off run (`SIGNOFF PASS ktr_bank: 27 passed`, on 858abfb as on
aae1176) with the layout of record, whose scan wires are 5.13% against 5%
(own check). The partition flow at 92e8a46 builds the scan enable tree
again after the clock tree and meets that target (4.49%, study run C in
the record of the scan enable tree); no whole run has used it yet. `make`
at this commit therefore builds that partition, and the top on its views
(run N12), not the layouts of record, which come from the flow at 084acdb.

The top (`ktr_top`) had its second whole sign-off run, on run N10 (flow at
5e8adad, partition of record): `SIGNOFF FAIL ktr_top (not signed off): 27 passed;
failed: placement, clocks`. Setup, hold and slew now pass in every mode
and corner, as do DRC, LVS, routing, IR, the grid, crossings, equivalence,
the bench, coverage, gate-level simulation and mutants.
`clocks` failed on port register skew in capture mode at TT and FF (54.8
ps against 50 ps, 4 of 1,997 port registers, the AXI4-Lite address
registers), which stands as a pending row. `placement` failed because
N10's last ECO step had left two partitions unfixed (padding check on `u_bank5` and `u_bank6`). Run N11 (flow at
084acdb) is the same layout with every fixed cell kept fixed: its DEF
differs from N10's only in those statuses, its netlist is the same and its
GDS differs only in time stamps. `signoff run --only placement` passes on
N11 (4 of 4), so N11 is the layout of record, and a whole run on it is the
next step. RTL is frozen (section below). The figures come from the runs
recorded in `runs/` (this pass: the records of the top's clock gates and
hold buffer recovery, of the macro read check and of the scan enable
tree); the run table is `runs/runs.csv`, and sign-off's own figures of the
last whole run are in `runs/signoff.csv`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Testbench, eleven runs | BENCH PASS | all pass, about 57 s in Verilator; sign-off `bench` 14 of 14 (partition), 16 of 16 (top) | whole sign-off runs |
| Throughput | at least 3.8 keys per cycle | 4.00 | workload run |
| First round key | at most 12 cycles | 11 | workload run |
| Coverage | 90% of lines and branches, in CI | top 98.9%, 99.0%; partition 98.8%, 98.1% | whole sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30, 20 of 20 (with the macro read check); partition 30 of 30, control passes | top whole run N10, partition whole run |
| Protocol models | no error, under 5 min each | 4.3 M and 0.23 M states, no error | `make model` |
| Partition size | about 22,000 instances | 14,723 at synthesis, 19,439 routed | partition scan-wire record |
| Top size | about 19,000 own instances | 29,248 at synthesis, 53,038 routed | run N10 |
| Partition timing, 1.0 GHz at SS | no negative slack, every mode, SS and FF | sign-off `slack` passes: setup +71 ps, hold +7 ps | partition whole run |
| Top timing | no negative slack, every mode, SS and FF | sign-off `slack` passes (96 of 96): setup at SS +11.4 ps (func, mbist), +5.4 ps (capture); hold at FF +4.3 ps (func, mbist), +2.4 ps (capture, shift) | whole run N10 |
| Flat timing (own check) | as above | met in every mode and corner with the top's sign-off SPEF: setup at SS +11.4 ps (func, mbist), +5.4 ps (capture); hold at FF +3.2 ps (func, mbist), +0.3 ps (capture, shift) | `make flat-timing`, run N10 |
| SLVT share | at most 28% | partition 5.5%, top 18.0% | own check `stats-*`, run N10 |
| Hold buffers | under 10% of cell area | partition 5.1%; top 5.94% (6,159 buffers, 443.2 um2) | own check `stats-*`, run N10 |
| Partition IR drop | at most 0.7% under both loads | 0.59% under MBIST (57.9 mW), 0.32% under the workload (19.7 mW), TT | `make ir-mbist-bank`, `make ir-bank` |
| Top IR drop | at most 1.7% under both loads | workload 0.42% VDD, 0.44% VSS (whole run N10); MBIST 0.50% VDD, 0.56% VSS (470.8 mW, run N3, not run again) | whole run N10, `make ir-mbist-top` on N3 |
| Scan chains | 16, equal within one flop | partition 304 to 305, block 2,843 to 2,844, each through `u_bank0` to `u_bank7` and then the top segment | own check `stats-*` |
| Scan shift simulation | all 16 chains | pass on the routed partition and on run N10 (17,098 shifts, no mismatch) | own check `scan-sim-*` |
| Scan wire share | at most 5% | partition 5.13%: open (4.49% with the flow at 92e8a46, study run C); top 4.99% | own check `stats-*`, run N10 |
| MBIST through the TAP | all 48 macros pass | pass on run N10's netlist | own check `mbist-gate` |
| Four-state reset | no unknown control output | pass on the RTL and on the routed netlists of the partition and run N10 (240 cycles) | own checks `reset-check`, `reset-check-routed` |
| DRC and LVS | clean | partition: DRC and LVS pass; top N10: `drc`, `lvs` and `routing` pass in the whole run (DRC on 544 of 2,720 windows, as sign-off draws them) | whole sign-off runs |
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

- A whole sign-off run of the top on run N11, the layout of record. The
  whole run on N10 failed `placement` on the two partitions that the slew
  step had left unfixed (see Status), and `clocks` (below).
- Scan wire share of the partition of record, 5.13% against 5%. The flow
  at 92e8a46 rebuilds the scan enable tree after the clock tree: 4.49% in
  study run C, whose routed partition passed sign-off's `slack` and
  `electrical`, the scan shift simulation and the equivalence proof of its
  placed netlist. The partition then needs its whole run, and the top must
  be closed again on its views. A first top on them (run N12, flow at
  92e8a46) came out on sign-off's extraction, in a probe session, at -0.4
  ps (func) and -2.1 ps (capture) of setup at SS on one injection input,
  and -4.2 ps of hold at FF on `inj_data[62]`, with hold buffers at 3.9%
  and no slew miss. Those last paths need an ECO step of their own.
- Port register skew in capture mode, whole run on N10: 54.8 ps at TT and
  54.7 ps at FF against 50 ps (`u_axi_regs.ar_addr_q[5]` at 615 ps against
  a mean of 560 ps at TT); SS passes. In capture the AXI4-Lite domain runs
  on clk through the test clock mux, and the ECO balances the delay
  buffers ahead of the mux on SS timing alone; the faster corners were not
  looked at.
- `make signoff` from a clean checkout has not been run end to end.
- The hold margin at FF is small on N10 and N11 (sign-off +2.4 ps in
  capture and shift), so a later change to the partition's views or to
  the top's tree must be judged on hold at FF first.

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
