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

![Routed top level, run N20c](doc/images/ktr_top_routed.png)

## Status

**Not signed off: both whole runs pass, and one own check, flat timing,
misses by 0.6 ps.** Partition E and top run N20c, built from an empty
folder at e09082a:

    SIGNOFF PASS ktr_bank: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults
    SIGNOFF PASS ktr_top: 31 passed; not applicable: antenna, rebuilt,
    faults

Flat timing of N20c (`make flat-timing`) fails setup at SS by 0.6 ps in
func and mbist, and by less than 0.05 ps in capture, at one endpoint each,
from `inj_valid` to `u_inject.inj_ready`; sign-off's `slack` check passes
the same path at +3.5 ps. The miss stands in `signoff/pending`.

The design in `rtl/` and `tb/` is the one frozen for layout; the BIST
toggle clear (the controller's run and reject toggles cleared whenever
`axi_rst_n` is low) is a functional ECO. Its RTL and bench change is
`eco/bist_toggle_clear.patch`, which make applies to a copy
(`build/eco/src`), and its layout change is `flow/ktr_top/rtl_eco.tcl`,
which adds two AND2 cells to the routed frozen top and routes five nets
again. `make signoff` builds partition E, the frozen top (run N20), the ECO
and the finished top (run N20c), and signs off the partition through
`signoff/ktr_bank.toml` and the top through `signoff/ktr_top_eco.toml`,
whose [frozen] table holds N20c to N20's ports, pins, outline, placement
and clock tree.

The partition's whole run (`make signoff-bank`, 27 minutes on six jobs)
and the top's (`make signoff-top`, with `TOP_THREADS=12`, 2 hours 17
minutes) both ran their `record` check against `runs/signoff.csv` and
passed it; the top's `frozen` check finds 2 cells added and none moved,
removed or resized. On N20c the own checks pass but for flat timing: scan
shift on both levels, stats, the four-state reset check on the ECO's RTL
and on both routed netlists, MBIST through the TAP, and both levels' IR
drop under the MBIST load; the views were built and `make handoff` finds
all 25.

The figures come from the runs recorded in `runs/` (this pass: the record
of the clean build with the ECO as a patch, runs N20 and N20c); the run
table is `runs/runs.csv`, and sign-off's own figures of both whole runs
are in `runs/signoff.csv`. All figures below are of e09082a, whose
design, flow and configurations the later commits do not change. The
routed picture is of N20c.

| Target | Required | Measured | Run |
|---|---|---|---|
| Testbench, eleven runs | BENCH PASS | all pass, about 57 s in Verilator; sign-off `bench` 14 of 14 (partition E), 16 of 16 (top, ECO bench) | whole runs E and N20c |
| Throughput | at least 3.8 keys per cycle | 4.00 | workload run |
| First round key | at most 12 cycles | 11 | workload run |
| Coverage | 90% of lines and branches, in CI | top 98.9%, 99.0%; partition passes | whole runs E and N20c |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30, 20 of 20; partition passes | whole runs E and N20c |
| Protocol models | no error, under 5 min each | 4.3 M and 0.23 M states, no error | `make model` |
| Partition size | about 22,000 instances | 14,863 at synthesis; 19,548 placed (E) | whole run E |
| Top size | about 19,000 own instances | 29,391 at synthesis of the ECO's RTL, 48,988 placed (N20c) | whole run N20c, flow on N20c |
| Partition timing, 1.0 GHz at SS | no negative slack, every mode, SS and FF | sign-off `slack` passes: setup +43.4 ps (func, the `bist_mode` paths), +74.7 ps (capture, mbist), hold +9.1 ps (E) | whole run E |
| Top timing | no negative slack, every mode, SS and FF | sign-off `slack` passes: setup at SS +3.5 ps (func, mbist), +4.1 ps (capture), hold at FF +12.2 ps; worst slew 295.5 ps against 320 ps (N20c) | whole run N20c |
| Port register skew | within 50 ps of the mean, every mode and corner | sign-off `clocks` passes, 38 of 38 items (N20c) | whole run N20c |
| Flat timing (own check) | as above | **miss**: setup at SS -0.6 ps (func, mbist), -0.0 ps (capture), one endpoint each; hold at FF +10.1 ps (N20c) | `make flat-timing` on N20c |
| SLVT share | at most 28% | partition 4.1% (E); top 21.7% (N20c) | own check `stats-*` |
| Hold buffers | under 10% of cell area | partition 5.27% (E); top 2.70% (N20c) | own check `stats-*` |
| Partition IR drop | at most 0.7% under both loads | workload passes in whole run E (19.7 mW); MBIST 0.294% (58.2 mW, E) | whole run E, `make ir-mbist-bank` |
| Top IR drop | at most 1.7% under both loads | workload 0.38% VDD, 0.41% VSS (173.2 mW); MBIST 0.52% VDD, 0.52% VSS (472.9 mW) (N20c) | whole run N20c, `make ir-mbist-top` |
| Scan chains | 16, equal within one flop | partition 304 to 305, block 2,843 to 2,844 (E, N20c), each through `u_bank0` to `u_bank7` and then the top segment | own check `stats-*` |
| Scan shift simulation | all 16 chains | pass on E and on N20c, no mismatch | own check `scan-sim-*` |
| Scan wire share | at most 5% | partition 4.39% (E); top 4.37% (N20c) | own check `stats-*` |
| MBIST through the TAP | all 48 macros pass | pass on N20c's netlist (done 3,600 cycles after the start) | own check `mbist-gate` |
| Four-state reset | no unknown control output | pass on the ECO's RTL and on the routed netlists of E and N20c (240 cycles) | own checks `reset-check`, `reset-check-routed` |
| DRC and LVS | clean | `drc`, `lvs` and `routing` pass at both levels; the top's `drc` ran on 544 of the die's 2,720 windows, which it draws | whole runs E and N20c |
| Die | derived at RTL freeze | 845.64 x 319.95 um (0.271 mm2), from partition E's width | routed DEF of N20c |

The sizing parameter is `SLOTS` = 48: at 32 the RTL came to about 13,000
instances a partition and its 2:1 core at 56% was shorter than the 84 um
SRAM (first synthesis record). The block therefore holds 384 tags and 48
SRAM macros.

### RTL freeze

The RTL was frozen at 39f3215 and changed after freeze at 67f4eb8; `rtl/`
holds that design. The BIST toggle clear is a functional ECO whose RTL
and bench change is a patch in `eco/`. The reasons are in the run records:
the record of partition E and runs N18, N18b and N19 for 67f4eb8, and the
record of the BIST toggle clear for the ECO. Line and branch coverage is
checked in CI. Any further RTL change needs a reason from a report, a
review or a failing test, and the record that gives it.

### Open work

- Flat timing of N20c misses setup at SS by 0.6 ps on `inj_valid` to
  `u_inject.inj_ready` (see Status), where sign-off's timer has +3.5 ps;
  the cause of the difference was not traced.
- `make signoff` has not run as one call. At e09082a its steps ran one
  by one on a build made from an empty folder, with the same targets and
  thread counts, and with the top's MBIST-load IR run, the views, flat
  timing and the scan views beside the top's whole run instead of after
  it. The layout stages and the partition's whole run ran as `make
  views-bank-corners gds-bank` and `make gds-top` before the sign-off
  steps, so step 1 ran only as those targets.
- The top that make builds from an empty folder now differs from run
  N18 from ECO round 1 on (48,782 cells against 48,778), with the same
  result at 4, 8 and 12 threads; the cause was not traced, and N18b and
  N18c, the earlier signed-off layouts, cannot be rebuilt.
- The top's setup margin is small: +3.5 ps at SS on the path from
  `inj_valid` to `u_inject.inj_ready`, and +0.5 ps on flat timing from
  `u_bank4/lkp_ready`, which travels about 530 um from the west end of the
  north row to the crossbar at the die's centre through the round-robin
  arbiter, every cell on it SLVT.
- The top's views leave `set_driving_cell` out by renaming the command
  while the functional constraints are read, where the partition has view
  constraints of its own; a view SDC of the top would change a file that
  every top stage hashes, so it waits for the next layout.
- The top places against the partition's placed views, so any change of
  the partition's constraints reshapes the whole top: N19, with a 65%
  budget on `lkp_ready`, came out 150 ps deeper in its clock tree and left
  82 slew violations on hold delay cells at the `rsp` ports.
- The flow's timer reads wire slew on resistive nets far below the open
  timer that sign-off uses. The last ECO step checks slew with the open
  timer, and widens a wire that crosses the partitions, where no row stands
  for a repeater; it does not size a delay cell over its slew limit.
- The hold constraints of partition D's timing views at its inputs grew by
  up to 29.5 ps at FF against partition C's; the cause was not traced, and
  neither database remains.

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
| `eco/` | RTL and bench changes of functional ECOs, as patches that make applies to a copy |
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
RTL (`lock`, `design`, `bench`, `coverage`, `mutants`) and on the ECO's
RTL and bench (`design`, `bench`), the macro model's
read check on its failing case, the partition's flow through
global placement with its constraint, `bist_mode`, macro and supply checks
and an equivalence proof of that netlist against the RTL, the timed-input
check on its failing case, both levels placed with `signoff run --early` on
each, the floorplan and scan checks with their own failing case, and the
hand-off check on its failing case.

Other targets: `make place-bank views-bank place-top` (placed levels),
`make views-top` and `make spef-top` (the top's abstract, timing models
and SPEF), `make handoff` (every hand-off view present and not empty),
`make signoff` (both levels from the RTL to GDS, the top with its
functional ECO, the whole sign-off runs and the own checks), `make eco-source` and `make synth-eco` (the ECO's RTL and bench
and its synthesis), `make rtl-eco-top` (the functional ECO on the routed
frozen top), `make route-top gds-top` and the partition's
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
