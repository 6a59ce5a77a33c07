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

![Routed top level, run N18c](doc/images/ktr_top_routed.png)

## Status

**Signed off at the current RTL (fe516ba): partition E and top run N18c.**
Both whole runs pass:

    SIGNOFF PASS ktr_bank: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    SIGNOFF PASS ktr_top: 30 passed; not applicable: antenna, rebuilt,
    faults, record

Run N18c is run N18b with the RTL change of fe516ba (the BIST controller's
run and reject toggles cleared whenever `axi_rst_n` is low) patched in by a
functional ECO: two AND2 cells, five nets routed again, no other cell
moved. The ECO is `make rtl-eco-top` (`flow/ktr_top/rtl_eco.tcl`, from
9897496) on N18b's last ECO step's database, then `make finish-top
TOP_FINISH_FROM=build/ktr_top/eco3/rtl_eco.odb`, `gds-top` and
`spef-top`, each with make's `-o` on N18b's databases. The top signs off
through `signoff/ktr_top_eco.toml`: the top's configuration with a
[frozen] table against N18b, whose ports, pins, outline, placement and
clock tree are kept. N18b is what the flow at 1db541d builds: partition E
and run N18 from an empty build folder, with the last ECO step of 07a7551
run again. The partition is unchanged, and its whole run was repeated at
fe516ba, whose bench it shares.

The top's whole run on N18c (`signoff run signoff/ktr_top_eco.toml -j 12
--record`) took 4 hours 14 minutes on 12 cores, with the partition's and
the top's MBIST-load IR runs and the views beside it for part of the time;
its `frozen` check finds 2 cells added, none moved, removed or resized. On
N18c, flat timing passes in every mode at SS and FF, the top's SPEF, chain
definitions and views (LEF; Liberty at SS, TT and FF) were built again, and
`make handoff` finds all 25 views. The own checks pass on N18c: scan shift
on both levels, stats, the four-state reset check on the RTL and the routed
netlists, MBIST through the TAP, and both levels' IR drop under the MBIST
load.

The figures come from the runs recorded in `runs/` (this pass: the record
of the BIST toggle clear, and before it the record of partition E and runs
N18, N18b and N19); the run table is `runs/runs.csv`, and sign-off's own
figures of both whole runs are in `runs/signoff.csv`. The partition's whole run
ran at 9897496 and the top's at c714f4d, both with the RTL of fe516ba. The routed picture is of N18c.

| Target | Required | Measured | Run |
|---|---|---|---|
| Testbench, eleven runs | BENCH PASS | all pass, about 57 s in Verilator; sign-off `bench` 14 of 14 (partition E), 16 of 16 (top) | whole runs E and N18c |
| Throughput | at least 3.8 keys per cycle | 4.00 | workload run |
| First round key | at most 12 cycles | 11 | workload run |
| Coverage | 90% of lines and branches, in CI | top 98.9%, 99.0%; partition passes | whole runs E and N18c |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30, 20 of 20; partition passes | whole runs E and N18c |
| Protocol models | no error, under 5 min each | 4.3 M and 0.23 M states, no error | `make model` |
| Partition size | about 22,000 instances | 14,863 at synthesis; 19,548 placed (E) | whole run E |
| Top size | about 19,000 own instances | 29,391 at synthesis, 49,164 placed (N18c) | whole run N18c, flow on N18c |
| Partition timing, 1.0 GHz at SS | no negative slack, every mode, SS and FF | sign-off `slack` passes: setup +43.4 ps (func, the `bist_mode` paths), +74.7 ps (capture, mbist), hold +9.1 ps (E) | whole run E |
| Top timing | no negative slack, every mode, SS and FF | sign-off `slack` passes: setup at SS +2.4 ps (func, mbist), +3.0 ps (capture), hold at FF +12.2 ps; worst slew 295.5 ps against 320 ps (N18c) | whole run N18c |
| Port register skew | within 50 ps of the mean, every mode and corner | sign-off `clocks` passes, 38 of 38 items (N18c) | whole run N18c |
| Flat timing (own check) | as above | no failing endpoint: setup at SS +2.1 ps (func, mbist), +2.7 ps (capture), hold at FF +10.1 ps (N18c) | `make flat-timing` on N18c |
| SLVT share | at most 28% | partition 4.1% (E); top 21.6% (N18c) | own check `stats-*` |
| Hold buffers | under 10% of cell area | partition 5.27% (E); top 2.86% (N18c) | own check `stats-*` |
| Partition IR drop | at most 0.7% under both loads | workload passes in whole run E (19.7 mW); MBIST 0.294% (58.2 mW, E) | whole run E, `make ir-mbist-bank` |
| Top IR drop | at most 1.7% under both loads | workload 0.38% VDD, 0.41% VSS (173.2 mW); MBIST 0.52% VDD, 0.52% VSS (472.9 mW) (N18c) | whole run N18c, `make ir-mbist-top` |
| Scan chains | 16, equal within one flop | partition 304 to 305, block 2,843 to 2,844 (E, N18c), each through `u_bank0` to `u_bank7` and then the top segment | own check `stats-*` |
| Scan shift simulation | all 16 chains | pass on E and on N18c, no mismatch | own check `scan-sim-*` |
| Scan wire share | at most 5% | partition 4.39% (E); top 4.37% (N18c) | own check `stats-*` |
| MBIST through the TAP | all 48 macros pass | pass on N18c's netlist (done 3,600 cycles after the start) | own check `mbist-gate` |
| Four-state reset | no unknown control output | pass on the RTL at fe516ba and on the routed netlists of E and N18c (240 cycles) | own checks `reset-check`, `reset-check-routed` |
| DRC and LVS | clean | `drc`, `lvs` and `routing` pass at both levels; the top's `drc` ran on 544 of the die's 2,720 windows, which it draws | whole runs E and N18c |
| Die | derived at RTL freeze | 845.64 x 319.95 um (0.271 mm2), from partition E's width | routed DEF of N18c |

The sizing parameter is `SLOTS` = 48: at 32 the RTL came to about 13,000
instances a partition and its 2:1 core at 56% was shorter than the 84 um
SRAM (first synthesis record). The block therefore holds 384 tags and 48
SRAM macros.

### RTL freeze

The RTL was frozen at 39f3215. The current RTL is fe516ba. The reasons for
each change after freeze are in the run records: the record of the BIST
toggle clear for fe516ba, and the record of partition E and runs N18, N18b
and N19 for 67f4eb8. Line and branch coverage is checked in CI. Any further
RTL change needs a reason from a report, a review or a failing test, and
the record that gives it.

### Open work

- The RTL change of fe516ba stands in `rtl/` itself, so a build from an
  empty folder at this commit lays out the changed RTL in full, which has
  not run. The requirements' form of an ECO keeps the frozen RTL in
  `rtl/` and carries the change as a patch in `eco/` that make applies to
  a copy, so that make rebuilds the start database; here N18c's start,
  N18b, is rebuilt only at 1db541d, and the ECO stage and finish then run
  at this commit with make's `-o` on its databases.
- A build from an empty folder at the current commit, and one call of
  `make signoff` end to end (about five and a half hours on 15 cores; the
  top's whole run needs most of the machine's memory, so nothing heavy
  runs beside it). The steps of `make signoff` have each run on E and
  N18b or N18c, the whole runs by `signoff run` directly, and `make
  signoff` does not yet take the ECO stage or `signoff/ktr_top_eco.toml`.
- The top's setup margin is small: +2.4 ps at SS on the paths from
  `inj_data[4]`, and +6.7 ps on flat timing from `u_bank4/lkp_ready`,
  which travels about 530 um from the west end of the north row to the
  crossbar at the die's centre through the round-robin arbiter, every cell
  on it SLVT.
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
global placement with its constraint, `bist_mode`, macro and supply checks
and an equivalence proof of that netlist against the RTL, the timed-input
check on its failing case, both levels placed with `signoff run --early` on
each, the floorplan and scan checks with their own failing case, and the
hand-off check on its failing case.

Other targets: `make place-bank views-bank place-top` (placed levels),
`make views-top` and `make spef-top` (the top's abstract, timing models
and SPEF), `make handoff` (every hand-off view present and not empty),
`make signoff` (both levels from the RTL to GDS, the whole sign-off runs
and the own checks), `make rtl-eco-top` (the toggle-clear ECO of fe516ba
on a top routed from the RTL before it, such as N18b from 1db541d; then
`make finish-top TOP_FINISH_FROM=build/ktr_top/eco3/rtl_eco.odb` and
`signoff run signoff/ktr_top_eco.toml`), `make route-top gds-top` and the partition's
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
