# Kellyite-KPN

Kellyite-KPN is the per-pixel kernel-prediction filter of a video NPU. It
filters the 10-bit luma of one 4K120 display pipe, in stripes up to 960
pixels wide, with a normalized 5x5 kernel that four generator tiles predict
for every output pixel from four INT8 features. It is built in ASAP7 for
1.188 GHz: four copies of the generator tile `kpn_gen`, the application
partition `kpn_app` and the top `kpn_top` with four kernel banks, 12 SRAMs
in all.

![kpn_top routed](doc/images/kpn_top_labelled.png)

The routed top of runs/026, drawn by `make image-top-labelled`
(`flow/pnr/labelled_image.py`). The four tiles take the corners, each with
its reserved M7 band, the four banks stand in the channels beside the
application, and the top's own logic fills the gaps between them.

## Status

Release 1.0 is commit `f9a5c1e` ([doc/release.rst](doc/release.rst)). To
build it, check out that commit and run `make -j4 release` from an empty
build folder (6 h 21 min on 15 cores, runs/023).

Main holds release 1.0's design with two faults of its RTL mended, each
with a unit test that fails before the mend (runs/025):

- A core register read in flight when `rst_n` fell could complete OKAY
  with the register's reset value. The core's side of the handshake now
  takes no request while the core is in reset (`kpn_top_registers`).
- At `MULTIPLIERS` = 20 a preset write between the two reads of word 3
  could give a pixel a word that never existed. The fifth clock now takes
  word 3 from its first read (`kpn_gen_projection`). The 25-multiplier
  netlist of `kpn_gen` is unchanged, byte for byte.

The tile's sign-off exempts from its RTL check exactly the 26 register bits
that synthesis drops, and the specification and the interface give the
preset-write rate, the register-write window and the reset and handshake
timing that the design has. The power and area work toward release 1.1 is
set aside, and the memory clock gates that it had added are taken out
again (runs/024 keeps release 1.0's power breakdown).

The build of main is runs/025 for the partitions and runs/026 for the top.
runs/025 ran `make -j4 signoff` on a clean clone in an empty build folder:
`kpn_gen`, `kpn_app` and `kpn_app_b` passed their sign-off there with
release 1.0's figures, and the top failed it. runs/026 mended the cause of
the top's misses in its global stage: the nets from the west pins to the
luma stage in the north strip (`s_axis_luma_tvalid` and the registered
TLAST and TUSER) took their repeaters across the north-west tile, and now
go along the channel, the lane beside the application and the strip
(`flow/route/top_corridor.tcl`). It ran in a copy of runs/025's build
folder, where the stages' content keys decided what ran again: the top
from its global stage on, its sign-off, the respin of revision B, the
checks of both revisions and their bad cases. The partitions' databases came out equal to runs/025's byte for
byte. `kpn_top` passed its sign-off with its record row renewed, and its
`rtl` check proves the routed netlist's registers equal to the mended RTL.
The top's respin of revision B routed without a marker on its changed
nets once its router ran three passes, its XOR against the base is empty
below M1, and `kpn_top_b` passed its sign-off with its record row renewed,
after `kpn_app_b` was signed off again on its rewritten GDS. Both
revisions now pass sign-off at every level, and `signoff/pending` is
empty.
No run used the release bars, so main is not a release, and
release 1.0 (`f9a5c1e`) stays the released build.

- Revision A is the base. Its partitions are those of release 1.0, and its
  top is laid out again from the mended RTL.
- Revision B is the metal-only respin with the rounding in `kpn_app` and
  the sticky kernel-wait bit in `kpn_top`, built from revision A's routed
  databases by `flow/respin` with the patches in `eco/` and signed off
  with a `[frozen]` table. `kpn_gen` does not change, so its revision B is
  its base.

| Level | Revision A | Revision B |
|---|---|---|
| `kpn_gen` | PASS 28, setup +13.5 ps, hold +7.4 ps (runs/025) | the base of revision A |
| `kpn_app` | PASS 28, setup +4.6 ps, hold +6.9 ps (runs/025) | PASS 29 (runs/026, on the layout of runs/025) |
| `kpn_top` | PASS 29, setup +40.1 ps, hold +5.3 ps (runs/026) | PASS 29, setup +39.6 ps, hold +5.3 ps (runs/026) |

The new top has 12,379 placed cells with 1,615 hold buffers, setup
+40.1 ps at SS (worst path `s_axis_luma_tvalid` to `u_luma.s_tready_reg`),
hold +5.3 ps at FF, 1.81% VDD and 1.69% VSS drop and 185.3 mW at TT on
the workload (runs/026). The target table below gives release 1.0's
figures (runs/023).

### Targets

Setup is read at SS (0.63 V, 100 C) and hold at FF, in function mode, with
5% OCV and the specified uncertainty. TNS is 0 at every corner of every
level in both modes. Figures are those of runs/023, the build of record.

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 841.7 ps, WNS >= 0 | setup at SS: kpn_gen +13.5 ps, kpn_app +4.6 ps, kpn_top +52.3 ps; at FF +159.7, +48.2, +176.4 ps; flat +13.6 ps | kpn_app +4.6 ps; at FF +48.2 ps; kpn_top +48.1 ps, at FF +171.7 ps; flat +13.6 ps | runs/023 |
| Hold at FF | >= 0 | kpn_gen +7.4 ps, kpn_app +6.9 ps, kpn_top +5.2 ps; at SS +16.4, +18.6, +3.4 ps; flat +5.2 ps | kpn_app +6.9 ps, at SS +18.6 ps; kpn_top +5.2 ps, at SS +3.4 ps; flat +5.2 ps | runs/023 |
| Throughput | 1 pixel per clock within a row (goal 1000 a kilo-clock or more at 25 multipliers) | 1000 pixels a kilo-clock | 1000 | bench `workload` |
| Latency | at most 10 clocks | 9 clocks on every pixel of every run | 9 | bench |
| Cells | about 126,000 placed, tile 24,000, application 20,000, top 10,000 | tile 41,612, application 25,356, top 12,591 (2,123 hold buffers); about 204,000 in all (see the specification, Planned size) | same counts; spares take the changes | runs/023 |
| Outlines | frozen: die at most 15,200 um2 (tile), 13,250 (application), 104,200 (top) | 155.95 x 97.20 um (15,158 um2), 64.37 x 205.20 um (13,209 um2), 469.15 x 221.40 um (103,870 um2) | same | runs/023 |
| Partition utilization | 52% +/- 2 routed | kpn_app 52.49%, kpn_gen 50.57% | same | runs/023 |
| Top aspect, channels | about 2:1, channels at most 12 um | 2.12, 10.82 um | same | runs/007, runs/016 |
| M7 reservation | a third of the tracks | 33.4% of the die width, over tile interiors only | same | `make check-place-top`, runs/016 |
| SLVT share | at most 28% a level | kpn_gen 13.0%, kpn_app 5.5%, kpn_top 8.4% | base cells unchanged | `make check-slvt`, runs/023 |
| Static IR drop | 3% a rail (2.0% top, 1.0% partitions) | VDD / VSS: kpn_gen 0.74% / 0.85%, kpn_app 0.51% / 0.38%, kpn_top 1.85% / 1.70% | kpn_app 0.51% / 0.38%; kpn_top 1.85% / 1.70% | runs/023 |
| Power at TT on the workload | | kpn_gen 26.6 mW, kpn_app 33.6 mW, whole block 185.3 mW | kpn_app 33.6 mW; whole block 185.3 mW | runs/023 |
| Slot path | one clock | flat: +115.7 ps setup at SS, +78.8 ps hold at FF | same | `make check-flat`, runs/023 |
| Coverage | 90% of lines and branches | 100% at every level, two exclusions with reasons | 100% | `make test`, sign-off |
| Spare cells | 2% of cell area, within 30 um | kpn_gen 2.46%, 14.0 um; kpn_app 2.28%, 12.8 um; kpn_top 3.85%, 24.2 um | after the respin: kpn_app 2.28%, 12.8 um; kpn_top 3.85%, 24.2 um | `make check-spares`, `checks-b`, runs/023 |
| Respin | spare cells only, at most 30 gates a change, M1 and above | | rounding 21 gates, kernel-wait bit 4 gates and one spare flop, no base cell moved, XOR below M1 empty at both levels | runs/023 |
| Sign-off | SIGNOFF PASS at every level | kpn_gen 29, kpn_app 29, kpn_top 30 checks, release bars | kpn_app_b 30, kpn_top_b 31 checks, release bars | runs/023 |

`MULTIPLIERS` is 25. At 20 the tile is still 31% over its estimate, misses
the period at synthesis, and gives up one pixel per clock (runs/001).

### Freezes

The RTL of commit `75f6467` is frozen for release 1.0, and the outlines
with it. Main changes that RTL only in the two mends above, and keeps every
outline. The testbench and its vectors are locked with the limits. The
limits hold each level's die area as a goal (kpn_gen at most 15,200 um2,
kpn_app 13,250 um2, kpn_top 104,200 um2), and the throughput goal is 1000
pixels a kilo-clock, one pixel per clock within a row at 25 multipliers.
`signoff lock` passes with the limits in `signoff/`. Revision B changes
only copies of the RTL and the testbench, patched by `eco/`, and the
routed databases from M1 up.

## Open items

- Main is not released: no release run with the release bars has run on
  it, and no build of main has run from an empty folder since the top's
  global stage changed (runs/026 continued in a copy of runs/025's build
  folder). `runs/signoff.csv` holds runs/026's rows for both tops and
  release 1.0's rows for the partitions, which main repeats.
- On the new top the views read the paths from `u_luma.luma_valid_reg`
  into the application's height registers up to 22.6 ps worse than flat
  timing at SS (`make check-views`, runs/026), so the top sees them with
  less slack than they have. Flat timing passes (setup +13.6 ps, hold
  +8.8 ps at SS), and the hand-off Liberty of the partitions is still
  written without the views' derates.
- Five live register bits of the tile's maximum tree (`held_pair_tap`
  bits 2, 3, 7 and 8 and `carry_peak[16]`) and 84 bits of the normalize
  lanes are compared by the RTL check over random runs only, because they
  depend on bits that synthesis drops, which have no reset in the RTL
  (runs/025). The check passes.
- The hold buffers that the tree stage placed and that routing made
  unnecessary are not taken out, and the banks' clock leads at FF are not
  fitted to their inputs. A trim of them was tried on release 1.0's top
  (1,613 buffers after the hold stage against 2,112) but is not part of
  the flow.
- The power and area recovery of release 1.1 is set aside. Its plan stands
  in the design review (P1 to P5) and release 1.0's breakdown in runs/024.
  Clock gates ahead of the line memories and banks would save about
  17.5 mW by estimate, but the gated application missed setup by 21.4 ps
  after routing.
- The partitions' hold stage has no restart session for DRT-1231, which
  stopped one application build (runs/024). The top's restart session
  (`flow/route/top_droute.tcl`) met the error once, in runs/025's patch
  stage, and routed the stage clean.
- Two surviving mutants change the ports only where the specification
  leaves them free (bank 3's written tag, one FIFO entry's clock gate), so
  no test was found for them (runs/020). Seven survivors in all stand in
  [runs/index.rst](runs/index.rst) with their reasons.
- The throughput run at 20 multipliers: the testbench may not override the
  parameter.
- The design is about 60% over the requirements' estimate of 126,000
  placed cells. The specification's Planned size gives the reason by unit.
  Every level is within its locked cell bar.
- The SRAM models are typical only, so power, drop and the timing of paths
  at an SRAM are estimates (see the integration notes, Estimates).
- No sign-off configuration exists for a stepping with the kernel-wait bit
  alone (see the integration notes).

## Using the repository

You need the tools of the machine image: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and
the project's sign-off command `signoff`, which judges every level. Every
result is signed off by `signoff` alone.

| Command | What it does |
|---|---|
| `make test` | the test command of CI: sign-off's lock, design, bench, coverage and mutant checks of every level, the unit tests, placement of `kpn_gen` with its floorplan and scan check, and `signoff run --early` on every level (about 25 minutes on 15 cores) |
| `make unit` | the unit tests of the generator tile at 25 and 20 multipliers, the application and the top's own logic (Verilator; `unit-gen`, `unit-app`, `unit-top` alone) |
| `make synth` | synthesis of every level |
| `make place` | floorplan, power grid, scan and placement of every level |
| `make final-gen`, `final-app`, `final-top` | a level to GDS |
| `make signoff` | both revisions: revision A from the RTL to GDS, revision B from revision A's databases, the sign-off run of every level, and the project's checks on both, each with its bad case (6 h 21 min with `make release` at `-j4`, runs/023) |
| `make release` | `make signoff` with `SIGNOFF_FLAGS=--release`, then the hand-off views and the labelled picture of the top |
| `make check-xprop`, `check-scan`, `check-slvt`, `check-spares`, `check-timing`, `check-views` | the project's checks on revision A; each has a `-bad` case that must fail |
| `make checks-b`, `checks-b-bad` | the same checks on revision B (scan shift, four-state reset, flat timing, spares), its XOR below M1, the rounding of the respun clamp and the bench of each change alone, with their bad cases |
| `make respin-app`, `respin-top`, `signoff-app-b`, `signoff-top-b` | the metal-only respins of the routed application and top, and their sign-off runs |
| `make eco-b`, `synth-b`, `bench-b`, `bench-b-bad` | revision B's patched copies of the RTL and testbench, their netlists and the bench |
| `make handoff`, `check-handoff-sdc-bad` | the hand-off views of both revisions with their manifests, and the bad case of the SDC check |
| `make check-repeat REPEAT_FIRST=DIR REPEAT_SECOND=DIR` | two builds of a level compared stage by stage, with `check-repeat-bad` |
| `make breakdown-gen`, `breakdown-app`, `breakdown-top`, `breakdown-bad` | a level's sign-off power and placed cells by class, with each memory's activity, after its sign-off run (`BREAKDOWN_INPUT=DIR` reads another build) |
| `make hold-classes-top` | the routed top's hold buffers by class, with the count that routing made unnecessary |

`build/` holds every generated file. Stages rebuild when the content of
their inputs changes. Each level's sessions run at pinned thread counts
(kpn_gen 4, and 5 for detailed routing, kpn_app 4, kpn_top 6), unless
`NUM_THREADS` or `ROUTE_THREADS` is given, and at those counts two builds
agree byte for byte (runs/018, runs/021).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review, constraints, release note |
| `rtl/` | SystemVerilog of revision A, one module per file |
| `eco/` | RTL and testbench patches of each change of revision B |
| `sim/` | behavioural models of the fakeram macros |
| `model/` | bit-exact Python reference model of both revisions and vector generator |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of every level and mode |
| `flow/` | Yosys and OpenROAD scripts and make rules, with the respin (`flow/respin`) and hand-off (`flow/handoff`) |
| `checks/` | four-state reset, scan shift, SLVT, spare-cell, flat timing, clock-tree, XOR and repeatability checks |
| `signoff/` | sign-off configurations of both revisions, with the locked limits |
| `designs/` | design descriptions for sign-off |
| `runs/` | table and records of the runs, and `signoff.csv` |
| `tests/` | unit tests and test inputs |
