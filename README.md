# Kellyite-KPN

Kellyite-KPN is the per-pixel kernel-prediction filter of a video NPU. It
filters the 10-bit luma of one 4K120 display pipe, in stripes up to 960
pixels wide, with a normalized 5x5 kernel that four generator tiles predict
for every output pixel from four INT8 features. It is built in ASAP7 for
1.188 GHz: four copies of the generator tile `kpn_gen`, the application
partition `kpn_app` and the top `kpn_top` with four kernel banks, 12 SRAMs
in all.

![kpn_top routed](doc/images/kpn_top_final.png)

The picture is the routed top of runs/019 (`make final-top`, drawn by
`flow/pnr/image.py`): the four tiles in the corners, the banks beside them,
the application in the middle and the M7 power straps outside the reserved
bands.

## Status

The RTL, the testbench and the flow to GDS are complete at full size. The
RTL is frozen at commit `75f6467`, and the outlines are frozen with it.
Every level passes its full sign-off run in both modes, and
`signoff/pending` is empty:

- kpn_gen and kpn_app are those of the clean build of runs/016, made from
  their RTL in an empty build folder by the scripts of commit `a48a967`.
- kpn_top was rebuilt on those partitions by the scripts of commit
  `7644d4c` (runs/019) and passes its sign-off: 29 checks pass, and
  `record`, which failed only on the figures that improved against the
  row of runs/016, was renewed by a run with `--record`. Its setup margin
  at SS is +52.3 ps
  (+7.7 ps in runs/016), its VSS drop 1.70% (1.94%), and it holds 2,123
  hold buffers (3,257).
- The project's checks pass on that build: flat timing in both modes at SS
  and FF, the clock checks, the scan shift through every chain of the
  top's routed database, spare cells and SLVT share. The top's sign-off on
  the partitions' views agrees with flat timing within 4.2 ps on the worst
  paths across the partitions' edges, hold at FF and setup at SS
  (`make check-views`, runs/017).

That build was not made by one uninterrupted `make signoff` from an empty
folder. The partitions' scripts changed after it for repeatability: two
fresh builds of each partition now agree byte for byte at every stage, and
with runs/016 (runs/018).

Revision B, the metal-only respin with the rounding and the kernel-wait
bit, is an ECO on these bases: its RTL and bench changes are patches in
`eco/`, its layout changes are `flow/respin/`, and `signoff/kpn_app_b.toml`
and `signoff/kpn_top_b.toml` sign it off with a `[frozen]` table. On the
bases above, both pass (kpn_app_b 29 checks, kpn_top_b 30, runs/019): the
rounding takes 21 spare gates and the kernel-wait bit 4 and a spare flop,
no base cell moves, and the XOR below M1 is empty. kpn_gen does not change
in revision B. `make handoff` builds the hand-off views of both revisions.

Each level's sessions run at the thread counts of the recorded builds
(kpn_gen 4 and 5 for detailed routing, kpn_app 4, kpn_top 6), unless
`NUM_THREADS` or `ROUTE_THREADS` is given.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 841.7 ps, WNS >= 0 | sign-off: kpn_app +4.6 ps, kpn_gen +13.5 ps (runs/016), kpn_top +52.3 ps; flat +13.6 ps | runs/019 |
| Hold at FF | >= 0 | sign-off: kpn_app +6.9 ps, kpn_gen +7.4 ps (runs/016), kpn_top +5.2 ps (+3.4 ps at SS); flat +5.2 ps | runs/019 |
| Throughput | 1 pixel per clock within a row (goal 1000 a kilo-clock or more at 25 multipliers) | 1000 pixels a kilo-clock | bench `workload` |
| Latency | at most 10 clocks | 9 clocks on every pixel of every run | bench |
| Cells | about 126,000 placed, tile 24,000, application 20,000, top 10,000 | routed: tile 41,612, application 25,356 (runs/016), top 12,591 with 2,123 hold buffers; about 204,000 in all (see the specification, Planned size) | runs/019 |
| Outlines | frozen at the RTL freeze: die at most 15,200 um2 (tile), 13,250 (application), 104,200 (top) | tile 155.95 x 97.20 um (15,158 um2), application 64.37 x 205.20 um (13,209 um2), top 469.15 x 221.40 um (103,870 um2) | runs/016 |
| SLVT share | at most 28% a level | kpn_gen 13.0%, kpn_app 5.5% (runs/016), kpn_top 8.4% (final databases) | `make check-slvt`, runs/019 |
| Partition utilization | 52% +/- 2 routed | kpn_app 52.49%, kpn_gen 50.57% | runs/016 |
| Channels | at most 12 um | 10.82 um | runs/007 |
| Top aspect | about 2:1 | 469.15 x 221.40 um (2.12) | runs/016 |
| M7 reservation | a third of the tracks | 33.4% of the die width, over tile interiors only | `make check-place-top`, runs/016 |
| Static IR drop | 3% a rail (2.0% top, 1.0% partitions) | fed at the top's strap crossings: kpn_app 0.51%, kpn_gen 0.85% (VSS) (runs/016), kpn_top 1.85% VDD, 1.70% VSS | runs/019 |
| Power | | kpn_app 33.6 mW, kpn_gen 26.6 mW (runs/016), whole top 185.3 mW at TT on the workload | runs/019 |
| Slot path | one clock | flat: +115.7 ps setup at SS, +78.8 ps hold at FF | runs/019 |
| Coverage | 90% of lines and branches | 100% at every level, two exclusions with reasons | `make test` |
| Spare cells | 2% of cell area, 30 um | kpn_gen 2.46%, 14.0 um; kpn_app 2.28%, 12.8 um (runs/016); kpn_top 3.85%, 24.2 um (final databases) | `make check-spares`, runs/019 |
| Sign-off | SIGNOFF PASS at every level | kpn_app PASS, kpn_gen PASS (runs/016); kpn_top PASS | runs/019 |

`MULTIPLIERS` is 25. At 20 the tile is still 31% over its estimate, misses
the period at synthesis, and gives up one pixel per clock (runs/001).

### RTL freeze and outline freeze

The outlines are frozen with the RTL: the limits hold each level's die area
as a goal (kpn_gen at most 15,200 um2, kpn_app 13,250 um2, kpn_top
104,200 um2), and the throughput goal is 1000 pixels a kilo-clock, one
pixel per clock within a row at 25 multipliers. `signoff lock` passes with
the limits in `signoff/`.


The RTL of commit `75f6467` is frozen. Its last changes registered the
stream flags of the luma and feature inputs, for the setup misses of
runs/011 (-161.5 ps at SS from `s_axis_luma_tvalid`, -35.8 ps from
`s_axis_feat_tlast`). Any later change needs a reason from a report, a
review or a failing test, and its own record in `runs/`.

## Open items

- The build of record is not yet one uninterrupted `make signoff` from an
  empty build folder: the partitions come from runs/016 and the top from
  runs/019.
- Repeatability: the top's tree stage still runs `optimize_mirroring` in
  its own session, and two builds of the top at one commit were not
  compared (runs/018).
- The views' setup checks at the partitions' inputs carry no derate, and the
  global stage leaves 27 partition inputs above the 100 ps of slew that the
  views assume (runs/017, runs/019); flat timing judges those paths.
- The hold buffers that the tree stage placed and that routing made
  unnecessary are not taken out (about 1,100 on runs/016, runs/019), and
  the banks' clock leads at FF are not fitted to their inputs.
- The luma stage's registers stay at the gap between the west banks: a
  block of its port registers at the west pins missed setup by 246 ps, and
  the clock-side repair found nothing to do (runs/019).
- Revision B was signed off by hand in a clone (runs/019), not in one
  `make signoff` with revision A, which does not build it yet, and `make
  handoff` ran on the runs/016 build only. No release run was made.
- Two surviving mutants change the ports only where the specification
  leaves them free (bank 3's written tag, one FIFO entry's clock gate), so
  no test was found for them (runs/020). Seven survivors in all stand in
  [runs/index.rst](runs/index.rst) with their reasons.
- The throughput run at 20 multipliers: the testbench may not override the
  parameter.
- The design is about 60% over the requirements' estimate of 126,000
  placed cells; the specification's Planned size gives the reason by unit.
  Every level is within its locked cell bar.

## Using the repository

You need the tools of the machine image: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and
the project's sign-off command `signoff`, which judges every level.

| Command | What it does |
|---|---|
| `make test` | the test command of CI: sign-off's lock, design, bench, coverage and mutant checks of every level, placement of `kpn_gen` with its floorplan and scan check, and `signoff run --early` on every level (about 25 minutes on 15 cores) |
| `make synth` | synthesis of every level |
| `make place` | floorplan, power grid, scan and placement of every level |
| `make final-gen`, `final-app`, `final-top` | a level to GDS |
| `make signoff` | every level to GDS, sign-off of each and the project's own checks |
| `make check-xprop`, `check-scan`, `check-slvt`, `check-spares`, `check-timing` | the project's own checks; each has a `-bad` case that must fail |
| `make respin-app`, `respin-top`, `check-respin-xor`, `check-respin-xor-bad` | the metal-only respins of the routed application and top, and their XOR below M1 (runs/013) |
| `make eco-b`, `synth-b`, `bench-b`, `bench-b-bad`, `signoff-app-b`, `signoff-top-b` | revision B: the patched copies of the RTL and bench, their netlists, the bench, and the sign-off of each changed level |
| `make handoff`, `check-handoff-sdc-bad` | the hand-off views of both revisions with their manifests, and the bad case of the SDC check |
| `make check-views` | the top on the partitions' views against flat timing, on the worst paths across the partitions' edges |

`build/` holds every generated file. Stages rebuild when the content of
their inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, constraints |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural models of the fakeram macros |
| `model/` | bit-exact Python reference model and vector generator |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of every level and mode |
| `flow/` | Yosys and OpenROAD scripts and make rules |
| `checks/` | four-state reset, scan shift, SLVT, spare-cell, flat timing and clock-tree checks |
| `signoff/` | sign-off configurations, with the locked limits |
| `designs/` | design descriptions for sign-off |
| `runs/` | table and records of the runs |
| `tests/` | unit tests and test inputs |
