# Kellyite-KPN

Kellyite-KPN is the per-pixel kernel-prediction filter of a video NPU. It
filters the 10-bit luma of one 4K120 display pipe, in stripes up to 960
pixels wide, with a normalized 5x5 kernel that four generator tiles predict
for every output pixel from four INT8 features. It is built in ASAP7 for
1.188 GHz: four copies of the generator tile `kpn_gen`, the application
partition `kpn_app` and the top `kpn_top` with four kernel banks, 12 SRAMs
in all.

![kpn_top routed](doc/images/kpn_top_final.png)

The picture is the routed top of runs/016 (`make final-top`, drawn by
`flow/pnr/image.py`): the four tiles in the corners, the banks beside them,
the application in the middle and the M7 power straps outside the reserved
bands.

## Status

The RTL, the testbench and the flow to GDS are complete at full size, and
the RTL is frozen at commit `75f6467`. The build of record is the clean
checkout of runs/016: every level rebuilt from its RTL to GDS by the
scripts of commit `a48a967` in an empty build folder, at the pinned thread
counts. Every level passes its full sign-off run in both modes (kpn_gen 28
checks, kpn_app 28, kpn_top 30 with DRC and LVS of the merged GDS), and
`signoff/pending` is empty. The project's own checks pass on that build,
each with its bad case failing as it must: flat timing across the
hierarchy in both modes at SS and FF, the slot path, clock skew and
insertion, spare cells, SLVT share, scan shift, the four-state reset
simulation, partition utilization, channels and the M7 reservation.

`make signoff` ran three times on that build (runs/016). The first start
was stopped in the top's patch stage, which now also repairs setup by cell
size (commit `a48a967`), for a miss of 1.9 ps at SS that the hold stage
left in this rebuild. The second passed both partitions' sign-off, but the
top's failed only its `record` check, because runs/signoff.csv still held
the setup slack of the earlier top (+27.4 ps against +7.7 ps); that row
was renewed with `--record`. The third ran the whole target on the kept
stages and passed: every level's sign-off (the top with 30 checks, `record`
among them), the project's checks and their bad cases.

Each level's sessions run at the thread counts of the recorded builds
(kpn_gen 4 and 5 for detailed routing, kpn_app 4, kpn_top 6), unless
`NUM_THREADS` or `ROUTE_THREADS` is given.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 841.7 ps, WNS >= 0 | sign-off: kpn_app +4.6 ps, kpn_gen +13.5 ps, kpn_top +7.7 ps; flat +6.9 ps | runs/016 |
| Hold at FF | >= 0 | sign-off: kpn_app +6.9 ps, kpn_gen +7.4 ps, kpn_top +5.1 ps; flat +5.1 ps | runs/016 |
| Throughput | 1 pixel per clock within a row (goal 1000 a kilo-clock or more at 25 multipliers) | 1000 pixels a kilo-clock | bench `workload` |
| Latency | at most 10 clocks | 9 clocks on every pixel of every run | bench |
| Cells | about 126,000 placed, tile 24,000, application 20,000, top 10,000 | routed: tile 41,612, application 25,356, top 13,760; about 205,000 in all | runs/016 |
| Outlines | frozen at the RTL freeze: die at most 15,200 um2 (tile), 13,250 (application), 104,200 (top) | tile 155.95 x 97.20 um (15,158 um2), application 64.37 x 205.20 um (13,209 um2), top 469.15 x 221.40 um (103,870 um2) | runs/016 |
| SLVT share | at most 28% a level | kpn_gen 13.0%, kpn_app 5.5%, kpn_top 7.6% (final databases) | `make check-slvt`, runs/016 |
| Partition utilization | 52% +/- 2 routed | kpn_app 52.49%, kpn_gen 50.57% | runs/016 |
| Channels | at most 12 um | 10.82 um | runs/007 |
| Top aspect | about 2:1 | 469.15 x 221.40 um (2.12) | runs/016 |
| M7 reservation | a third of the tracks | 33.4% of the die width, over tile interiors only | `make check-place-top`, runs/016 |
| Static IR drop | 3% a rail (2.0% top, 1.0% partitions) | fed at the top's strap crossings: kpn_app 0.51%, kpn_gen 0.85% (VSS), kpn_top 1.87% VDD, 1.94% VSS | runs/016 |
| Power | | kpn_app 33.6 mW, kpn_gen 26.6 mW, whole top 185.5 mW at TT on the workload | runs/016 |
| Slot path | one clock | flat: +146.4 ps setup at SS, +82.1 ps hold at FF | runs/016 |
| Coverage | 90% of lines and branches | 100% at every level, two exclusions with reasons | `make test` |
| Spare cells | 2% of cell area, 30 um | kpn_gen 2.46%, 14.0 um; kpn_app 2.28%, 12.8 um; kpn_top 3.81%, 28.6 um (final databases) | `make check-spares`, runs/016 |
| Sign-off | SIGNOFF PASS at every level | kpn_app PASS; kpn_gen PASS; kpn_top PASS | runs/016 |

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

- The build of record was not made by one uninterrupted `make signoff`
  from an empty folder: its first start was stopped for the setup patch
  and its second at the record check; the third passed on the kept stages
  (runs/016).
- The partitions' timing views are written with the late derate of their
  constraints, which the top applies again. The top's patch stage undoes it
  for hold, but the hold stage and the top's sign-off time partition outputs
  on the views as given, so their hold figures there are about 5% of the
  arc optimistic; the flat check judges those paths (runs/015, runs/016).
- The placer's mirroring step (`optimize_mirroring`) is not repeatable: two
  builds of the application at the same commit and thread count mirrored
  6,000 and 6,001 cells in the clock tree stage, though their final
  databases agree. The application of runs/010 differs from this build's
  by 75 placed cells, for a reason not found.
- The top's setup margin at SS is +7.7 ps (+27.4 ps in runs/015), on the
  luma TVALID input; the patch stage's new setup repair sizes cells only.
- The metal-only respin: both revisions are routed on the bases of
  runs/016, with no cell moved, no router marker on the change and an empty
  XOR below M1 at both levels; the top's crossings check passes. Neither
  revision has a full sign-off or a gate-level simulation.
- The top's hold stage restarts its router in the same session on DRT-1231,
  and in runs/014 the restart did not converge (247 violations). A restart
  in a fresh session is not written.
- The top's VSS drop of 1.94% comes from one M1 rail along the lower edge of
  bank 1's halo, fed from its west end only (runs/014). The grid is
  unchanged.
- The throughput run at 20 multipliers: the testbench may not override the
  parameter.
- Seven surviving mutants over the three levels, within the bars, each with
  its reason in [runs/index.rst](runs/index.rst).
- The design is about 60% over the specification's estimate of 126,000
  placed cells, mostly in the generator tile's projection and softmax
  (runs/001). Every level is within its locked cell bar.
- The top's global stage sizes up drivers of nets across the application
  that only the hold stage's buffer chains can mend (130 drivers, some to
  BUFx24). The chains belong in the global stage, ahead of routing.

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
| `make respin-app`, `check-respin-xor-app`, `check-respin-xor-bad` | the rounding respin of the routed application and its XOR below M1 (runs/013) |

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
